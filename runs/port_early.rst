Early sign-off of the partition constraints
===========================================

``make early-port`` runs ``signoff run signoff/hxu_port.toml --early`` on ``build/hxu_port/5_place.def``, in both modes (``func`` and ``shift``) with ideal clocks and no parasitics. It judges the lock, the taps and the constraints, not slack.

First run
---------

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 13 exceptions match no path in any mode: set_false_path at sdc/hxu_port.shift.sdc:49, ...:51
   FAIL  constrained  15 of 19 items passed
         fail input_delay/func: 1 inputs have no set_input_delay: clk_scan
         fail input_delay/shift: 1 inputs have no set_input_delay: clk_core
         fail crossings/shift: clk_scan to clk_scan_fab: no bound on the paths to u_egress.u_read_sync.first_stage[0]$_DFF_P_/D, ...
         fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n, rst_fab_n

The shift SDC had cut the paths between ``clk_scan`` and ``clk_scan_fab`` with false paths through the D pins of the flops. Sign-off takes two clocks that the SDC does not time together as unrelated, and wants every such crossing bounded, not cut, so the false paths both left the crossing unbounded and were judged to match nothing. The shift SDC also gave the resets a 2 ns input delay with the hold check cut, which sign-off refuses for an asynchronous port.

Fixes:

- The paths between the two scan clocks are bounded with ``set_max_delay 10000 -ignore_clock_latency`` both ways, with ``set_false_path -hold``. The stated proof is kept: scan_en selects the scan input of every flop and the chains never mix the clocks, so no D pin captures in shift mode.
- In shift mode the resets are bounded with ``set_max_delay`` and their hold is cut, as in functional mode, and they have no input delay.
- The unused clock of each mode is held by case analysis: ``clk_scan`` in functional mode and ``clk_core`` in shift mode, where the core clock mux passes only the other clock.

Second run
----------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          14 of 22 items passed
         fail input_delay/func: ... no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns as written at SS) ...
         fail driver/func: ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
         fail load/func: ... no [[timing.port]] gives load_ff (the SDC has 4)
   SIGNOFF FAIL hxu_port (not signed off): 4 passed; failed: sdc

The partition's limits give no ``[[timing.port]]`` entry, so every port budget, driver and load of the SDC has nothing to be held to. A configuration under ``build/`` that included ``signoff/hxu_port.toml`` and added entries with the SDC's budgets (core ports 0.4 ns, read buses 0.55 ns, grants 0.6 ns, SRAM data 0.45 ns, top registers 0.3 ns, tracker outputs 0.5 ns, 2 ns in shift mode, ``BUFx2_ASAP7_75t_R`` and 4 fF) gave ``PASS sdc 22 of 22`` and ``SIGNOFF PARTIAL``. The entries belong in the partition's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - lock, placement
     - pass
     - pass
   * - exceptions
     - 2 of 3
     - 3 of 3
   * - constrained
     - 15 of 19
     - 19 of 19
   * - sdc
     - 14 of 22
     - 14 of 22, and 22 of 22 with port entries

Each run took about 3 minutes. Slack, clocks, parasitics and the other checks of a whole run were not run.
