Top port strip
==============

Sign-off's electrical check asks for a buffer or pad at every port that switches. On the layout of ``top_signoff_shift_eco`` it counted 4,433 bare ports: 4,432 core ports that ran from a top pin straight to a partition pin, and ``clk_fab``, which met the fab clock mux. These runs add a row strip of top buffers below the partitions and a root buffer at ``clk_fab``, derive the partition's core-port budgets anew from the strip's delays, give the partition a shift-mode hold budget at its core outputs, and rebuild both levels. Every run was made at 4 threads on the RTL of commit dc8083d. The top was built to the ECO stage, which failed (below), so the finish, the GDS and the sign-off run were not reached.

Fix
---

The floorplan script finds the ports by their nets (a top port joined to a pin on a partition's south edge, 4,440 of them) and places one buffer per port in four rows below the partition row, in pin order and each under its own pin, fixed and kept from repair. Signal and reset ports take a ``BUFx2`` and each ``clk_core{i}`` a ``BUFx4f``. The partitions stand 2.112 um higher, on the strip and its halo, and the die grows from 941.598 x 154.170 um to 940.446 x 156.330 um. ``clk_fab`` drives the fab clock mux through a ``BUFx4f`` beside its pin. The partition's budgets follow from the delays through the strip, as derived in Muskoka-HXU specification, section Port budgets.

The first placement (``top_port_strip_place``) let the placer put link and bank logic between the strip buffers under the partitions. Its nets ran along the strip, and global routing was left with 20,726 gcell edges short of tracks, against 524 on the layout of main. A placement blockage over the strip under the partition row cured that. A hard blockage failed the placement check, which counts the fixed strip buffers under it as misplaced (DPL-0033 on 4,539 cells), so the blockage is soft. Repair buffers may still enter it (about 270 did), but no logic.

The derived budgets make the partition's core outputs the critical paths of both levels. The core-port registers are clocked 275 to 280 ps into the partition's core tree at SS and take about 110 ps from clock to output, so ``out_data`` reaches its pin 40 ps after the 492 ps budget allows, and ``in_ready``, which passes the core reset synchronizer's gating, 72 ps after. The top reads the same paths through the strip at about -42 ps against its own 400 ps.

Shift-mode hold at the core outputs was repaired inside the partition at its clock tree stage, with the shift constraints loaded as a second mode. A first repair with cells free to size slowed the ``clk_scan`` input and the core tree, which moved the mean arrival along with the outputs (-6.7 ps went to -17.7 ps). With every cell held it added 99 delay cells.

Results
-------

The reference is the build of main at dc8083d (run ``top_signoff_shift_eco`` for sign-off, ``flat_timing`` for flat figures, on the final layouts). The strip figures come from the top of commit ed6c504 on the partition of commit 7475371. Flat timing of the strip top was run on its routed layout (``8_route``), before the ECO and the two shift-mode rounds, with ``make check-flat TOP_FINAL=...`` on a copy of that database and its netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - port strip
   * - die
     - 941.598 x 154.170 um, 145,165 um2
     - 940.446 x 156.330 um, 147,022 um2
   * - bare ports at sign-off (port rule)
     - 4,433
     - not run
   * - global route, gcell edges short of tracks at the end
     - 524
     - 29, none in the strip
   * - router violations, routed / ECO stage
     - 0 / 0
     - 0 / 31
   * - top SS setup, clk_fab, routed / ECO (flow)
     - -79.1 / -12.5 ps
     - -128.7 / -35.6 ps
   * - top SS setup, clk_core (flow, ECO)
     - +3.7 ps
     - -42.9 ps (TNS -330.8 ps)
   * - partition SS setup, clk_core (final)
     - +17.1 ps (budgets 400 / 400 ps)
     - -71.8 ps, TNS -5,351 ps (436 / 492 ps)
   * - flat SS functional setup, clk_fab / clk_core
     - -10.1 / +15.0 ps
     - -131.3 / -32.8 ps (before the ECO)
   * - flat FF shift hold, core outputs
     - -3.6 ps
     - +3.1 ps
   * - flat FF shift hold, clk_scan
     - +10.1 ps
     - -15.0 ps (before the shift rounds)
   * - flat clk_fab insertion and skew, SS / FF
     - 566.5 and 69.5 / 341.2 and 54.6 ps
     - 608.7 and 79.6 / 352.9 and 49.9 ps

The strip's delays on the placed top with the blockage (``make strip-delays``) were 24.7 to 40.8 ps for inputs, 35.6 to 50.0 ps for outputs and 25.0 to 30.6 ps for the clock buffers at SS, below the 60.8 ps of the first placement from which the budgets were derived. The root buffer takes 24.5 ps at SS and 12.3 ps at FF.

From the logs::

   port strip: 4440 buffers, 8 of them BUFx4f_ASAP7_75t_R, in 4 rows from 0.540 to 1.620 um
   [INFO GRT-9038] Overflow: 7573 tracks on 6711 gcell edges, 29 edges short of tracks.
   [WARNING DRT-9910] 31 violations are left after 7 rounds; this call does not close the route.
   [ERROR RCX-0577] 42 faults of the layout; no parasitics are kept.
   MISS ss func setup clk_core0: WNS -31.9 ps, TNS -241.5 ps
   MISS ss func setup clk_fab: WNS -131.3 ps, TNS -24475.4 ps
   MISS ff shift hold clk_scan: WNS -15.0 ps, TNS -80.6 ps
   MISS ss clk_fab_insertion block: 608.7 over 595
   FLAT CHECK FAIL: 0 faults, 11 misses

The core-output hold in shift mode, the aim of the partition's hold budget, meets in flat timing at both corners (+3.1 ps at FF, +34.6 ps at SS). The clk_scan miss lies on the top's chain links, which the two shift rounds after the ECO repair, and the clk_fab setup figure is from before the ECO.

Unchecked
---------

- The ECO stage's router left 31 violations (shorts and end-of-line spacing on M2 and M4, one cut spacing on V4), all at the east and west edges of the middle fence (x 481.1 to 482.4 um and 458.3 um, y 60 to 71 um). Extraction then refused the layout, so the shift rounds, the finish, the GDS and ``signoff run signoff/hxu_top.toml --only slack,electrical`` were not run, and the port rule's count on the new layout is unknown. The narrower die (1.152 um) moved the fence 0.576 um west, which puts its east edge 0.9 um from the M5 supply pair at 481.33 um, against 1.5 um on main. That is suspected, not shown. Three router calls in a row left 28, so that change was taken back.
- The strip and the clock buffer take 60 to 80 ps from every core output path (a clock buffer ahead of the launch and a data buffer after it). The partition misses its derived output budget by 40.8 ps on ``out_data`` (253 ports) and 71.8 ps on ``in_ready``, and the top misses its own 400 ps by about 42 ps on the same paths. Closing them needs a partition change, such as an earlier port branch of the core tree or faster port registers, or a new core-port budget.
- clk_fab insertion at SS reads 608.7 ps in flat timing, over its 595 ps limit, against 566.5 ps on main. The root buffer accounts for 24.5 ps of the 42 ps, and the rest was not traced. clk_fab setup at the ECO stage is 23 ps worse than on main, as in the earlier trial of a buffer at that port.
- The budgets were derived from the first placement, whose strip was crowded by logic. They are 11 ps tighter than the second placement's delays give, and were kept because the partition had already been rebuilt on them.
- ``make check-port-buffers`` was not run on the new layout.
