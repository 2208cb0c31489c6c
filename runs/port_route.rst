Clock tree to routed layout of hxu_port
=======================================

``make final-port handoff-port`` took the placed partition (21,312 cells, 58.1%) through the clock tree with timing repair, global routing with repair, detailed routing with repair on extracted wires, fill, the GDS merge and the views, at 8 threads. Timing is read at SS and FF with 5% derates, on estimated wires up to global routing and on the place-and-route tool's extraction after detailed routing. The flow gives the same ``final.def``, byte for byte, when it is run again from the floorplan.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, clk_fab / clk_core (ps)
     - hold WNS at FF, clk_fab / clk_core (ps)
     - cells
     - utilization
   * - placement, ideal clocks
     - 89.7 / 162.8
     - 29.1 / 21.3 (SS only)
     - 21,312
     - 58.1%
   * - clock tree and repair
     - 75.2 / 10.6
     - 14.3 / 9.9
     - 24,104
     - 63.2%
   * - global route, before repair
     - 69.6 / 9.8
     - 13.3 / 9.5
     - 24,104
     - 63.2%
   * - global route, after repair
     - 95.7 / 9.8
     - 15.0 / 16.4
     - 24,428
     - 63.7%
   * - detailed route and repair, extracted
     - 99.1 / 21.5
     - 15.0 / 18.3
     - 24,725
     - 64.1%

Setup at FF is above 200 ps on both clocks, the crossings bounded by ``set_max_delay`` keep 287 ps and the reset paths 671 ps. Wall times at 8 threads were 42 s for the clock tree stage, 19 s for global routing, 26 s for detailed routing with its repair and 8 s for fill and the final checks.

The clock tree stage added 534 port buffers, a BUFx4f at the ``clk_core`` pin, 1,343 HB4xp67 cells at the core data inputs and 673 hold buffers, mostly on ``out_ready`` and the fab bus inputs. Global routing added 324 hold buffers, and the repair on extracted wires 297 more.

Clock arrival at the register clock pins after extraction (ps). The skew takes each pin midway between its early and late arrival.

.. list-table::
   :header-rows: 1

   * - clock, registers
     - SS earliest to latest
     - SS skew
     - FF earliest to latest
     - FF skew
   * - clk_core, core-port registers (562)
     - 223 to 280
     - 4
     - 126 to 157
     - 4
   * - clk_core, all (2,543)
     - 223 to 323
     - 44
     - 126 to 186
     - 31
   * - clk_fab, all (2,506)
     - 155 to 192
     - 7
     - 85 to 107
     - 6

Global routing on M2 to M6, with 25% of each layer's capacity held back, ended with no overflow. Four gcell edges exceed the adjusted capacity by one track each, all with free tracks:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1436 tracks on 749 gcell edges, 54 edges short of tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (55.9, 52.4) (58.1, 54.7) um: 96% of what detailed routing can fill

The congestion report places these edges at x = 59 to 60 um in the top rows, at the east end of the middle north window. The nets there are ``to_east_data`` and ``to_west_data`` bits, whose read registers the placer spread over the middle of the die, running along the north edge to their pin windows. The edges are within the real capacity, detailed routing cleared every violation (2,153, 342, 87, 19, 15, 0), and the floorplan was left as it is.

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 21.514, total 0.000, hold slack 15.046, pins at or over limits 0.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO DRT-9905] check_wiring: 0 faults.

The GDS merge found a layout for every cell and no orphan cell. The views are ``hxu_port.lef`` (``write_abstract_lef -bloat_occupied_layers``) and ``hxu_port_{ss,tt,ff}.lib``, each corner in a session of its own from the func SDC without the driving cells. The SS model gives 366 ps from ``clk_core`` to ``out_valid`` at the smallest table point, against 203 ps in the FF model.

.. image:: hxu_port_route.png

Not checked
-----------

The shift mode is not loaded in the flow, and its timing is left to sign-off. The views were not read back into a top-level run here.
