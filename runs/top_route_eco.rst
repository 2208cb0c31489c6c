Top routing with the pipelined RTL, the faster trunk and the ECO stage
======================================================================

These runs took ``hxu_top`` from synthesis to GDS three times, each on the partition views of the DR-19 partition (commit d1f3acc, routed with the partition's own flow and signed off in ``port_signoff``). Timing is the flow's own report on extracted wires, with the partitions by their views and the SRAMs by their typical model, so every figure is an estimate until the top's sign-off run reads it.

Clock trunk
-----------

Flat timing of the earlier layout put the partition pins behind a chain of eight cells. Two of them were the RVT OA222 of the fab clock mux (65 ps at SS) and two tree-builder levels between each port gate and its partition pin (77 ps for one sink). The mux now takes the SLVT cell of the same footprint, and one BUFx24 beside each port gate drives the 90 um wire to the pin. At the clock tree stage of the old placement the partition branches' mean arrival went from 676 to 633 ps.

The clock tree stage pads every branch to the latest one on estimated wires. Once routed, the bank 3 tree came out 40 ps behind the others, and its SRAM was the latest sink of the block. The ECO stage now reads the branch means again on the extracted wires and takes pads off any branch that lies more than half a pad step above the mean of all branches.

Paths
-----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - placed (ps)
     - global route (ps)
     - routed (ps)
     - after ECO (ps)
     - worst paths after routing
   * - ``top_route_pipeline``
     - 915810a
     - -29.5
     - -275.7
     - -138.8 (TNS -17.3 ns)
     - no ECO stage yet
     - hold buffers on the west link inputs; the crossing from the middle configuration copy to partition 0 (-26.7 ps in flat timing)
   * - ``top_route_west_copy``
     - a0ea3fe
     - -10.5
     - -338.5
     - -223.8
     - -211.8 (TNS -23.0 ns)
     - 364 endpoints from ``packet_waiting_q`` in the middle of the die through the east link into bank 7 and partition 6 (-177 ps); chain 17 ending 454 um from its pin (-98 ps)
   * - ``top_route_eco``
     - 38b4ec0
     - -10.5
     - -242.6
     - -85.7 (TNS -19.6 ns)
     - -10.6 (TNS -127 ps)
     - east link port budgets at partition 7's pins (geometry), one core-chain scan input, partition 3 to partition 5 through the bank 4 arbiter

The global-route stage reads far worse than the routed layout, because its hold repair on estimated wires inserts about 3,500 hold buffers, many of them on the link inputs, against a link register clock that comes out later than it does once routed. The ECO stage removes a hold buffer that sits on a slow-corner setup miss while the fast corner's hold through it keeps the 15 ps margin, judged again after every removal. On ``top_route_eco`` it removed 5 clock pads and 2,013 hold buffers, repaired setup (five cells resized) and hold (279 buffers at the fast corner), and routed 266 nets again. The router left no violation.

.. list-table::
   :header-rows: 1

   * - ``top_route_eco``, final
     - SS
     - FF
   * - clk_fab setup (ps)
     - -10.6 (TNS -126.5)
     - +192.8
   * - clk_fab hold (ps)
     - +36.1
     - +2.1
   * - clk_core setup, hold (ps)
     - +16.5, +83.0
     - +228.6, +18.1
   * - clk_fab insertion and skew over the top's own sinks (ps)
     - 541.0, 62.6
     - 336.5, 57.5

The layout has 75,279 cells and 8,326.6 um2 of cells and taps, 53.20% of the core with the macros, on a die of 941.598 x 154.170 um (6.11:1). ECO steps tried on the routed database of the same run, in a separate build folder at six threads:

.. list-table::
   :header-rows: 1

   * - ECO
     - setup at SS (ps)
     - hold at FF (ps)
   * - hold buffer removal only
     - -28.3 (TNS -317)
     - +11.3
   * - with a setup repair
     - -17.1 (TNS -150)
     - +11.3
   * - with the branch balance as well
     - -16.9 (TNS -191)
     - +11.3

The committed stage, run by the flow at eight threads on the same routed database, gave the -10.6 ps above.

Hold on the scan inputs
-----------------------

Flat timing of this layout found shift-mode hold misses on chain links, which the functional constraints leave unrepaired because they false-path every scan input. A full top run in a separate build folder (``top_route_si_hold``, commit 8c66e4c) kept the hold arcs of that exception. Global routing read -127.0 ps and the routed layout -138.3 ps; the ECO stage then reached -10.0 ps (TNS -47.6 ps) with hold +39.1 and +7.6 ps, but it added 844 hold buffers, most of them in the middle fence beside the partition row, and the router left 44 violations there (corner and cut spacing, end-of-line keep-out on M2 and M4). Two further routing passes on that database gave 77, 23, 94, 87 and 59 violations without settling, so the change was taken back.

Not checked here: the shift mode, which only the sign-off run and flat timing read, and the partitions' internal paths, which only flat timing reads (run record flat_timing).
