Late-resolving synchronizers in a fab reset (CR-3)
==================================================

The fab side of a partition enters a fab reset at once, and its core side at the second clk_core edge, through the plain synchronizer ``u_core_fab_reset_sync``. The fix of CR-3 relies on every jump that the fab side makes at its reset (the egress write pointer, the ingress freed pointer and the grant count, all reset on the next clk_fab edge) taking at least as long to reach the core ports as the reset itself, so that the core-side reset masks it. The interface lets a silicon synchronizer resolve one clk_core edge late. No run had covered the case where the reset's synchronizer resolves late and a pointer's does not.

Model and checks
----------------

``tb/models/hxu_sync_late.sv`` replaces ``rtl/hxu_sync.sv`` in ``make bench-late``. At each capture edge, every bit of the input's last change, made after the previous edge and not at a capture edge, keeps its old value for that edge at the chance given by ``+late_percent`` and takes the new value at the next edge. A multi-bit jump such as a pointer reset can then be seen at a mixed code. The draws come from ``+seed`` and the instance path, so a run repeats. At ``+late_percent=0`` the model behaves as the design's synchronizer.

A first version let every bit that differed from its input lag, as long as it differed. It failed ``test=fab_reset`` at 50 percent in normal traffic, long before any fab reset, because a read pointer that steps twice within one clk_fab period was seen at a code off its path, which no synchronizer can give:

::

   [221000] %Error: hxu_egress_fifo.sv:172: Assertion failed in hxu_tb.dut.u_port1.u_egress: egress FIFO written while full

Two checks were added for the edges between the assertion of ``rst_fab_n`` and the edge at which a core side enters the reset. They run in every bench.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - beat in the gap
     - ``core{i}_out_valid`` offers a beat that is not the next one that bank i read for core i (the rest of the open set, then the sets that the rows already sent allow, noted at the assertion)
   * - credit in the gap
     - ``core{i}_credit`` shows a code other than its code before the reset, the next code when a grant was due, or 0, or leaves 0 once it showed 0. The previous check also let the next code through when no grant was due.

Under the model only, three windows are one edge per crossing wider, as the interface allows:

.. list-table::
   :header-rows: 1

   * - window
     - design
     - late model
   * - last live edge of a core port after ``rst_fab_n`` asserts
     - 2nd
     - 2nd or 3rd
   * - a held ``out_valid`` beat may fall with a quiet port
     - never
     - at the 3rd edge
   * - rise of ``in_ready`` after the release of ``rst_fab_n``
     - edge 13 to 15
     - edge 13 to 19 (three crossings, the one into clk_fab a clk_fab cycle)

``test=reset_gap`` asserts ``rst_fab_n`` at 24 phases of a clk_core period while every reader stalls half the time, so that each egress FIFO holds beats and is read when the fab side's pointers return to 0. The core under test is in mid-burst and holds a grant count of 2 to 4. With the design's synchronizers its four seeds offer 103, 113, 136 and 104 beats in the gaps, which the beat check compares.

Runs
----

::

   make bench BENCH_JOBS=4
   make bench-sim
   make bench-late BENCH_JOBS=4 BENCH_LATE_PERCENT=0     (and 25, 50, 100)
   make bench-late-sim BENCH_LATE_PERCENT=0               (and 25, 50, 100)

Each ``bench-sim`` run was given ``--threads 2`` through ``BENCH_POPPY_FLAGS`` or ``BENCH_LATE_POPPY_FLAGS``. The late run list (``tb/bench_runs_late.txt``) holds four seeds of ``test=fab_reset`` and ``test=reset_gap``, two of ``test=reset_timing`` and one each of ``test=core_reset`` and ``test=protocol``. A pass of the list asserts ``rst_fab_n`` 238 times. All figures are from the testbench of commit 038ff17 and the design's RTL as committed. The late runs first met two races of the testbench, a fab reset asserted in the same time step as a clk_fab edge or another core's edge, and such an assertion is now moved by 50 ps.

.. list-table::
   :header-rows: 1

   * - bench
     - late percent
     - Verilator
     - simulator
   * - ``make bench``, 12 runs
     - design
     - 12 pass
     - 12 pass
   * - ``test=reset_gap``, seeds 1 to 4
     - design
     - 4 pass
     - not run
   * - ``make bench-late``, 12 runs
     - 0
     - 12 pass
     - 12 pass
   * - ``make bench-late``, 12 runs
     - 25
     - 7 pass, 5 fail
     - 5 pass, 7 fail
   * - ``make bench-late``, 12 runs
     - 50
     - 4 pass, 8 fail
     - 5 pass, 7 fail
   * - ``make bench-late``, 12 runs
     - 100
     - 12 pass
     - 12 pass

Every failure is the RTL's own ingress assertion below, and none is a check of the testbench. The two simulators order events differently, so their late runs differ in detail. The simulator goes on after the assertion, and each of its runs at 25 and 50 percent still reaches BENCH PASS. Verilator stops at the first assertion, so the list was also run there with ``+verilator+error+limit+1000``: every run reached BENCH PASS, with 8 firings in 5 runs at 25 percent and 26 in 8 runs at 50 percent. The reset gap runs then offered 115 to 142 beats in the gaps, and ``in_ready`` rose at edge 13 to 19 after each release (13 to 15 at 0 percent, 16 to 19 at 100).

Failing case
------------

When the core side's reset synchronizer resolves late and the ingress freed pointer's does not, the ingress FIFO stores a beat while its write level reads 8, and ``rtl/hxu_ingress_fifo.sv:223`` fails. The fab side resets the freed pointer to 0 at the first clk_fab edge after the assertion, and the core side sees that reset at the second clk_core edge while its write index is still at 8. The beat accepted at that edge is stored at the third, where the core side enters the reset. The assertion is gated by ``write_reset_n`` (``core_fab_reset_n``), which the late synchronizer holds high for that edge. First case in Verilator (``test=reset_gap``, seed 1, 50 percent):

::

   9508.003 ns: rst_fab_n asserted 0.588 ns after a clk_core1 edge at beat 8 of set 3, credits 2 2 2 2 2 2 2 2
   [9510000] %Error: hxu_ingress_fifo.sv:223: Assertion failed in hxu_tb.dut.u_port4.u_ingress: ingress FIFO written while full

That is core 4 at 9510.481 ns, the third clk_core4 edge after the assertion. The same run in the simulator, with a probe bound into ``hxu_ingress_fifo`` and ``hxu_port`` in the build folder, shows the values:

::

   6490.802 ns: rst_fab_n asserted 0.702 ns after a clk_core6 edge at beat 8 of set 3, credits 3 2 3 2 2 3 2 3
   PROBE 6491.693 ns: hxu_tb.dut.u_port4.u_reset_probe fab_reset_n 0 core_fab_reset_n 1 grant 0000 seen as 0010
   PROBE 6492.602 ns: hxu_tb.dut.u_port4.u_reset_probe fab_reset_n 0 core_fab_reset_n 1 grant 0000 seen as 0010
   ERROR: rtl/hxu_ingress_fifo.sv:223: ingress FIFO written while full
   PROBE 6493.510 ns: hxu_tb.dut.u_port4.u_ingress.u_ingress_probe store at level 8, freed code 0001 seen as 0001, write index 8

No port showed the fault. The beat stored at that edge is one that ``in_ready`` accepted at the second edge, which the interface discards, and after the release the fab side flushes without reading the ingress FIFO. The design was not changed, and the case stands in ``signoff/pending`` as ``late_sync_ingress_full``.

Faulty copies
-------------

Each copy was made by ``make bench-late-edit`` in ``build/bench_late_edit`` with the testbench of commit 0b0c321, and none was kept. Each ran ``test=reset_gap``, ``test=fab_reset`` and ``test=reset_timing`` at seed 1 with the design's synchronizers, and ``test=reset_gap`` and ``test=fab_reset`` at 25, 50 and 100 percent (the read pointer copy ran ``test=reset_gap`` alone at 25 and 100 percent, and seeds 1 to 4 of it at 50).

.. list-table::
   :header-rows: 1

   * - edit (``BENCH_EDIT``)
     - design's synchronizers
     - late model
   * - egress read pointer reset by ``fab_reset_n`` (``hxu_port.sv``, ``.read_pointer_reset_n(fab_reset_n)``)
     - pass
     - beat check fails at 25, 50 and 100 percent (one run at 50 stopped first at the ingress assertion)
   * - egress write pointer reset without its clk_fab edge (``hxu_egress_fifo.sv``, ``or negedge write_reset_n`` on the pointer register)
     - beat check fails in ``test=reset_gap``
     - beat check fails at 25 and 100 percent, the ingress assertion first at 50
   * - ``credit`` taken from ``grant_sync`` without its register stage (``hxu_port.sv``)
     - pass
     - the ingress assertion first at 25 percent, credit check fails at 50, pass at 100
   * - ``out_valid`` gated by ``core_own_reset_n`` only (``hxu_port.sv``)
     - the quiet check at the reset fails
     - the same

::

   read pointer  BENCH FAIL core 3: out_valid with source 2 layer 1 row 1354 beat 19 serial 15 tag {layer 1 kind 0 row 0} at clk_core edge 3 after rst_fab_n asserted, expected the next beat read by the bank, source 2 layer 1 row 1354 beat 20 serial 15 tag {layer 1 kind 0 row 0} (at 696.704 ns)
   write pointer BENCH FAIL core 6: out_valid with source 7 layer 0 row 2671 beat 14 serial 1372 tag {layer 0 kind 0 row 2049} at clk_core edge 2 after rst_fab_n asserted, expected the next beat read by the bank, source 7 layer 0 row 2671 beat 12 serial 1372 tag {layer 0 kind 0 row 2049} (at 10881.479 ns)
   credit        BENCH FAIL core 4: credit 2 at clk_core edge 3 after rst_fab_n asserted, expected 0 or the old code 6 (at 1640.359 ns)
   out_valid     BENCH FAIL core 3 at reset assertion: in_ready 0 out_valid 1 credit 0 in_error 0, all must be 0 (at 485.818 ns)

The read pointer copy offers a beat from a slot that was already read, and the write pointer copy lets the bank's last write land in the slot that the core side reads next. Gating ``out_valid`` by the core's own reset leaves the beat on the port after the core side has entered the reset, which the existing quiet check catches. The code 2 of the credit copy is a grant count of 4 (code 6) sampled half-way to 0, which the previous credit check would also have refused.

Not checked
-----------

The reset synchronizers ``hxu_reset_sync`` were not replaced, so a late release of the fab side's own reset was not modelled, and no synchronizer was made late by more than one edge. Every instance has the same chance. A change made at a capture edge is never late, but one made by a source on the same clock while the capture clock was gated (``u_core_run_sync`` behind a closed root gate) can be, where silicon would not resolve late. Only the late run list ran under the model. The workload, link, configuration, stall and gate runs keep their exact latencies and were not run with it. A core reset overlapping the fab reset was covered only by ``test=reset_timing``. The gate-level netlist was not simulated.

In the sign-off bench
---------------------

Sign-off takes at most twelve bench runs, and a thirteenth run failed its design check in CI (``fail bench/runs: 13 runs (at most 12)``). ``test=fab_reset`` therefore runs the 24 resets of ``test=reset_gap`` first and then its own resets, and ``test=reset_gap`` stays as a run of its own for the late list. Run in that order, ``test=fab_reset`` at seed 1 fails the egress write pointer copy above with the design's synchronizers (``make bench-late-edit BENCH_EDIT_FILE=hxu_egress_fifo.sv BENCH_EDIT='64s/posedge write_clock\)/posedge write_clock or negedge write_reset_n)/' BENCH_LATE_PERCENT=0 ARGS="+test=fab_reset"``):

::

   BENCH FAIL core 6: out_valid with source 7 layer 0 row 2671 beat 14 serial 1372 tag {layer 0 kind 0 row 2049} at clk_core edge 2 after rst_fab_n asserted, expected the next beat read by the bank, source 7 layer 0 row 2671 beat 12 ...

With the resets of ``test=fab_reset`` first, seed 1 passed that copy, and seeds 2 and 4 failed it. ``make bench`` passes its twelve runs in Verilator, and ``test=fab_reset`` passes in the simulator.

With the reset gap cases first, ``test=fab_reset`` at seed 4 and 100 percent met a third race of the testbench: a short ``rst_fab_n`` pulse fell in the same time step as a clk_core7 edge, so the gap check read the edge count of the previous reset (``at clk_core edge 986 after rst_fab_n asserted``). The short pulses and the first reset of ``test=fab_reset`` now step off clock edges as the other resets do. The late list then gives, in Verilator:

.. list-table::
   :header-rows: 1

   * - late percent
     - runs passed of 12
     - failures
   * - 0
     - 12
     - none
   * - 25
     - 5
     - 7, every one the ingress assertion
   * - 50
     - 2
     - 10, every one the ingress assertion
   * - 100
     - 12
     - none

``make bench`` passes its twelve runs, and ``test=fab_reset`` passes in the simulator. On the netlists of run signoff_0058c35 the top's sign-off bench and gate-level runs passed with the list of commit 31bae63, before the resets stepped off clock edges (24 of 24 and 24 of 24 items, run gatesim_31bae63). The partition's gate-level run of that list was stopped unfinished.
