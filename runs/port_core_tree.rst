Core-port clock tree of hxu_port, clock tree stage trials
=========================================================

The partition was rebuilt from synthesis with ``make THREADS=8 handoff-port spef-port timing-port`` at commit 6347487 (run ``port_rebuild_6347487``) and judged on ``final_timing_func_ss.rpt``. It gives the figures of the release run exactly: clk_core setup -67.5 ps at SS (``credit[3]``), ``u_egress.read_data[49]`` D -35.6 ps, ``out_data[99]`` -31.3 ps, hold +39.8 ps. Two trials of the core tree followed, each judged at the clock tree stage only (``6_cts_tree.rpt`` and ``6_cts_timing.rpt``, estimated wires). Neither is taken into the design; the second stands as commit 9519347 on the branch ``port-tree``.

Paths read on the rebuilt layout
--------------------------------

* ``credit[3]``: clk_core pin 4.6 ps, pin buffer 30.1, clock mux (OA222x2) 74.8, three pads of the ungated branch 157.3, root and two levels 271.3, the reset synchronizer's second stage (DFFASRHQNx1) 359.3, OR2 and two inverters 421.2, NOR2 438.0, port buffer 457.2, against a required time of 390.0 ps.
* ``out_data[99]``: the port branch reaches ``u_egress.read_data[99]`` at 277.9 ps through the root gate (ICGx2) and four tree levels (38 to 45 ps each); SDFHx1 clock to QN 107.1 ps and one INVx2 to the pin, 421.3 ps against 390.0.
* ``out_ready`` to ``u_egress.read_data[49]``: of the 692 ps from the pin to D, about 430 ps are hold cells (``hold*``), on the stem and on the branch. The minimum input delay of -6 ps and the capture at 280 ps need about 300 ps of delay on the shortest path at SS, and the repair put much of it where the longest path passes as well.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - internal mean SS (ps)
     - port mean SS (ps)
     - clk_core skew SS (ps)
     - clk_core setup SS at the tree stage (ps)
   * - rebuilt layout (tree builder, port offset 40 ps), final
     - 278.3
     - 253.5
     - 30.4
     - -67.5
   * - both gated trees by script (root, 8 middle, 64 leaf buffers; port root and 16 leaves), ICGx5 gates
     - 313.2
     - 276.0
     - 50.4
     - -125.9
   * - port tree by script, internal tree by the tree builder, ICGx5 gates, port offset 60 ps
     - 292.7
     - 255.3
     - 57.3
     - -82.6

Findings: the scripted internal tree was slower than the tree builder's (the root buffer driving eight middle buffers across the partition took 87 to 100 ps at SS), though its spread was 6 ps against 30. The scripted port tree reaches its registers about 30 ps sooner below the gate than the tree builder's (137 against 166 ps), but the port branch is held to the internal mean less the port offset, so the gain only shows if the internal tree gets earlier too. In the third trial the internal mean read 14 ps later than on the rebuilt layout; whether the ICGx5 gates or the earlier stage of the reading caused it was not separated. None of the trials was routed.

Open points
-----------

* The output paths need the port registers about 60 to 70 ps earlier than today, or the strip's share taken down (its latest output delay of 60.8 ps and clock buffer delay of 30.5 ps at SS set the 492 ps budget). A stronger strip buffer would help both inputs and outputs.
* On the input side an earlier clock does not help: at SS both the hold need and the setup window move with the capture clock. The input miss comes from hold cells on the longest path; the hold delay belongs on the short branches (``read_valid``, the read pointer) or at the port, as it already is for ``in_data`` and ``in_tag``.
* Whether the sign-off clocks check holds pin-timed port registers to the mean was not tried.
