Whole sign-off run at commit 0950a58
====================================

``make THREADS=8 signoff`` ran in a fresh clone of commit 0950a58 with an empty build folder. It holds the port strip with ``BUFx6f`` outputs, the partition's per-direction core budgets (410 ps in, 471 ps out) and the partition's core-port changes of run record Core ports of hxu_port under per-direction budgets. The partition went from synthesis to GDS with its views in 2 minutes, and the top on those views to GDS in 83 minutes, beside the partition's whole sign-off run (about 51 minutes). The project's own checks (check-flat, trunk-report, check-targets, idle-power, scan-shift-port, reset-x, scan-shift-top) were made in the same build folder at 4 threads while the top's sign-off run went on, so ``make signoff`` found them up to date. A continuous-integration run of the same commit passed beside it (run ``ci_trial_12``).

Partition
---------

SIGNOFF OPEN: 25 checks pass, and slack and clocks fail, each under its pending row. Hold meets by 2.0 ps (was 12.9 ps), IR drop and DRC pass, mutants, lines and branches stay at 100%.

::

    OPEN  slack        34 of 36 items passed, 144 s
            fail setup/func/SS: -0.00241 ns (at least 0), in_tag[4] to beat_tag[4]$_DFFE_PP_/D; 3 of 10120 endpoints miss, by 0.003182 ns in all
            fail output_setup/func/SS: -0.021027 ns (at least 0), u_core_reset_sync.second_stage$_DFF_PN0_/QN to in_error; 9 of 834 endpoints miss, by 0.1391 ns in all
    OPEN  clocks       15 of 16 items passed, 810 s
            fail port_skew/func/SS/clk_core: 0.049626 ns (at most 0.04545), u_core_reset_sync.second_stage$_DFF_PN0_/CLK at 0.2313, mean 0.2809; 7 of 565 port registers over
    SIGNOFF OPEN hxu_port (not signed off): 25 passed; open: slack, clocks; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - partition at SS
     - release run (20a546e)
     - this run
   * - core output setup
     - -67.5 ps, 279 of 834 ends
     - -21.0 ps, 9 of 834 ends
   * - setup on the other ends
     - -35.6 ps, 37 ends
     - -2.4 ps, 3 ends
   * - earliest port register before the mean arrival
     - within 45.5 ps
     - 49.6 ps, 7 of 565 registers over
   * - hold, worst
     - +12.9 ps
     - +2.0 ps

The partition's clocks item reads 49.6 ps where the flow's trial read 46.8 ps on the same configuration, since the reading is of the final layout of this build.

Flat timing and the targets
---------------------------

``make check-flat`` fails with 19 misses:

.. list-table::
   :header-rows: 1

   * - item
     - release run
     - this run
   * - clk_fab setup at SS
     - -37.8 ps
     - -14.1 ps (TNS -792.8 ps)
   * - core ports at SS, per partition
     - about -35 ps, -50.1 ps on ``scan_out[6]``
     - -1.7 to -1.9 ps on partitions 0 to 5, -7.7 ps on 6, -24.5 ps on 7
   * - bounded paths at SS
     - -50.3 ps
     - -40.7 ps, ``rst_fab_n`` to ``west_reset_n`` through 24 buffers
   * - shift hold at FF
     - meets
     - -4.7 ps on the core chain of every partition (``clk_scan_core{i}_mux``)
   * - clk_fab insertion at SS
     - 658.4 ps
     - 641.8 ps against 595 ps
   * - clk_fab skew at SS
     - 77.6 ps
     - 69.3 ps
   * - clk_core insertion and skew at SS
     - 333.4 ps, 31.2 ps
     - 345.8 ps, 60.9 ps (limits 350 and 80 ps)
   * - idle power ratio
     - 7.96%
     - 8.04%

The clk_core figures grew with the ungated branch moved early, which widens the spread between it and the internal tree. The new shift-hold miss at the core chains comes from the same change: the core outputs' shift hold was repaired in the partition alone, and flat timing reads it lower. check-targets passes (SLVT 2.9% in the partition and 11.9% at the top, outline 945.054 x 156.330 um at 6.05:1). scan-shift-port passes (2 chains of 2,513 and 2,545 bits), scan-shift-top passes (18 chains of 2,513 to 3,381 bits in 3,445 cycles), and reset-x passes (220 samples).

Top
---

The flow's reading of the top's stages at SS shows where the misses come from:

.. list-table::
   :header-rows: 1

   * - stage
     - clk_fab WNS / TNS
     - core ports, worst
   * - routed (``8_route``)
     - -30.3 / -362.2 ps
     - -4.2 ps (clk_core6)
   * - functional ECO (``9_eco``)
     - -14.5 / -674.9 ps
     - -12.7 ps (clk_core7)
   * - final, after the two shift-hold ECO rounds
     - -28.9 / -4,531.0 ps
     - -14.5 ps (clk_core7)

The ECO stage removed 277 hold buffers from setup misses, and its hold repair then found 4 endpoints under the 15 ps margin (worst +14.7 ps) and put 1,015 buffers in to lift them to +16.0 ps. The router left 6 shorts after the ECO stage and 17 after the shift rounds, all in the channel under bank 0 (x about 57 um, y about 60 um). The shift rounds also took the functional TNS from -675 to -4,531 ps on clk_fab, which was not yet traced.

Top sign-off run
~~~~~~~~~~~~~~~~

The top's whole run (``signoff run signoff/hxu_top.toml -j 8 --record``) reported, in the order of its checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, design, structure, equiv, bench, coverage, rtl, crossings, gatesim, mutants, grid, power, macros, placement, parasitics, corners
     - pass
     -
   * - drc
     - pass on its rules; fails only on the stale pending row
     - the 24 spacing markers of the release run are gone
   * - lvs
     - open, 6 of 7
     - 11 shorts in the channel under bank 0 (57 in the release run)
   * - electrical
     - fail, 7 of 13
     - ``scan_mode`` reaches 11 partition pins with edges of up to 2.3 ns at SS against 320 ps; it is held by case analysis in both modes, so no repair sees it, and it has no buffer tree as ``scan_en`` has. It passed in the release run, and why it fails now was not traced.
   * - slack
     - fail, 40 of 43
     - setup at SS -33.8 ps on 794 endpoints (``west_out_ready`` to ``u_west_skid.main_tag_q[2]``), output setup -20.3 ps on ``scan_out[14]`` and one more; the clk_core minimum period now meets, so its pending row was stale

Report lines::

    FAIL  electrical   7 of 13 items passed, 5712 s
            fail slew/func/SS: 11 pins over; worst u_port0/scan_mode 2.308 ns (at most 0.3199), u_port1/scan_mode 2.233 ns (at most 0.3199)
    FAIL  slack        40 of 43 items passed, 5714 s
            fail pending/min_period/func/SS: nothing fails under the pending row hxu_top:slack:min_period/func/SS: remove the row
            fail setup/func/SS: -0.033798 ns (at least 0), west_out_ready to u_west_skid.main_tag_q[2]$_DFFE_PP_/D; 794 of 13424 endpoints miss, by 10.49 ns in all
            fail output_setup/func/SS: -0.02029 ns (at least 0), u_port7/scan_out[0] to scan_out[14]; 2 of 2801 endpoints miss, by 0.02537 ns in all
    OPEN  lvs          6 of 7 items passed, 2614 s
            fail shorts: 11 shorts: _02142_ to net2689, _02603_ to net19167 to net29893, _14637_ to _14737_ to net34841, _01243_ to net8183, net10927 to net19388 to net29724 and 6 more
    FAIL  drc          3 of 4 items passed, 5511 s
            fail pending/rule/*: nothing fails under the pending row hxu_top:drc:rule/*: remove the row

The pending rows were brought up to these figures after the run: the two stale rows are removed and the ``scan_mode`` slew has a row of its own.

The run had not ended when the session closed, after 2 hours 30 minutes: its single-threaded constraint audit of the shift mode at SS had been running for an hour, and routing, ir, clocks, sdc, constrained, exceptions, levels, goals and record had not reported. The routing check's tile reports already held 141 markers (68 end-of-line keep-out, 22 minimum width, 15 spacing, 12 shorts and others), most of them between 50 and 100 um from the south edge. So the top has no verdict from this run, ``make signoff`` did not reach its table, and runs/signoff.csv holds no top figures from it.
