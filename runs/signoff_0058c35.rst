Sign-off of 0058c35: the low-threshold clock trunk
==================================================

A clean ``make THREADS=8 signoff`` in a fresh clone of commit 0058c35, with a ``build`` link to an empty folder. Against c6b1aa9 (run signoff_c6b1aa9) the commit changes only the top's clock tree stage and settings: LVT trunk, column and partition pin buffers, and LVT leaves for the registers that launch late link outputs (run record Top: low-threshold clock trunk). The partition's sources are those of c6b1aa9, and its layout and figures came out the same. The commits after 0058c35 change only documents, the message model, the testbench (test=gates) and runs/, none of which is an input of the layout.

The run took about three hours: the partition's layout, then its sign-off beside the top's layout (2,569 s), then the top's sign-off (7,237 s), then the project's checks.

::

   check            verdict  seconds
   signoff-port     pass     2569
   gds-top          ok       2569
   signoff-top      pass     7237
   check-flat       pass     377
   trunk-report     pass     1
   idle-power       pass     9
   check-targets    pass     5
   scan-shift-port  pass     2
   scan-shift-top   pass     6
   reset-x          pass     0

Partition
---------

::

   figures: bench_bank_cycles_per_row=64.48 synth_cells=18852 die_area_um2=5727.5 cell_area_um2=3617.2
            power_mw=11.372 period_ns=1 setup_slack_ns=0.008586 hold_slack_ns=0.014909
   SIGNOFF PASS hxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

::

   PASS  slack        42 of 42 items passed, 2873 s
   PASS  ir           2 of 2 items passed, 5356 s
   PASS  clocks       10 of 10 items passed, 6923 s
   figures: synth_cells=29920 die_area_um2=1.4774e+05 cell_area_um2=9123.4 power_mw=225.47
            setup_slack_ns=0.017403 hold_slack_ns=0.010016 clock_latency_ns=0.507 clock_skew_ns=0.0386
   SIGNOFF PASS hxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutant check caught 29 of 30 mutants (96.7%) and 19 of 20 control mutants (95%). The survivors are those of earlier runs: mutant 14, the test enable of a regional gate inverted at ``u_gate_port1``, which holds that gate open and changes no port, and mutant 97, ``u_east_skid.spare_packet_q`` stuck at 0, whose spare entry never holds a packet within the interface. No test was added for either in this run. Mutant 14 is now caught by test=gates (run mutants_6ca5c93).

.. list-table::
   :header-rows: 1

   * - figure
     - c6b1aa9
     - 0058c35
   * - top setup slack (sign-off)
     - +9.8 ps
     - +17.4 ps
   * - top hold slack (sign-off)
     - +10.0 ps
     - +10.0 ps
   * - flat clk_fab insertion, SS / FF
     - 617.3 / 366.1 ps
     - 569.9 / 349.7 ps
   * - flat clk_fab skew, SS / FF
     - 59.2 / 35.7 ps
     - 71.6 / 43.8 ps
   * - flat setup, clk_fab at SS
     - +8.9 ps
     - +10.1 ps
   * - flat hold, FF functional / FF shift
     - +13.4 / +10.0 ps
     - +19.2 / +10.0 ps
   * - idle power ratio (TT, estimate)
     - 8.04%
     - 8.02%
   * - SLVT share of the top
     - 14.2%
     - 13.5%
   * - flat check
     - FAIL (insertion)
     - PASS

``runs/trunk_report.txt`` and ``runs/trunk_report.csv`` are copies of ``build/flat/trunk.txt`` and ``build/flat/trunk.csv`` from this run, written by ``scripts/trunk_report.py`` (``make trunk-report``).

Flat timing meets every target of the specification, and both levels sign off, at the design's FIFO_DEPTH of 7. The throughput target at FIFO_DEPTH 4 stays open (run record Bank throughput at FIFO_DEPTH 4).

Not run in this run: the hand-off views (``make handoff``) and ``signoff run --release``.
