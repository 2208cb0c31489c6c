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

Sign-off
--------

One whole run of ``signoff run signoff/hxu_top.toml --out build/signoff/hxu_top -j 8`` was made on this layout. Its results are in ``top_signoff``.

Not run or not checked
----------------------

The design was not repaired on extracted wires. Flat timing across the partitions, the shift mode and IR drop were not run by the flow.
