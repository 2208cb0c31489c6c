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

The top's whole run started after the partition's, with nothing heavy beside it. When this record was written these checks had passed, at the seconds shown:

::

   PASS  size 60  structure 62  design 87  equiv 222  bench 258  coverage 302  rtl 478  lvs 694
   PASS  gatesim 1294  crossings 1361  mutants 1981  parasitics 2445  electrical 2446
   PASS  slack        42 of 42 items passed, 2446 s
   PASS  corners 2447  drc 2695  placement 4064

Slack passes every item for the first time in a whole run. The worst slacks in the check's reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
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

Power, IR drop, routing, clocks, the constraint audits, macros, grid, levels, goals and record had not ended. Flat timing, the trunk report, the idle power ratio, the scan shift checks and the four-state reset check follow the top's run in ``make signoff`` and had not run. The script of ``make check-targets`` was run on the final DEFs by hand: SLVT 3.6% in the partition and 14.2% at the top, outline 945.054 x 156.330 um (6.05:1), both pass.
