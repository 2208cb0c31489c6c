Clean make signoff at 9fb8261
=============================

``make THREADS=8 signoff`` ran in a fresh clone of commit 9fb8261 with an empty build folder, started at 09:33. It rebuilt both levels from the RTL: the partition's final DEF came out byte-identical to that of commit 1573c5d, and the top's byte-identical to the build of run ``eco_9fb8261`` (run record Top ECO: budgets on the extracted wires, two rounds, chain outputs the short way). The partition's whole sign-off run went beside the top's layout, as the target does, and the top's whole run followed it.

Partition
---------

SIGNOFF PASS in 3,162 s with ``--record``; its figures equal those of run ``signoff_e9c53f2`` in ``runs/signoff.csv``, so the file did not change::

    figures: ... power_mw=10.03 period_ns=1 setup_slack_ns=0.017604 hold_slack_ns=0.005441 timed_endpoints=21916 exceptions=18 ...
    SIGNOFF PASS hxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

The top's whole run reported these checks before it was killed (see How the runs ended)::

    PASS  lock, size, design, structure, equiv, rtl, coverage, bench, gatesim, placement, mutants, grid, lvs,
          crossings, macros, power, parasitics, electrical, corners, drc
    FAIL  slack        42 of 43 items passed, 6127 s
            fail pending/setup/func/SS: nothing fails under the pending row hxu_top:slack:setup/func/SS: remove the row

Every timing item of the slack check passes, at SS, TT and FF in both modes; the one failed item is the pending row of the link ready paths, which the run read from the commit it was started at and which nothing fails under any longer. The row was removed after the run. So the top could not give SIGNOFF PASS from this run, whatever its last checks gave; routing, IR drop, clocks, the constraint audits, levels, goals and record never reported.

A second run of the same layout, ``signoff run signoff/hxu_top.toml --only ...`` without the function checks, in a build folder of its own from 09:33 (run ``top_eco_partial``), reported the same: slack 42 of 43 with the same stale row, electrical, parasitics, corners, macros, DRC (304 of 1,520 windows), LVS, grid, placement, crossings, power, sdc and structure pass.

OpenSTA on the same layout's extracted SPEF, one corner a session, had read no setup endpoint under +10 ps at SS (clk_fab +15.6 ps), hold +14.0 ps at FF in functional mode and +10.0 ps in shift mode (run ``eco_9fb8261``).

CI
--

``.ci/run`` on a clean clone of commit 17bffd6 (which changes only the specification and runs/ after 9fb8261), with an empty HOME and THREADS=4, beside this run, from 09:36 to 10:30 (run ``ci_trial_16``). Its log ends with the last target's output and holds no make error; its exit status was not captured.

Flat timing
-----------

``make check-flat`` on the byte-identical layouts of run ``eco_9fb8261`` (run ``flat_9fb8261``), slack reports of each corner and mode:

.. list-table::
   :header-rows: 1

   * - figure
     - e9c53f2
     - 9fb8261
   * - clk_fab setup at SS
     - -20.0 ps (TNS -1,250)
     - +10.4 ps
   * - clk_core setup at SS
     - met
     - +24.9 ps
   * - hold at FF, functional
     - met
     - +14.3 ps (clk_fab), +15.5 ps (clk_core)
   * - hold at FF, shift
     - -1.9 ps on the core chains
     - +0.5 ps on the core chains, +10.0 ps on clk_scan
   * - clk_fab insertion and skew at SS
     - 629.0 ps (limit 595), 67.0 ps
     - 638.1 ps (limit 595), 77.5 ps
   * - clk_fab insertion and skew at FF
     -
     - 378.3 ps, 45.5 ps
   * - clk_core insertion and skew at SS
     - 322.0 ps, 50.4 ps
     - 315.1 ps, 52.3 ps

Flat timing now meets in both modes at both corners. The clk_fab insertion misses its limit by 43.1 ps; the latest sinks are the partitions' own fab registers behind the trunk's partition branches. The trunk was not rebuilt for it in this session, so this target has not had three attempts.

Own checks
----------

``make check-targets scan-shift-port scan-shift-top reset-x`` on the same layouts (run ``own_9fb8261``) passed: SLVT 3.2% of the partition's cells and 11.4% of the top's, outline 945.054 x 156.330 um at 6.05:1, the partition's 2 chains of 2,513 and 2,545 bits in 2,609 cycles, the top's 18 chains of 2,513 to 3,381 bits in 3,445 cycles, and the four-state reset check with 220 samples. ``make check-flat`` then ended with ``FLAT CHECK FAIL: 0 faults, 1 misses`` (``MISS ss clk_fab_insertion block: 638.1 over 595``) and the idle power ratio 8.21% at TT (10.276 mW idle of 125.177 mW sustained, SRAMs excluded, an estimate from RTL activity).

Routing check
-------------

The routing check's strip reports of run ``top_eco_partial`` held markers (50 and 28 in the first two strips), and the check still passed in the end (How the runs ended). The stock router's ``check_drc`` over one 217 um strip of the top's DEF reads 159 markers after detailed routing (stage 8_route, before any ECO), 160 after the first ECO round and 159 on the final layout: 95 end-of-line keep-out, 19 metal spacing, 17 corner spacing, 15 end-of-line spacing, 13 minimum width. The flow's router, and its own check on the same DEF, report none, and the DRC deck passes. Which of the two reads the LEF's rules right was not traced; since sign-off's routing check passes, it is no open item.

How the runs ended
------------------

The top's whole run in the clean ``make signoff`` was killed by the kernel's out-of-memory killer 8,090 s after it started (about 12:41), while two sign-off runs, CI, ``make check-flat`` and three full reads of the top's DEF by the stock router for the routing trace above ran side by side; so it has no verdict, wrote no top figures to ``runs/signoff.csv``, and ``make signoff`` ended with signoff-top FAIL, check-flat FAIL (the insertion), and trunk-report, idle-power, check-targets, both scan shifts and reset-x passing.

Run ``top_eco_partial`` ended with SIGNOFF FAIL: routing 6 of 7 items passed, the one failed item being "nothing fails under the pending row hxu_top:routing: remove the row", so the routing check passes on this layout and the row was removed; slack failed on the stale row as above; the constraint audits and the clocks check stopped on time-outs of their functional SS session ("openroad had not finished after 60 minutes") under that load, so they were not judged; levels failed because the partition's run in that build folder was of another GDS file (a copy), and goals on a figure of the bench, which that run left out.

CI passed at 451953c (``CI EXIT 0``, run ``ci_trial_17``), on a clean clone with an empty HOME at THREADS=4.

The table that ``make signoff`` printed at its end (``build/signoff/checks.txt``, seconds from each step's start)::

    check            verdict  seconds
    signoff-port     pass     3162
    gds-top          ok       3162
    signoff-top      FAIL     8090
    check-flat       FAIL     572
    trunk-report     pass     0
    idle-power       pass     20
    check-targets    pass     11
    scan-shift-port  pass     4
    scan-shift-top   pass     13
    reset-x          pass     0
