Top mutants: a latency check for a closed partition gate
========================================================

Mutant 14 of the top inverts the test enable at the ``SE`` pin of ``u_gate_port1.u_cell``, so partition 1's regional gate stays open in functional mode. Gating shows at the ports only through latency, and no run compared latencies, so the mutant survived every draw up to run signoff_0058c35 (29 of 30 caught).

test=gates now sends core 1's last beat of a step twice after a wait of 400 clk_core cycles: once with every gate closed, and once while core 1 leaves its own set unread, which keeps its partition's fab gate open (Muskoka-HXU specification, section Regional gates and enables). The beat completes core 0's set both times, and the run measures the time from its acceptance to the change of ``core0_credit``. The interface (Clock gating, as seen at the ports) puts the wake at three or four clk_fab cycles. The check asks for two, because core 0's credit synchronizer can take up to one clk_core cycle of the difference.

.. list-table::
   :header-rows: 1

   * - RTL
     - after an idle period
     - with the gate open
     - verdict
   * - design, Verilator and the simulator
     - 13.522 ns
     - 9.886 ns
     - pass
   * - test enable of ``u_gate_port1`` inverted (copy, not kept)
     - 9.886 ns
     - 9.886 ns
     - BENCH FAIL

``signoff run signoff/hxu_top.toml --only lock,design,bench,mutants`` on commit 6ca5c93 (run mutants_6ca5c93, 761 s at ``-j 4``):

::

   PASS  bench        24 of 24 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 759 s
           note: survivor 97 (control): rtl/hxu_link_skid.sv:49: u_east_skid.spare_packet_q stuck at 0

Mutant 14 is caught by test=gates, and the score is 30 of 30 drawn mutants and 19 of 20 control mutants. Survivor 97 remains: the spare entry of the east skid never holds a packet within the interface, and no test was found for it. The whole sign-off runs were not repeated with this testbench. CI at 4da1e15 ran the same mutants check with the same result.
