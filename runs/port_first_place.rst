First synthesis and placement of hxu_port
=========================================

The partition was synthesized from the work tree's RTL of ``hxu_port`` and its units at ``FIFO_DEPTH`` 6, as it stood at the run, then taken through floorplan, power grid, scan swap, global placement with scan stitching, repair and detailed placement (``make place-port``). All figures are at SS (0.63 V, 100 C) with 5% derates and the uncertainties of the limits, with ideal clocks and wires estimated from the placement.

Synthesis
---------

.. code-block:: text

   cells 16231
   area_um2 2400.4
   flops 4504
   vt_R 16133 99.4%
   vt_L 34 0.2%
   vt_SL 64 0.4%

Synthesis met 909 ps by its own estimate of the layout, with no time to spare. The netlist holds 4,498 ``DFFHQNx1``, 4,524 ``INVx1``, 4,429 ``AO32x1`` and 1,554 ``OA332x1``. The inverters come from the rule that a register never stores its complement: the kit's flops give only QN, so each register needs one to deliver its value. The ``AO32`` cells hold the FIFO words, and the ``OA332`` cells are the read multiplexers. The count lies between the structural estimate of 11,000 and the planned 22,000 placed cells, and nothing was added or removed to reach either.

Outline
-------

The plan's outline of about 90 x 44.5 um rested on about 2,300 um2 of cells. The outline was derived again from the netlist after the scan swap, at the plan's 58%.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - cells after the scan swap
     - 2,400.4 um2, with 4,498 flops grown from 0.2916 to 0.3645 um2
     - 2,728.3 um2
   * - taps and end caps
     - 692 of 0.0292 um2
     - 20.2 um2
   * - core area
     - 2,748.5 um2 / 0.58
     - 4,739 um2
   * - core width
     - 90.072 um die less 0.432 um at each side
     - 89.208 um (1,652 sites)
   * - core height
     - 4,739 / 89.208, rounded up to whole rows of 0.27 um
     - 53.19 um (197 rows)
   * - die
     - core with 0.54 um north and south
     - 90.072 x 54.27 um
   * - utilization before placement
     - 2,748.5 / 4,745.0
     - 57.9%

The width is kept, because eight partitions stand in one row of the top. The partition is therefore 9.8 um taller than planned, and the top outline grows by the same height unless the SRAM band or the trunk band gives it back.

Placement
---------

.. code-block:: text

   setup  clk_fab      wns_ps    102.5 tns_ps        0.0 endpoints 5009
   setup  clk_core     wns_ps    158.6 tns_ps        0.0 endpoints 4801
   setup  path_delay   wns_ps    337.0 tns_ps        0.0 endpoints 847
   setup  asynchronous wns_ps    677.1 tns_ps        0.0 endpoints 6
   hold   clk_fab      wns_ps     24.4 tns_ps        0.0 endpoints 5009
   hold   clk_core     wns_ps     19.5 tns_ps        0.0 endpoints 4801
   utilization core_um2 4745.0 cells 18543 cell_um2 2869.3 macro_um2 0.0 percent 60.47

``path_delay`` holds the crossings bounded by ``set_max_delay``, and ``asynchronous`` the reset synchronizers. The worst clk_fab path runs from ``to_east_ready`` (600 ps outside) through one gate and five buffer stages, which spread the load enable over the 272 bits of the east read register, to ``u_ingress.east_data[251]``. The worst clk_core path runs from the freed-pointer synchronizer to ``in_ready_register``. Both targets (-50 ps and -45 ps) are met with room, so no path was sent back to the RTL.

Scan chain 0 has 2,266 clk_core flops and chain 1 has 2,232 clk_fab flops, 4,498 in all, which is every scan flop. The six reset synchronizer flops have no scan twin and stay off the chains. Neither chain ends on a flop whose data comes from a port or another clock. ``scan_en`` reaches the flops through a buffer tree of the repair step (4 loads on the port's own net).

The 692 taps and 1,620 cells of repair (buffers, and the scan_en and reset trees) bring the placed count to 18,543 and the utilization to 60.5%, above the 58% of the derivation. Clock tree synthesis and the hold buffers on the 274 core input pins will add more. A global route of the placed design, run by hand and not part of the flow, left 7 gcell edges over the adjusted capacity, all with free tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - cells
     - 22,000 placed (11,000 structural)
     - 16,231 synthesized, 18,543 placed with taps
   * - cell area
     - about 2,300 um2
     - 2,748.5 um2 after the scan swap with taps, 2,869.3 um2 placed
   * - outline
     - about 90 x 44.5 um
     - 90.072 x 54.27 um
   * - utilization
     - 58%
     - 57.9% before placement, 60.5% placed
   * - SLVT share
     - at most 35%
     - 0.4% of synthesized cells

Run time at 8 threads: synthesis 6 s, floorplan to detailed placement 26 s.

Power grid
----------

The grid is M1 rails with M2 rails over them, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch) joined to the M2 rails through via stacks, and the M6 straps are the supply pins. An estimate on the placed design, fed at every M6 pin, with inputs toggling 0.1 times a cycle and no clock tree, gave 12.1 mW and a worst static drop of 3.1 mV on VDD (0.50% of 0.63 V, against the partition's 1.0%). Sign-off's figure will use the workload's activity and the routed grid.

Not run here: clock tree synthesis, routing, the fast corner, and the shift mode in the flow (it was read once by hand and by the early sign-off run).
