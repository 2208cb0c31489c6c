Faster core clock, top ECO and sign-off runs at e9c53f2 and 1573c5d
=====================================================================

This record follows run ``signoff_0950a58``. It covers the partition's faster core clock (run record Core ports of hxu_port under per-direction budgets, section Faster core clock), two builds of the top on that partition, the whole sign-off runs that followed, and the own checks of the block. Every layout was built at 8 threads from synthesis; the partition's is byte-identical from commit 20611f3 to e9c53f2 (its DEF was compared), since the commits between change only the top.

Partition at 20611f3 to e9c53f2
-------------------------------

``make THREADS=4 signoff-port SIGNOFF_FLAGS=--record`` gave SIGNOFF FAIL with 26 checks passing and electrical failing:

::

    FAIL  electrical   11 of 13 items passed, 1690 s
            fail slew/func/SS: 10 pins over; worst u_core_root_gate/rebuffer157/A 0.3344 ns (at most 0.32), u_core_root_gate/rebuffer3766/A 0.334 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1691 s
    PASS  clocks       16 of 16 items passed, 2554 s
    figures: ... setup_slack_ns=0.012461 hold_slack_ns=0.003793 ... power_mw=10.135
    SIGNOFF FAIL hxu_port (not signed off): 26 passed; failed: electrical

The slack, clocks and port-register window items that were pending since run ``signoff_0950a58`` pass. The new miss is one net of ``scan_en``'s tree inside the partition, an ``INVx4`` driving 33 loads. ``scan_en`` is held by case analysis, so no timing repair after placement sees its nets; the estimate on global routes read that net at 144 to 184 ps, and the routed layout at 334 ps. Commit 1573c5d sizes such drivers at global route (an ``INVx8`` read 228 ps on the same wires).

Top builds
----------

Both builds ran the top from synthesis to GDS on that partition's views, in about 20 minutes each. The figures are the flow's own readings at SS (clk_fab WNS / TNS), except where sign-off's extraction is named.

.. list-table::
   :header-rows: 1

   * - stage
     - f4e53c7: scan_mode tree, pin delay cells in the shift ECO, ECO hold margin 10 ps, AO22 fab clock mux
     - e9c53f2: and the hold-cell removal with a 20 ps setup guard that takes the link inputs' port delay cells, and the crossing bounds of the layout stages
   * - routed (``8_route``)
     - -58.6 / -1,412 ps
     - -14.7 / -98 ps
   * - functional ECO (``9_eco``)
     - -32.1 / -835 ps; 179 hold cells removed
     - -9.4 / -590 ps; 285 hold cells removed
   * - final
     - -35.7 / -4,791 ps
     - -1.2 / -6.3 ps; clk_core of every partition met (+5.7 to +26.6 ps), path delay +162.5 ps
   * - router markers after each ECO stage
     - 0
     - 0

At f4e53c7 the functional ECO layout read on sign-off's extraction (OpenSTA on the extracted SPEF, which read the partition's figures as sign-off did) had 246 endpoints under 0 ps, worst -28.1 ps, TNS -2,001 ps: 155 from ``west_in_data``, 69 from ``west_out_ready``, and five ``scan_out`` ports in functional mode (-1.8 to -23.1 ps). The shift ECO rounds left that reading as it was (241 endpoints, -27.7 ps), so the resizing of the old shift ECO had been the cause of the degradation seen in run ``signoff_0950a58``; the flow's final reading of -4,791 ps TNS at f4e53c7 is its own extraction's.

``west_in_data[0]`` at f4e53c7 read -10.3 ps of setup at SS behind two port delay cells (``HB4xp67``, 218 ps at SS) and two hold cells (111 ps), with +68.3 ps of hold at FF. The delay cells cost about three times at SS what they give at FF. The ECO's removal had not taken them: the port delay cells did not match its name pattern, and the hold cells lay on paths that its own reading did not count as misses. At e9c53f2 the removal counts paths under 20 ps of setup slack as misses and takes the port delay cells too.

Flat timing and the targets at e9c53f2
--------------------------------------

``make check-flat trunk-report check-targets`` on the e9c53f2 layout:

.. list-table::
   :header-rows: 1

   * - item
     - run signoff_0950a58
     - e9c53f2
   * - clk_fab setup at SS
     - -14.1 ps (TNS -793)
     - -20.0 ps (TNS -1,250): ``east_out_ready`` into ``u_east_skid`` and ``west_in_data[78]`` into ``u_west_capture``
   * - core ports at SS
     - -1.7 to -24.5 ps
     - met
   * - bounded paths at SS
     - -40.7 ps
     - met
   * - shift hold at FF, core chains
     - -4.7 ps
     - -1.9 to -2.0 ps on every partition
   * - clk_fab insertion and skew at SS
     - 641.8 ps, 69.3 ps
     - 629.0 ps (limit 595), 67.0 ps
   * - clk_core insertion and skew at SS
     - 345.8 ps, 60.9 ps
     - 321.7 to 322.0 ps, 50.4 ps
   * - idle power ratio
     - 8.04%
     - 8.03% (10.169 mW of 126.632 mW, TT, SRAMs excluded, estimate)

The shift-hold misses come from the partition's 5 ps margin at its core outputs, which flat timing reads up to 7 ps worse. With the partition of 1573c5d (margin 13 ps) under the same top, flat shift-mode timing at FF read +0.5 to +0.8 ps on the core chains. The flat clk_fab misses are the link paths that the top's sign-off run reads too (below).

``make scan-shift-top scan-shift-port reset-x`` on the e9c53f2 layouts passed: 18 chains of 2,513 to 3,381 bits in 3,445 cycles at the top, 2 chains of 2,513 and 2,545 bits in the partition alone, and the four-state reset check with 220 samples. ``scripts/check_targets.py`` passed: SLVT 3.4% of the partition's cells and 13.7% of the top's, outline 945.054 x 156.330 um at 6.05:1.

Partition at 1573c5d
--------------------

Commit 1573c5d sizes the drivers of the case-held trees at global route and raises the core outputs' shift-mode hold margin to 13 ps. Three earlier tries at the held net did not serve: a repair of slew and load on the case-held ports at global route changed nothing, nor did the routed repair's own design step with them, since neither read those nets over a limit; sizing every driver of 16 loads or more in the held trees (223 cells) took the upper nets of ``scan_en`` to 425 ps, because the larger cells load them more. The commit sizes only drivers whose loads read over 120 ps on the estimate (one cell in this build). Sign-off's electrical and slack checks of its partition passed before the whole run (``--only electrical,slack,clocks``; the clocks check was stopped before it ended). The whole run ``signoff run signoff/hxu_port.toml -j 4 --record``, in a build folder of its own, reported:

::

    PASS  electrical   13 of 13 items passed, 412 s
    PASS  slack        36 of 36 items passed, 413 s
    PASS  clocks       16 of 16 items passed, 1389 s
    PASS  drc          3 of 3 items passed, 4019 s
    PASS  gatesim      24 of 24 items passed, 5814 s
    figures: ... cell_area_um2=3566.8 ... power_mw=10.03 period_ns=1 setup_slack_ns=0.017604 hold_slack_ns=0.005441 ...
    SIGNOFF PASS hxu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The partition is signed off at commit 1573c5d: every check passes, setup +17.6 ps and hold +5.4 ps. Its figures are in runs/signoff.csv. The top of e9c53f2 was built on the partition before this commit, whose views differ from these by the sized drivers of the held nets alone; no top was signed off on this partition.

Top sign-off run at e9c53f2
---------------------------

``signoff run signoff/hxu_top.toml -j 8 --record`` on the e9c53f2 layout, in the build folder of that layout, with the partition's whole run of the same partition layout copied beside it. Checks in the order of their reports:

::

    PASS  lock, size, design, structure, equiv, rtl, bench, coverage, crossings, gatesim, placement, mutants
            (mutants: survivor 14, u_port0.u_core_root_gate.test_enable inverted at pin SE of u_gate_port1.u_cell;
             survivor 96, u_east_skid.spare_packet_q stuck at 0)
    FAIL  lvs          7 of 8 items passed, 3370 s
            fail pending/shorts: nothing fails under the pending row hxu_top:lvs:shorts: remove the row
    PASS  grid         7 of 7 items passed, 4063 s
    PASS  power        11 of 11 items passed, 5773 s
    PASS  drc          3 of 3 items passed, 5868 s
    PASS  parasitics   3 of 3 items passed, 6341 s
    FAIL  electrical   13 of 14 items passed, 6342 s
            fail pending/slew/*: nothing fails under the pending row hxu_top:electrical:slew/*: remove the row
    FAIL  slack        41 of 43 items passed, 6344 s
            fail pending/output_setup/func/SS: nothing fails under the pending row hxu_top:slack:output_setup/func/SS: remove the row
            fail setup/func/SS: -0.016577 ns (at least 0), east_out_ready to u_east_skid.main_tag_q[13]$_DFFE_PP_/D; 196 of 13424 endpoints miss, by 1.29 ns in all
    PASS  corners      11 of 11 items passed, 6345 s
    PASS  macros       11 of 11 items passed, 6460 s

LVS is clean (11 shorts in run ``signoff_0950a58``), DRC is clean, the ``scan_mode`` slew and the ``scan_out`` output setup pass, and their three pending rows were stale; they were removed after the run. The run was stopped at 3 hours 10 minutes, before its end, to close the session: the routing check had not reported (its tile reports held router markers, many of them on one line at y = 65.97 um along a tile edge, which was not traced), and IR drop, clocks, the constraint audits (the single-threaded shift-mode audit at SS was still running), levels, goals and record had not reported. The levels check would fail on the partition under this top, whose whole run failed electrical; the partition of 1573c5d passes. So the top has no verdict from this run, and runs/signoff.csv holds no top figures from it.

The top's slack item read on OpenSTA with the extracted SPEF gave the same figures (196 endpoints, -16.6 ps, TNS -1,289.5 ps), so that reading stands in for sign-off's on the next layout below.

ECO setup margin of 10 ps (ec558ff)
-----------------------------------

The e9c53f2 ECO stage read its own layout at -9.4 ps where sign-off read -16.6 ps. With the ECO's hold handling of e9c53f2 the routed ECO left no router marker, so its setup margin went from 0 to 10 ps. The rebuild, on the partition of 1573c5d, read at the functional ECO -2.1 ps (TNS -4.6) on its own extraction and 0 router markers after every stage; on the extracted SPEF as sign-off times it, the final layout had 5 endpoints under 0 ps at SS, worst -4.4 ps, TNS -13.2 ps: ``west_out_ready`` into ``u_west_skid.main_data_q[198]``, ``[212]``, ``[252]`` and ``spare_data_q[163]``, and ``scan_out[0]`` in functional mode (-3.9 ps). The finish stage's own reading of that layout was -19.2 ps (TNS -349); why its extraction reads this layout worse than the ECO stage's did was not traced. No sign-off run was made on this layout.

Rebuild after the review of the change (c016722)
------------------------------------------------

Commit c016722 gives the clock tree report one reader for the trunk and the layout stages' crossing bounds and takes those bounds from the clk_core period. Both levels were rebuilt from synthesis at 6 threads at c016722 in the build folder of the ec558ff layout: the partition's and the top's final DEFs came out byte-identical to those of ec558ff.
