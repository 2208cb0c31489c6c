Top placement with registered configuration checks and the forward relay
=========================================================================

These runs placed ``hxu_top`` from a new synthesis of the RTL in which the configuration checks and the cluster idle term are registered and a forwarded packet passes the relay ``u_config.relay_data_q``, ``relay_tag_q`` and ``relay_valid_q``. The partitions are read through their routed hand-off views (``hxu_port.lef``, ``hxu_port_ss.lib``), and the SRAMs through their typical model, so all figures are estimates. Synthesis gave 20,045 cells (3,858 flops) and 52,792 um2 with the macros.

Four faults of the earlier flow were mended first.

Core clocks
-----------

Every core-port input missed setup by about 235 ps with the partition's own views. OpenROAD's timer on ``top_place_views_make`` shows the cause at ``core0_in_data[199]``::

    ideal clocks         882.0 ^ u_port0/clk_core (hxu_port)
                        -208.1   macro clock tree delay
                        -460.6   library setup time
                        -190.1   slack (VIOLATED)
    propagated clocks    888.0 ^ u_port0/clk_core (hxu_port)
                        -458.6   library setup time
                          26.0   slack (MET)

The view carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core`` (205.9 and 272.9 ps at SS for a sharp edge) and on ``clk_fab``, and its setup and hold arcs count from the pin. With an ideal clock the timer takes the ideal edge to arrive at the partition's registers, so it moves the capture edge at the pin back by the minimum tree for setup and forward by the maximum tree for hold. With a propagated clock the tree arcs are not used. The top's constraints count nothing twice, and the view is right for sign-off, which propagates every clock. The top has no tree of its own on the core clocks, so ``sdc/hxu_top.func.sdc`` now propagates ``clk_core*`` from the start (and the shift constraints ``clk_scan_core*``). ``clk_fab`` stays ideal until the tree is built, where the same rule models the balanced trunk. Hold at the same pin is +187.1 ps at SS with propagated clocks.

Scan swap
---------

The scan swap replaced each flop by a new instance and so dropped its region and its place. The bank and link registers left their regions, and the 16 gate enable flops, which the floorplan places beside their gates, were placed anew. ``flow/scan_swap.tcl`` now gives the twin the region of the flop it replaces and, where that flop was placed, its place and status. The floorplan leaves room for the wider scan twin beside each gate. The partition's scan swap and global placement from its ``2_pdn.odb`` gave the same ``4_gpl`` DEF, byte for byte, with the old and the new scripts.

Chain ends
----------

The stitcher takes a flop as a possible synchronizer first stage when any start point of its data has a clock other than the chain's. A port has no clock of its own in the timer, so every flop that takes a port is counted too: 1,105 flops at the top (the head and spare registers, ``count_q``, ``ready_q`` and ``match_q`` of both links, and ``u_config.relay_valid_q``) as well as the eight wake synchronizer first stages. With this rule no chain ended on any of them. A test by the clock of the port's input delay was tried, which frees the link registers (chain 17 then ended on ``u_link_east/spare_tag_q[7]``), but it moved the partition's chain ends (``beat_data[2]`` and ``u_egress.entries[5][40]`` in place of ``u_ingress.entries[5][67]`` and ``u_ingress.u_write_sync.second_stage[0]``), so it was taken back. Chains 16 and 17 now end on ``u_bank0/read_beat_q[3]`` and ``u_link_east/row_tag_q[7]``, and ``scripts/check_floorplan.py`` passes all 18 chains.

Scan ports
----------

The functional constraints keep a budget on every scan port, with the written reason that a scan input reaches only scan inputs of flops and a scan output is read only by the next chain. The core-chain pins now get 300 ps, because the wire through the channel to the partition's pin comes on top of the partition's own 400 ps (it missed by 38 ps at 400). The locked limits give scan ports a budget in shift mode only, so sign-off's ``sdc`` check will fail on them until the top's sign-off configuration lists ``scan_in*`` and ``scan_out*`` under a ``[[timing.port]]`` for the ``func`` mode, as the partition's does (``input_ns`` and ``output_ns`` of ``[0.0, 0.3]`` for the core chains and ``[0.0, 0.5]`` for the fab chains).

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_fab WNS (ps)
     - clk_fab TNS (ps)
     - hold (ps)
     - worst clk_core (ps)
   * - ``top_relay_place``
     - new RTL, first copy west and relay east, core clocks propagated
     - -420.2
     - -174,846
     - 18.3
     - -143.1 (core 7)
   * - ``top_relay_checks_west``
     - the configuration check registers and ``reject_q`` fenced into the west link region
     - -460.4
     - -190,572
     - 15.8
     - -149.2
   * - ``top_relay_enable``
     - enable flops kept beside their gates, core-chain budgets of 300 ps
     - -406.3
     - -248,096
     - 21.2
     - -49.2 (core 7)

The fence of the check registers made the worst path worse, because the checks feed the apply of every bank, so it was dropped. Keeping the enable flops at the gates raised TNS, since their data now comes from the whole die to the top of each bank gap, but the regional gates need them there. ``top_relay_enable`` has 63,435 cells (6,204 um2 of cells and taps) at 52.24% utilization.

Paths that still cross the die
------------------------------

The slack of -50 ps is out of reach at this floorplan, because the worst paths cross the die in one clk_fab cycle. Wire alone costs about 1 ps per um here, so none of them closes by placement.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - distance (um)
     - gates
     - slack (ps)
     - cause in the RTL
   * - ``east_out_ready`` (east end)
     - ``u_link_west/ready_q``
     - 1,028
     - 4
     - -406.3
     - ``forward_stays`` in ``rtl/hxu_config.sv`` is combinational from ``forward_ready``
   * - ``u_link_west/head_tag_q``
     - ``u_port6/to_east_ready``, bank 7 SRAM pins and registers, every ``u_link_east`` register
     - 800 to 975
     - 6 to 12
     - -204 to -339
     - ``packet_waiting`` in ``rtl/hxu_top.sv`` is the west link's combinational ``packet_at_head``, read by the east link and through it by bank 7
   * - ``u_link_west/head_tag_q``
     - ``u_bank0/apply_q`` and every bank's apply
     - 58 to 800
     - 4
     - -196
     - ``cfg_apply`` is combinational from the west link head, ``relay_valid_q`` at the east end and the check registers
   * - ``u_config.forward_data_q``
     - ``u_config.relay_data_q``
     - 836
     - 1
     - -159 (first run)
     - one register stage across the whole die
   * - ``u_config.odd_base_q``
     - ``u_bank0`` slot registers
     - 650
     - 8 to 10
     - -177
     - one set of ring bases feeds all eight banks
   * - ``u_fab_reset_sync.second_stage``
     - ``west_in_ready``, ``east_in_ready``, both ``in_error`` and ``west_out_valid``
     - 480 to 525
     - 1
     - -97 to -144
     - one reset synchronizer gates the link outputs at both ends, each with a 500 ps budget

Not run or not checked
----------------------

``scripts/check_floorplan.py`` on ``top_relay_enable`` passed 34 items and failed one: 5,655 cells stood in the trunk spine. Its region had no members, and the placer keeps other cells out of a region only when it has some. The fab clock mux cells now join it, and the rebuilt placement passed all 35 items (``top_rebuild_place``, clk_fab WNS -637.8 ps, TNS -687,773 ps, because the cells that stood in the spine now crowd the bank columns).
