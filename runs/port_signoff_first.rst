First sign-off of the routed hxu_port
=====================================

``signoff run signoff/hxu_port.toml --out build/signoff/hxu_port -j 8`` ran on the first routed layout (final DEF and GDS of the flow before port buffering). It took 12.5 minutes.

.. code-block:: text

   ERROR bench        the bench does not build: %Error-MODMISSING: rtl/hxu_sram_256x128.sv:10:3: Cannot find file
                      containing module: 'fakeram_256x128' (a macro needs its [[macro]] entry ...)
   FAIL  electrical   fail port_buffers: 119 ports meet logic with no buffer or pad between: cfg_layers[0], ...
   FAIL  slack        fail hold/shift/SS: -0.12113 ns (at least 0), from_bank_data[12] to u_egress.entries[0][12]$_DFFE_PP_/D;
                      2470 of 10068 endpoints miss
   FAIL  crossings    fail unlisted/func: 5751 crossings with no [[crossing]] entry
   FAIL  sdc          fail input_delay/shift: ... [-0.17, 1.83] ns against the mean clock arrival at SS (min at most 0,
                      max at least 2); in_data[0], ... [-0.3207, 1.679] ns against the mean clock arrival at SS
   ERROR record       runs/signoff.csv has no row for hxu_port
   SIGNOFF FAIL hxu_port (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, crossings, power, ir,
                      slack, electrical, sdc, record

Placement, grid, structure, equivalence with the synthesized netlist and with the RTL, routing, LVS, DRC, clocks, corners, parasitics, constraints and exceptions passed. Setup slack was 29.8 ps.

Diagnosis
---------

The bench, coverage, mutants, gatesim, power and IR checks failed only because the bench (the top's, with the partition as ``dut.u_port0``) needs the kit's SRAM, which the partition's configuration does not name. The crossings are unlisted in the configuration. Both belong to the configuration, and the entries were tried in a copy under ``build/`` (run ``port_signoff_scratch``).

The shift-mode limits count the 2 ns port budgets from the mean clock arrival, while the shift constraints counted them from the clock pins. Against the mean, the budgets read as [-0.17, 1.83] ns on the fab ports and [-0.32, 1.68] ns on the core ports. The same pin reference made every fab input a hold path from 0 ps at the pin into registers clocked about 170 ps later, so 2,470 endpoints (the egress FIFO words behind ``from_bank_data`` above all) missed hold in shift mode.

The electrical check wants every switching port to meet a buffer or an inverter alone. The flow had no port buffers, and repair had left 119 ports wired straight into logic or registers.

Fix
---

- The shift constraints take every port budget from ``at_mean_arrival`` of its scan clock, as the functional fab budgets do.
- The clock tree stage buffers each port whose net meets logic, with ``set_opt_config -keep_port_buffers 1`` so that repair keeps them, and checks the ports again after each repair.

Rerun
-----

``--only slack,electrical,sdc --out build/signoff/port_only_timing`` on the rebuilt layout:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_core
   PASS  slack        36 of 36 items passed
   PASS  sdc          22 of 22 items passed
   figures: period_ns=1 setup_slack_ns=0.030193 hold_slack_ns=0.013393

The flow leaves clock inputs to their trees, and ``clk_core`` met the clock mux directly. A BUFx4f now stands at the pin ahead of the mux, which adds about 22 ps to the core clock at SS.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - rerun
   * - slack
     - 33 of 36, hold in shift -121 ps
     - 36 of 36, hold 13.4 ps
   * - electrical
     - 12 of 13, 119 ports
     - 12 of 13, ``clk_core``
   * - sdc
     - 20 of 22
     - 22 of 22
