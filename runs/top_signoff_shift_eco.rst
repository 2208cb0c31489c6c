Top sign-off run on the layout of 0a2efc2
=========================================

``signoff run signoff/hxu_top.toml --out build/signoff/hxu_top -j 14`` ran on the top that the flow builds at commit 0a2efc2 (run ``top_route_shift_eco``), with the partition of ``port_signoff_rerun`` as its hardened macro, and ended after 98 minutes with a verdict: SIGNOFF FAIL, 26 checks passed, clocks and record failed, slack and electrical open, frozen, antenna, rebuilt and faults not applicable. It read the pending list of commit 29b08e6, so its "open" notes quote the rows of the earlier run; the rows now in ``signoff/pending`` describe this run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, design, structure, equiv, rtl, bench, coverage, gatesim, placement, mutants, crossings, lvs, grid, drc, macros, parasitics, corners, power, ir, constrained, exceptions, sdc, routing, levels, goals
     - pass
     - coverage 100% of lines and branches; mutants 27 of 30 (90%) and 20 of 20 control mutants, with the three survivors of ``top_signoff_final``; crossings 8 of 8; DRC no violation (186,898 markers of the stock rules that it does not judge); IR drop 0.86% (6.0 mV); 206.1 mW; levels finds the partition's run PASS
   * - slack
     - open, 41 of 42 items
     - setup at SS in functional mode misses on 27 of 11,236 endpoints by up to 16.6 ps (TNS -70.9 ps), all on link inputs (``east_out_ready`` into partition 7, link data into the link registers); every hold item passes, the worst +6.4 ps in shift mode at FF; setup at TT +109.6 ps and at FF +174.3 ps
   * - electrical
     - open, 6 of 13 items
     - slew: 5 pins over 320 ps at SS (worst 417 ps on a scan-enable branch, then partition 3's ``to_east_data[224]`` and ``[231]`` into the middle fence), 1 at TT and FF; the port rule counts 4,433 ports as bare, 4,432 of them on partition pins (see below) and ``clk_fab``
   * - clocks
     - fail, 8 of 10 items
     - clock pin slew at TT 63.9 ps against 60 ps, on 31 of 4,578 pins (worst ``u_bank0/write_slot_q[2][9]``, 23 um from its leaf buffer across bank 0's fence), in both modes
   * - record
     - error
     - ``runs/signoff.csv`` has no figures of the top; the top was run without ``--record``

Report lines::

    OPEN  slack        41 of 42 items passed, 2159 s
            fail setup/func/SS: -0.016612 ns (at least 0), east_out_ready to u_port7/to_east_ready; 27 of 11236 endpoints miss, by 0.07092 ns in all
    OPEN  electrical   6 of 13 items passed, 2159 s
            fail slew/func/SS: 5 pins over; worst u_tracker.cluster_idle_q$_SDFF_PP0_/SE 0.4173 ns (at most 0.32), limit_buffer76022/A 0.3582 ns (at most 0.32)
            fail port_buffers: 4433 ports meet logic with no buffer or pad between: clk_fab, core0_credit[0], core0_credit[1], core0_credit[2], core0_credit[3] and 4428 more
    FAIL  clocks       8 of 10 items passed, 5403 s
            fail slew/func/TT: 63.928 ps (at most 60), u_bank0/write_slot_q[2][9]$_SDFFE_PP0P_/CLK; 31 of 4578 pins over
    PASS  ir           2 of 2 items passed, 4094 s
    PASS  drc          3 of 3 items passed, 1342 s
    figures: ... power_mw=206.13 period_ns=1 setup_slack_ns=-0.016612 hold_slack_ns=0.00635 timed_endpoints=32656 exceptions=19 excepted_endpoints=5070 max_delays_ns=11.909
    SIGNOFF FAIL hxu_top (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

The port rule
-------------

The electrical check asks for a buffer or pad at each port that switches. At the top it counts a port that meets only a pin of the hardened partition as bare, because it times the partition by its views and does not look inside; the partition keeps a buffer at every port, and its own run (``port_signoff_rerun``) passes the same rule. That item is therefore listed as a limit of the sign-off command (a ``tool:`` row in ``signoff/pending``), and ``scripts/check_port_buffers.py`` (``make check-port-buffers``) stands in for it: it follows each such port into the partition's routed DEF and passed all 4,440 connections on this layout; its tests show it failing on an input into logic, an output driven by logic, a missing section and a missing partition. The one port of the 4,433 that meets the top's own logic is ``clk_fab``, into the fab clock mux: a real miss, which a buffer there removed at the cost of 20 ps of setup at sign-off (run ``top_eco_clock_port``), so it was taken out again.

Compared with ``top_signoff_final``
-----------------------------------

Shift-mode hold went from -21.3 ps on 39 endpoints at FF (and misses at SS and TT) to +6.4 ps at every corner; the slew misses from 167 pins to 5; the setup miss at SS from 7.8 ps on 2 endpoints (``scan_in[8]``) to 16.6 ps on 27 link-input endpoints, with ``scan_in[8]`` now meeting. IR drop, clocks, routing, LVS and the constraint checks, which had not reported before, now have results; all pass but clocks. The run took 98 minutes at 14 jobs, DRC 22 of them.

Check of the pending rows
-------------------------

``signoff run signoff/hxu_top.toml --only slack,electrical,clocks,record --out build/signoff/top_pending_check -j 8`` on the same layout, after ``signoff/pending`` was rewritten, gave slack OPEN (41 of 42) and electrical OPEN (6 of 13), each failing item now under its new row, with the same figures as the whole run. The run was stopped after 50 minutes, while the constraint audits ahead of the clock check were still running, so the clocks and record rows were not seen applied; their keys follow the same NAME:CHECK:ITEM form.
