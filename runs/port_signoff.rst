Partition sign-off
==================

The whole sign-off run of ``hxu_port`` was made with ``--record`` on the committed configuration, which names the SRAM model that the bench instantiates and every clock-domain crossing with its scheme and reason (run record Sign-off of hxu_port with the configuration entries). It ran at 8 jobs while other runs shared the machine, and took 56 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  crossings    12 of 12 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3552.4 wire_length_um=1.4186e+05 power_mw=9.9731 period_ns=1
            setup_slack_ns=0.022844 hold_slack_ns=0.015172 ...
   SIGNOFF PASS hxu_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are recorded in ``runs/signoff.csv``, which later runs compare against. The DEF that was signed off hashes to the same value as the one that the Makefile rebuilds from the committed scripts.

Not checked by this run: flat timing with the top, the partition's clk_fab insertion as part of the whole block's budget, and the scan shift (the project's own check passes on the same netlist, run record Scan shift).
