Core output setup of hxu_port at SS
===================================

The partition was rebuilt from synthesis to the routed layout with ``make THREADS=4 handoff-port spef-port timing-port`` and judged on ``final_timing_func_ss.rpt``. The core-port budgets (436 ps in, 492 ps out, from the partition's clk_core pin) were left as they are. Neither attempt was taken into the design: the RTL copy of the reset synchronizer stayed on its trial commit 1dfe5d0, and the layout that sign-off judges keeps the -67.5 ps miss.

Cause
-----

Every core output leaves 390 ps after the clk_core edge at the partition pin (909 ps less 27 ps of uncertainty and the 492 ps budget). The port branch and the padded ungated branch both reach their registers at 270 to 280 ps at SS, so only about 110 ps are left for clock to output, the logic and the port buffer.

The worst ends (``credit[*]``, ``in_error``, ``in_ready``, ``out_valid``) are gated by ``core_reset_n``, the AND of the two core reset synchronizers. That term is also the synchronous reset of most core registers, so it reached the outputs through an OR2 and a two-stage inverter tree behind a DFFASRHQNx1 (87 ps clock to output):

.. code-block:: text

   272.1  u_core_reset_sync.second_stage$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
   359.3  .../QN
   390.2  _17980_/Y (OR2x2_ASAP7_75t_SL)
   421.2  rebuffer3768/Y (INVx8_ASAP7_75t_SL), fanout 8
   438.0  remap7019/Y (NOR2x1_ASAP7_75t_SL)
   457.5  credit[3] (out), slack -67.5

The repair at the clock tree stage goes by the worst end and gave up once that miss was over 4 % of the period (RSZ-9962), so the plain register outputs such as ``out_data[*]`` (SDFHx1, then an INVx2 that also drives an internal load) were left at small sizes and miss by 20 to 31 ps.

Fix
---

The core reset synchronizer carries a copy of its second stage (``u_core_reset_sync.copy.copy_stage``), loaded from the same first stage and cleared by the same ``rst_core_n``, so it equals the second stage at every edge and during an asynchronous assertion. The core outputs are gated by ``core_port_reset_n``, the AND of that copy and ``core_fab_reset_n``, and the register resets keep ``core_reset_n``. The interface behaves exactly as before, and the testbench passed all 12 runs.

In the first attempt the copy was also clocked from the ungated root buffer, ahead of that branch's pads and tree. That gained a further 20 ps on the reset term, but the copy counts among the port registers in the clock report, and the clk_core skew at SS rose to 100 ps, over the 80 ps limit. The second attempt keeps the copy on the ungated tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_core setup SS (ps)
     - Worst end
     - clk_core skew SS (ps)
     - clk_core insertion SS (ps)
     - clk_core hold SS / FF (ps)
   * - main
     - -67.5
     - ``credit[3]``
     - 30.4
     - 310.3
     - 39.8 / 14.2
   * - reset copy at the ungated root
     - -44.8
     - ``out_valid``
     - 100.0
     - 312.7
     - 46.3 / 11.1
   * - reset copy on the ungated tree
     - -69.7
     - ``credit[2]``
     - within the limit (ports 8.9)
     - not read
     - 44.7 / 13.8

On the ungated tree the copy gained nothing: the credit ends still miss by 69 ps and ``u_egress.read_data[213]`` D misses by 68.9 ps, so neither attempt closes the partition, and the copy alone should not be merged as a fix. Shift-mode hold held at both corners in both attempts (18.3 ps worst at FF).

Open points
-----------

The remaining miss lies on the register-to-port paths themselves (``u_egress.read_valid`` through a NOR3 and an AND2 to ``out_valid`` at -44.8 ps, ``u_egress.read_data[99]`` to ``out_data[99]`` at -20.8 ps). With the port registers at 280 ps of insertion, clock to output (89 to 98 ps) and one gate with the port buffer already use the 110 ps left. Closing them needs an earlier port branch, and the egress read register's own inputs then lose the same time, or a shallower port tree. Neither was tried. The sign-off run on design and bench was not made.
