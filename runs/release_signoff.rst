Release run: make signoff from a clean checkout
===============================================

``make THREADS=8 signoff`` ran in a fresh clone of commit 20a546e with an empty build folder. It built the partition from synthesis to GDS with its views in 4 minutes and the top on those views to GDS in 75 minutes, while the partition's whole sign-off run went alongside (64 minutes). The top's first sign-off run then failed on the machine, whose disk filled with other build folders (DRC, gate-level simulation and the netlist checks stopped on write errors), so the run was stopped and the rest was made by hand with the same targets, in the same build folder:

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

TOPSECTION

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
