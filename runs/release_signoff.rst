Release run: make signoff from a clean checkout
===============================================

``make THREADS=8 signoff`` ran in a fresh clone of commit 20a546e with an empty build folder. It built the partition from synthesis to GDS with its views in 4 minutes and the top on those views to GDS in about 72 minutes, while the partition's whole sign-off run went alongside (64 minutes). The top's first sign-off run then failed on the machine, whose disk filled with other build folders (DRC, gate-level simulation and the netlist checks stopped on write errors), so the run was stopped and the rest was made by hand with the same targets, in the same build folder:

- A second start of ``make signoff-top`` stopped on the netlist checks with two faults of the flow, both names in the routed top's netlist: the ``clk_fab`` root buffer drove a net of its own name, and the port strip left the partition side of each of the 2,232 core outputs under the port's name, which a netlist joins to the port across the strip buffer (2,232 combinational loops, outputs that differ from the RTL, a gate-level bench that does not build). The finish stage now renames such nets (commits b5b89f5 and 03ce88b), and only the finish stage and the GDS were made again, so the layout is otherwise the one that ``make signoff`` built.
- ``make THREADS=12 signoff-top SIGNOFF_FLAGS=--record`` then ran on that layout, and the project's own checks (check-flat, trunk-report, idle-power, check-targets, scan-shift-port, scan-shift-top, reset-x) ran beside it at 3 threads.

Partition
---------

SIGNOFF FAIL in 64 minutes: 26 checks pass and slack fails. The port strip leaves the partition 436 ps of input and 492 ps of output delay of clk_core (Muskoka-HXU specification, Port budgets), and the partition, which met 400 ps with 20 ps to spare, misses both.

::

    FAIL  slack        34 of 36 items passed, 96 s
            fail output_setup/func/SS: -0.067467 ns (at least 0), u_core_reset_sync.second_stage$_DFF_PN0_/QN to credit[3]; 279 of 834 endpoints miss, by 5.714 ns in all
            fail setup/func/SS: -0.035638 ns (at least 0), out_ready to u_egress.read_data[49]$_DFFE_PP_/D; 37 of 10120 endpoints miss, by 0.3406 ns in all
    SIGNOFF FAIL hxu_port (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Hold meets (+12.9 ps at FF), IR drop is 0.37% at 10.0 mW, mutants 100%, lines and branches 100%, DRC and routing clean. The core outputs are gated by the synchronized core reset, whose register sits behind the padded ungated branch at 272 ps, and the output registers sit on the port branch at 277 ps, so 110 ps are left for clock to output, the gate and the port driver. Two attempts on the gating did not close it (run record Core output setup of hxu_port at SS).

Top
---

The top's whole run was stopped at 114 minutes, before it reported IR drop, routing, clocks, the constraint audits and its record, because the session had to close. It has no verdict and wrote no figures to runs/signoff.csv. What it reported:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, mutants, power, placement, crossings, parasitics, corners
     - pass
     - the netlist checks pass once the finish stage renames the two kinds of net; mutants at the bars, with two survivors (a regional gate held open, ``u_east_skid.spare_packet_q`` stuck at 0)
   * - electrical
     - pass, 13 of 13
     - the port rule passes with the port strip and the clk_fab root buffer, and no pin is over its slew limit
   * - slack
     - fail, 39 of 42
     - setup at SS -35.7 ps on 518 endpoints (``west_out_ready`` into the west output buffer), output setup -50.6 ps on 124 ports (``scan_out[6]``, the core outputs through the strip), the partitions' clk_core minimum period -9.5 ps; every hold item passes
   * - lvs
     - fail, 6 of 7
     - 57 shorts, all in the channels under banks 0 and 7
   * - drc
     - fail, 3 of 7
     - 24 spacing markers (M2.S.6, M4.S.2, V4 and V6) in the same channels
   * - ir, routing, clocks, constrained, exceptions, sdc, grid, macros, levels, goals, record
     - not reported
     - the run was stopped

Report lines::

    PASS  electrical   13 of 13 items passed, 3487 s
    FAIL  slack        39 of 42 items passed, 3488 s
            fail output_setup/func/SS: -0.050556 ns (at least 0), u_port3/scan_out[0] to scan_out[6]; 124 of 2801 endpoints miss, by 2.222 ns in all
            fail min_period/func/SS: -0.009493 ns (at least 0), u_port0/clk_core; 8 of 8 endpoints miss, by 0.07594 ns in all
            fail setup/func/SS: -0.035666 ns (at least 0), west_out_ready to u_west_skid.main_data_q[119]$_DFFE_PP_/D; 518 of 13424 endpoints miss, by 5.47 ns in all
    FAIL  lvs          6 of 7 items passed, 1571 s
            fail shorts: 57 shorts: net11044 to net11045 to net11745 to net29671, net2477 to net29651, ... and 52 more
    FAIL  drc          3 of 7 items passed, 2153 s
            fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (57.23, 68.03) in hxu_top, ... and 17 more

The first detailed routing of the top had no violation once each link region reached the trunk spine. The ECO stage's setup repair then rerouted 10,788 nets, and its router left 169 violations at the first and last link columns, which the shift rounds did not clear. The OpenROAD reading of the final layout (``make timing-top``) gives -35.7 ps on clk_fab and -50.6 ps on clk_core3 at SS, the same figures as the run.

Flat timing and the project's checks
------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - check-flat
     - fail
     - setup at SS: -50.1 ps on clk_core3 (``scan_out[6]``), about -35 ps on every partition's core outputs through the strip, -37.8 ps on clk_fab, -50.3 ps on a reset path bound; hold meets in both modes; clk_fab insertion 658.4 ps at SS (limit 595) and 392.1 ps at FF, skew 77.6 and 47.2 ps; clk_core insertion 333.4 ps and skew 31.2 ps at SS
   * - trunk-report
     - pass
     - the arrival at every regional gate and partition clock pin at SS and FF (build/flat/trunk.txt)
   * - idle-power
     - pass
     - 7.96% at TT (9.96 of 125.18 mW, SRAMs excluded), estimate from RTL activity
   * - check-targets
     - pass
     - SLVT 2.8% of the partition's cells and 12.5% of the top's; outline 945.054 x 156.330 um, 6.05:1
   * - scan-shift-port, scan-shift-top
     - pass
     - 18 chains of 2,513 to 3,381 bits shift at the top
   * - reset-x
     - pass
     - no control output unknown after reset (220 samples)

clk_fab insertion grew from 566.5 ps (run top_shift_eco) to 658.4 ps. The port strip's root buffer adds 24 ps ahead of the fab clock mux, and the leaf trees built to a 65 ps slew aim in their sinks' regions are deeper; the trunk was not rebalanced for either, which is the next work on the clock.

Not run or not checked: ``signoff run --release`` (neither level passes), the testbench in the simulator (``make bench-sim``), and the shift-mode comparison of the timer correlation.
