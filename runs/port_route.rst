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
     - 43.1 / 8.3
     - 14.3 / 12.1
     - 24,137
     - 63.3%
   * - global route, before repair
     - 36.0 / 7.5
     - 13.2 / 8.5
     - 24,137
     - 63.3%
   * - global route, after repair
     - 98.4 / 8.7
     - 15.0 / 16.9
     - 24,452
     - 63.8%
   * - detailed route and repair, extracted
     - 94.5 / 20.8
     - 15.2 / 17.3
     - 24,746
     - 64.2%

Setup at FF is above 180 ps on both clocks, the crossings bounded by ``set_max_delay`` keep 283 ps and the reset paths 693 ps. Wall times at 8 threads were 48 s for the clock tree stage, 21 s for global routing, 19 s for detailed routing with its repair and 9 s for fill and the final checks.

The clock tree stage added 534 port buffers, a BUFx4f at the ``clk_core`` pin, 1,343 HB4xp67 cells at the core data inputs and 768 hold buffers, mostly on ``out_ready`` and the fab bus inputs. Global routing added 314 hold buffers, and the repair on extracted wires 294 more. The buffer at the ``clk_scan`` pin is a BUFx24, because the scan clock runs about 100 um from the north edge to the core clock mux.

Clock arrival at the register clock pins after extraction (ps). The skew takes each pin midway between its early and late arrival.

.. list-table::
   :header-rows: 1

   * - clock, registers
     - SS earliest to latest
     - SS skew
     - FF earliest to latest
     - FF skew
   * - clk_core, core-port registers (562)
     - 222 to 277
     - 4
     - 124 to 155
     - 4
   * - clk_core, all (2,543)
     - 222 to 321
     - 44
     - 124 to 184
     - 30
   * - clk_fab, all (2,506)
     - 156 to 192
     - 5
     - 83 to 105
     - 7

Global routing on M2 to M6, with 25% of each layer's capacity held back, ended with no overflow. Three gcell edges exceed the adjusted capacity by one track each, all with free tracks:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1391 tracks on 718 gcell edges, 37 edges short of tracks.
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (58.1, 52.4) (60.4, 54.7) um: 97% of what detailed routing can fill

The congestion report places these edges at x = 59 to 60 um in the top rows, at the east end of the middle north window. The nets there are ``to_east_data`` and ``to_west_data`` bits, whose read registers the placer spread over the middle of the die, running along the north edge to their pin windows. The edges are within the real capacity, detailed routing cleared every violation (2,025, 309, 72, 20, 15, 0), and the floorplan was left as it is.

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 20.738, total 0.000, hold slack 15.245, pins at or over limits 0.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO DRT-9905] check_wiring: 0 faults.

The GDS merge found a layout for every cell and no orphan cell. The views are ``hxu_port.lef`` (``write_abstract_lef -bloat_occupied_layers``) and ``hxu_port_{ss,tt,ff}.lib``, each corner in a session of its own from the func SDC without the driving cells. The SS model gives 364 ps from ``clk_core`` to ``out_valid`` at the smallest table point, against 201 ps in the FF model.

``make picture-port`` redraws the picture below from the latest routed partition, so it now shows the partition of run signoff_0058c35, not the layout of this record.

.. image:: hxu_port_route.png

Not checked
-----------

The shift mode is not loaded in the flow, and its timing is left to sign-off. The views were not read back into a top-level run here.
