Sign-off of c6b1aa9: the layout with the RTL repairs
=====================================================

A clean ``make THREADS=8 signoff`` in a fresh clone of commit c6b1aa9, with a ``build`` link to an empty folder. It laid both levels out once with the RTL repairs of the run record RTL repairs: credit base after a flush, row boundaries, FIFO credit loops, pointer bounds, and the partition's launch leaves of the run record Partition: launch leaves of the core outputs in low-threshold buffers. Later commits change only documents, pending rows and runs/, so the layout is that of every commit from c1197ba on. CI (``.ci/run``, ``make ci``) passed beside the partition's run on a clone of the same commit with an empty HOME at 4 threads (exit 0).

An earlier clean run at c2cb19e (the RTL repairs without the crossing entry and the launch leaves) was stopped after its partition run: SIGNOFF FAIL on crossings (``base_pending`` unlisted) and slack (``out_valid`` -1.3 ps, ``in_ready`` -0.9 ps). A second at 237c511 was stopped in the partition's run because its bench list held 15 runs, above the 12 that the design check allows.

Partition
---------

SIGNOFF PASS with 27 checks, recorded (runs/signoff.csv).

::

   figures: bench_bank_cycles_per_row=64.48 synth_cells=18852 die_area_um2=5727.5 cell_area_um2=3617.2
            power_mw=11.372 period_ns=1 setup_slack_ns=0.008586 hold_slack_ns=0.014909
   SIGNOFF PASS hxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 9fb8261
     - c6b1aa9
   * - setup slack, worst over SS, TT and FF in both modes
     - +17.6 ps
     - +8.6 ps
   * - hold slack
     - +5.4 ps
     - +14.9 ps
   * - synthesized cells
     - 18,885
     - 18,852
   * - power (sign-off's power check)
     - 10.03 mW
     - 11.37 mW
   * - bank cycles per row (bench, largest over the banks since this commit)
     - 65.16 (smallest over the banks)
     - 64.48

The rise in the power figure was not traced. The workload run whose activity it reads changed in this layout's commits (128 sets instead of 16).

Top
---

SIGNOFF PASS with 29 checks, recorded (runs/signoff.csv), the first whole top run to pass. It ran after the partition's, with nothing heavy beside it, and took 7,318 s.

::

   PASS  slack        42 of 42 items passed, 2446 s
   PASS  clocks       10 of 10 items passed, 5938 s
   PASS  ir           2 of 2 items passed, 7124 s
   figures: bench_bank_cycles_per_row=64.48 synth_cells=29920 die_area_um2=1.4774e+05 power_mw=225.49
            period_ns=1 setup_slack_ns=0.009819 hold_slack_ns=0.010027 timed_endpoints=39172 exceptions=19
   SIGNOFF PASS hxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
   * - functional, SS
     - +9.8 ps
     - +50.9 ps
   * - functional, FF
     - +182.0 ps
     - +13.5 ps
   * - shift, SS
     - +6,798.6 ps
     - +33.0 ps
   * - shift, FF
     - +7,288.2 ps
     - +10.0 ps

Project checks
--------------

``make signoff``'s table of verdicts:

::

   signoff-port     pass     2660
   gds-top          ok       2660
   signoff-top      pass     7318
   check-flat       FAIL     447
   trunk-report     pass     0
   idle-power       pass     11
   check-targets    pass     6
   scan-shift-port  pass     3
   scan-shift-top   pass     9
   reset-x          pass     1

Flat timing meets setup and hold in both modes at SS and FF. Its one miss is the clk_fab insertion:

::

   MISS ss clk_fab_insertion block: 617.3 over 595
   FLAT CHECK FAIL: 0 faults, 1 misses

.. list-table::
   :header-rows: 1

   * - figure
     - 9fb8261 (run flat_9fb8261)
     - c6b1aa9
   * - flat setup, SS (clk_fab, clk_core)
     - +10.4 ps, +24.9 ps
     - +8.9 ps, +21.1 ps
   * - flat hold, FF functional and shift
     - +14.3 ps, +0.5 ps
     - +13.4 ps, +10.0 ps
   * - clk_fab insertion and skew at SS
     - 638.1 ps, 77.5 ps
     - 617.3 ps, 59.2 ps
   * - clk_core insertion and skew at SS, worst partition
     - 315.1 ps, 52.3 ps
     - 308.0 ps, 52.0 ps
   * - idle power ratio at TT (estimate from RTL activity)
     - 8.21%
     - 8.04% (10.301 of 128.066 mW)
   * - SLVT share, partition and top
     - 3.2%, 11.4%
     - 3.6%, 14.2%

The scan shift checks pass with 2 partition chains of 2,516 to 2,546 bits in 2,610 cycles and 18 top chains of 2,516 to 3,373 bits in 3,437 cycles, and the four-state reset check with 220 samples. The insertion was not worked on in this run: the partitions' own fab trees behind the trunk's partition branches still set the latest arrival (partition pins at up to 384.7 ps at SS in the trunk report). The top's mutants check passed; its survivors were not read.
