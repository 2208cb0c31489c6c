Sign-off of hxu_port with the configuration entries
===================================================

The partition's sign-off configuration named neither the SRAM that the bench instantiates nor the clock-domain crossings. A copy under ``build/signoff/scratch/`` included ``signoff/hxu_port.toml`` and added these entries, which were then taken into the configuration itself:

- ``[[macro]] name = "fakeram_256x128"``, so that the bench builds with the kit's SRAM model.
- ``[[crossing]]`` entries: synchronisers for ``grant_gray``, ``cfg_load``, the four FIFO Gray pointers (``u_ingress.write_code``, ``u_ingress.freed_code``, ``u_egress.write_code``, ``u_egress.read_code``) and the flush handshake (``flush_request``, ``flush_ack``); qualified crossings for ``u_ingress.entries``, ``u_egress.entries`` and ``cfg_layers`` and ``cfg_row_length``; resets for ``rst_fab_n``, ``rst_core_n`` and ``u_fab_reset_sync.second_stage``; ``wake`` as other, because the tracker at the top synchronizes it.

The whole run on the layout before the scan clock's port buffer was enlarged took 36 minutes at 8 jobs.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    12 of 12 items passed
         note: listed with a reason, and not verified: other/wake
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for hxu_port: run once with --record, and commit it
   figures: ... cell_area_um2=3547.2 wire_length_um=1.4177e+05 power_mw=9.951 period_ns=1 setup_slack_ns=0.022885
            hold_slack_ns=0.014081 ...
   SIGNOFF FAIL hxu_port (not signed off): 26 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - 22.9 ps
   * - hold slack, func FF
     - 14.1 ps
   * - clk_core mean arrival, SS / FF
     - 279 / 160 ps
   * - clk_fab mean arrival, SS / FF
     - 170 / 95 ps
   * - clock skew (sign-off's figure)
     - 43.1 ps
   * - core-port register spread (port skew)
     - 31.2 ps
   * - clock slew at the registers, TT
     - 26 ps
   * - placed cells, cell area, utilization
     - 23,994 (fill and decap aside), 3,547 um2, 64.1%
   * - power, static IR drop
     - 9.95 mW, 0.43% (limit 1.0%)
   * - DRC
     - 0, with 15,943 markers of rules that stock blocks break too, not judged
   * - bank cycles per row (bench)
     - 65.04

The clock latency figure of this run read 350.1 ps. It is the shift clock's mean arrival, which reaches the core clock mux from the north-edge ``clk_scan`` pin, 100 um away, through a BUFx2 with a 131 ps slew. That port buffer is now a BUFx24, and the figure fell to 311 ps (run ``port_signoff``).

An earlier run of the same configuration on the layout before the repair on extracted wires failed ``coverage`` once: the ``fab_reset`` test of the bench reported ``credit stepped from 2 to 0, expected 1`` after a 0.3 ns pulse of ``rst_fab_n``, while the bench check of the same run passed every test. The bench changed between the two runs, and coverage passed in this one.

Not checked
-----------

The record check needs a run with ``--record`` on the configuration that is committed. The crossing of ``wake`` is taken on its reason alone, and Gray coding and data stability are left to the bench.
