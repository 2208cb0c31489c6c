Top routing and finish
======================

``top_route_first`` took ``top_cts_refill`` through global routing with repair, detailed routing on M2 to M7 and the finish (fill, ``final.odb``, ``final.def``, ``final.v``, the router's check and extraction), and merged ``final.gds`` from the routed DEF, the kit's cell layouts and the partition's GDS. The SRAM model has no layout, so its cell stays empty in the GDS, as in a stock block with fakeram. Timing is from extracted parasitics with the partitions by their views and the SRAMs by their typical model, so it is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - clk_fab WNS (ps)
     - clk_fab TNS (ps)
     - hold (ps)
     - clk_core WNS (ps)
     - hold clk_core (ps)
   * - detailed route
     - SS
     - -458.1
     - -363,469
     - 43.9
     - -258.7 (core 7)
     - 108.2
   * -
     - FF
     - -132.6
     - -209
     - 11.2
     - 85.4
     - 43.6
   * - final
     - SS
     - -458.1
     - -363,462
     - 43.9
     - -247.1 (core 7)
     - 116.7
   * -
     - FF
     - -132.6
     - -209
     - 11.2
     - 90.9
     - 31.6

The router left no violation after its iterations, the finish's check found none (``final_drc.rpt`` is empty) and ``check_wiring`` found no fault. Detailed routing took 4 minutes on 8 threads. The layout has 74,990 cells and 8,151 um2 of cells and taps (53.61% with the macros). The crossings bounded by ``set_max_delay`` keep 271.8 ps at SS and the resets 754.6 ps.

.. list-table::
   :header-rows: 1

   * - clk_fab from the block pin, extracted
     - SS
     - FF
     - target
   * - insertion to the latest register or SRAM pin, partitions included
     - 700.1 ps
     - 409.3 ps
     - 595 ps
   * - skew over the whole block
     - 94.9 ps
     - 59.6 ps
     - 100 ps

The setup misses at SS are the die-crossing paths listed in ``top_relay_place``, together with the core 7 outputs, whose partition pins drive about 22 fF to the pins at the east end of the row.

Rebuild
-------

The layout was rebuilt from the same synthesis with four changes: the trunk and pad nets are named apart from their buffers, the nets between core ports and partition pins may not be buffered, the spine region holds the fab clock mux cells so that the placer keeps it free, and detailed routing (``flow/hxu_top/detail_route.tcl``) ends without a repair on extracted wires, because the misses that remain cross the die and every round would route the whole top again.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - clk_fab WNS (ps)
     - clk_fab TNS (ps)
     - hold (ps)
     - clk_core WNS (ps)
   * - placement (ideal clk_fab)
     - SS
     - -637.8
     - -687,773
     - 23.1
     - 15.4
   * - clock tree
     - SS / FF
     - -491.4 / -159.0
     - -404,659 / -287
     - 23.6 / 11.5
     -
   * - global route (20.0% of tracks, no overflow)
     - SS / FF
     - -461.7 / -123.3
     - -499,364 / -175
     - 35.6 / 8.2
     -
   * - final, extracted
     - SS / FF
     - -398.2 / -69.3
     - -337,836 / -111
     - 31.1 / 8.2
     - 20.5 / 231.4 (core 7)

The final layout has no router violation, an empty ``final_drc.rpt`` and a clean ``check_wiring``, with 79,234 cells and 8,080 um2 of cells and taps (53.56%). Its clk_fab insertion is 667.5 ps at SS and 395.0 ps at FF, against 595 ps, with a skew of 68.8 and 45.5 ps. The core 7 outputs now meet setup, since their nets run straight to the partition pins. ``scripts/check_floorplan.py`` passed all 35 items on the rebuilt placement. The rebuild took 11 minutes from placement to GDS on 8 threads.

Sign-off
--------

One whole run of ``signoff run signoff/hxu_top.toml --out build/signoff/hxu_top -j 8`` was made on the first layout and stopped before its end. Its results are in ``top_signoff``. The rebuilt layout was not signed off.

Not run or not checked
----------------------

Neither layout was repaired on extracted wires. Flat timing across the partitions, the shift mode and IR drop were not run by the flow.
