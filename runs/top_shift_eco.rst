Top ECO: shift-mode hold, hold cells beside their loads, scan input drivers and slew
====================================================================================

These runs rebuilt ``hxu_top`` from synthesis to GDS on the partition views of the partition that the flow builds at commit 29b08e6 (unchanged since 84e3884, run ``port_signoff_rerun``), each time with one more change to the clock tree, global route and ECO stages. The figures named "flow" are the finish stage's own report, read afresh from the written database with the partitions by their views; those named "sign-off" come from ``signoff run signoff/hxu_top.toml --only slack,electrical`` on the same layout. Every run was made at 8 threads.

Causes found
------------

- Shift-mode hold at the top missed on chain links (-21.3 ps at FF on 39 endpoints in ``top_signoff_final``), because the functional constraints false-path every scan input and the flow repaired hold in functional mode only.
- The slew misses (167 pins at sign-off) were not made by the ECO's buffer removal, as first read: 94 of the 187 pins that the flow's own report listed were outputs of ``HB3xp67`` hold cells, and the rest their loads. The hold repair of the global-route stage puts each delay cell at the driver of the net that it splits, so a weak delay cell drove the whole wire (``u_bank0/hold70463``, 52 um from its load, 660 ps of slew).
- ``scan_in[8]`` enters through the channel between partitions 3 and 4 and runs 110 um to partition 4's pin on its north edge, behind a ``BUFx2`` and a ``BUFx3`` that the wire-length repair left (117 ps); against the partition's own 400 ps budget on that pin, the top's 300 ps left 100 ps for the wire.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow, SS setup (ps)
     - sign-off
   * - ``top_eco_shift_sizing``
     - shift-mode hold repair with the shift constraints alone, cells free to size and ports included
     - -81.1 (TNS -13,400), against -13.5 before it on the ECO stage's own reading
     - not run: the first such repair resized 81 cells and added 130 delay cells; the repair sizes cells where shift mode, with ten periods, shows setup slack
   * - ``top_eco_shift_ports``
     - the same with every cell held, ports still included
     - -97.8 (TNS -22,242)
     - not run: delay cells on the input ports, one of them on ``west_in_valid``, which fans out to every link head register (-97.8 ps from ``west_in_valid`` to ``u_link_west/head_tag_q[14]``)
   * - ``top_eco_repair_design``
     - ``repair_design`` with a 10% slew and load margin after the ECO's hold repair
     - stopped
     - not run: 1,491 slew violations on the router's own reading, 13,645 buffers in 11,973 nets; without the margin 1,449 and 13,615, where the timer reported two nets over a limit
   * - ``top_shift_eco_first``
     - shift repair on the scan inputs of the top's registers alone, cells held; hold cells beside their loads; one ``BUFx12f`` for each scan input into a partition; one buffer at the driver of each net over a limit
     - -27.5 (TNS -1,761.6)
     - setup -17.3 ps on 36 of 11,236 endpoints (TNS -92.0 ps; ``east_out_ready`` to partition 7); shift hold -0.004 ps on one endpoint at FF; slew 5 pins at SS (worst 417 ps at ``u_tracker.cluster_idle_q/SE``, a scan-enable branch of 120 um behind a ``BUFx3``); port rule 4,433 ports
   * - ``top_eco_margin20``
     - as above, with a 20 ps setup margin in the ECO repair and the hold buffers under it removed, a buffer at the ``clk_fab`` port, a 10 ps shift hold margin
     - -45.6 (TNS -856.0), FF hold -4.5
     - not run: 2,640 hold buffers removed against 1,030
   * - ``top_eco_clock_port``
     - a 10 ps setup margin with removal at 0, the ``clk_fab`` port buffer, a 10 ps shift hold margin
     - -49.6 (TNS -901.3), FF hold -4.5
     - setup -43.3 ps on 51 endpoints (TNS -314.7 ps); shift hold -1.3 ps on one; slew 10 pins; port rule 4,432 ports (``clk_fab`` no longer among them)
   * - ``top_eco_margin10``
     - the same without the ``clk_fab`` port buffer
     - none
     - not run: the ECO routed 747 nets anew, against 481, and left 42 router violations (shorts on M2, M4 and M6), so the extraction refused the layout
   * - ``top_route_shift_eco``
     - ``top_shift_eco_first`` with a 10 ps shift hold margin (commit 0a2efc2)
     - -27.5 (TNS -1,768.2); FF hold +15.4
     - the whole sign-off run ``top_signoff_shift_eco``

The buffer at the ``clk_fab`` port moved every clock arrival of the top and the partitions by about 9 ps at the clock tree stage, and the routed layout behind it came out 20 ps worse at sign-off, so it was taken out again; ``clk_fab`` is the one port that meets the top's own logic without a buffer (the fab clock mux), which the port rule of the electrical check reports.

``top_route_shift_eco``
-----------------------

The functional ECO stage removed 9 pad buffers and 1,030 hold buffers, gave the sixteen scan inputs one driver each, buffered one net over a limit (partition 3's ``to_east_data[224]``) and routed 481 nets again. The two shift rounds added 141 and 15 delay cells on chain links. The router left no violation in any of the three ECO routes, and the finish's check found none. The layout has 75,314 cells and 8,060.3 um2 of cells and taps, 53.02% of the core with the macros.

.. list-table::
   :header-rows: 1

   * - flow, ``final_timing.rpt`` and the shift stage's report
     - SS
     - FF
   * - clk_fab setup (ps)
     - -27.5 (TNS -1,768.2)
     - +169.9
   * - clk_fab hold (ps)
     - +54.3
     - +15.4
   * - chain links, shift hold (ps)
     - +29.4
     - +6.9
   * - clk_fab insertion and skew over the top's own sinks (ps)
     - 539.4, 64.2
     - 333.4, 57.5

Flat timing of ``top_route_shift_eco``
--------------------------------------

``make check-port-buffers``, ``make check-flat THREADS=2``, ``make scan-shift-top`` and ``make picture-top`` ran on this layout and the partition of ``port_signoff_rerun``. The scan shift check passed all 18 chains of the top (2,287 to 2,543 bits, 2,607 cycles), so the delay cells on the chain links broke no chain. The port check passed 4,440 connections from top ports into partition pins. The flat check failed on 9 misses:

.. list-table::
   :header-rows: 1

   * - flat, both levels' netlists and SPEF
     - SS
     - FF
   * - functional setup, clk_fab (ps)
     - -10.1 (TNS -843.8; ``west_in_data[73]`` and the other link inputs against the top's reference register)
     - +187.9
   * - functional hold, clk_fab and clk_core (ps)
     - +50.6, +55.8
     - +17.1, +20.1
   * - shift hold, clk_scan (ps)
     - +29.4
     - +10.1
   * - shift hold, the partitions' core scan clocks (ps)
     - +14.2
     - -3.6 in every partition (``u_egress.read_data`` to ``coreN_out_data``, against the mean arrival of the core-side scan clock)
   * - clk_fab insertion and skew over the whole block (ps)
     - 566.5, 69.5
     - 341.2, 54.6
   * - clk_core insertion and skew in each partition (ps)
     - 318.0 to 318.3, 51.0
     - 182.5 to 182.6, 34.7
   * - idle power ratio at TT
     - 5.74% (7.071 of 123.236 mW, SRAMs excluded; estimate from RTL activity)
     -

The chain links of the top's middle fence, which missed by 18.7 ps at FF in ``flat_timing``, now meet. The functional setup miss at SS is new against ``flat_timing`` (+1.7 ps there): the link input budgets count from the top register nearest the mean arrival, and the layout differs in the hold cells that moved beside their loads and in the link input paths. ``runs/trunk_report.txt`` and ``runs/trunk_report.csv`` are copies of ``build/flat/trunk.txt`` and ``build/flat/trunk.csv`` from this run, written by ``scripts/trunk_report.py``.
