RTL repairs: credit base after a flush, row boundaries, FIFO credit loops, pointer bounds
=======================================================================================

Four faults of the RTL of 9c2327a and one constraint weaker than its crossing, repaired in commits bf50fc6 (credit base), b666858 (ring tables and the link landing assertion), 1649b8b (FIFO credit loops) and c2cb19e (pointer bounds), with the testbench runs of d4654cf. Every figure below comes from a Verilator run of the project's testbench (``make bench``, ``make bench-depth BENCH_DEPTH=4``) or from a probe copy of it in a build folder, as named.

Credit base after a flush
-------------------------

A core reset of a core with nothing to send never raised ``in_ready`` again: the ready register rose at the clk_core edge at which the root gate enable fell, since no enable term covered the end of a flush. At the end of a flush the credit crossed to clk_core independently of the acknowledge, so with a fast clk_core a set started at the last discard edge reached the credit after ``in_ready`` rose, and with a slow one a set started just after the window was counted at the rise and then delivered.

The root gate now stays open from every reset until ``in_ready`` has been high at one edge (``base_pending``). The discard window closes at the edge that ends the flush, the acknowledge falls one edge later, and the partition's new ``grant_hold`` output keeps bank i from starting a set until the core side's base flag, through a synchronizer, shows the base taken. ``in_ready`` then rises at the 13th to 15th clk_core edge after the release of ``rst_fab_n`` (12th to 14th before).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 9c2327a
     - repaired RTL
   * - test=idle_reset, FIFO_DEPTH 7
     - fails: ``core 0: in_ready still low 23 clk_core edges after the release of a reset with nothing to send``
     - passes
   * - test=idle_reset, FIFO_DEPTH 4
     - fails the same way at 646.370 ns
     - passes
   * - test=flush_end, FIFO_DEPTH 7
     - fails: ``core 3: beat ... of a discarded set was delivered (base 68 ...)``, a core reset at a clk_core period of 1.3 ns
     - passes (150 trials, clk_core 0.909 to 3.0 ns)
   * - test=flush_end, FIFO_DEPTH 4
     - fails the same way in a fab reset trial
     - passes

The case in which a base misses a discarded set (a fast clk_core) was seen only on a scoreboard broken on purpose, because the sweep of test=flush_end did not meet it on the old RTL.

Row boundaries and link landing
-------------------------------

A side that had just completed a row took no first beat in the next cycle, since the row entered the ring tables a cycle later from registers. Eight one-beat rows on ``west_in`` were written 2, 3, 4 and then 5 clk_fab edges after their accepting edges. The ring tables now take a completed row at the edge that writes its last beat.

The link landing assertion (top RTL, simulation only) checks every halo beat taken at a link port against its write into bank 0 or bank 7, at most 4 edges later unless another requester of the bank had a request, the ring had no free slot, a packet held the link, a row was withdrawn or a configuration was applied. On the repaired RTL with the bank of bf50fc6 it fails in test=link_stream: ``west link beat written 5 clk_fab edges after the edge that took it``. On the repaired RTL it passes in every run. With the bound set to 2 in a copy it failed in test=link_stream, test=stalls and test=protocol (3 edges); with 3 it passed test=link, test=link_stream, test=stalls, test=config and test=protocol.

Bank throughput and FIFO credit loops
-------------------------------------

The workload figure is now the largest over the banks of the slope of set start times over sets 32 to 127 of 128 (it was the smallest over a window from the second grant). The egress freed count now leaves the partition from its synchronizer, and the ingress freed pointer steps at the edge at which the later read side passes an entry.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - RTL of 9c2327a
     - repaired RTL
   * - 7
     - 65.58 (bank 0)
     - 64.48 (bank 1)
   * - 4
     - 81.11 (bank 3)
     - 75.30 (bank 6), a miss

At depth 4 three further changes were tried in probe copies, on the old workload measure (the smallest figure over the banks), with the repairs above at 70.58: an arbiter that serves the read first (71.54) or alternates reads with writes (69.43), and a credit check on the freed count without the bank's room register (68.05, which also puts a combinational path from the partition's synchronizer to the SRAM pins). With egress credits of 7 and the ingress FIFO at 4 the figure is 64.35, and with the ingress at 7 and the egress at 4 it is 70.25, so the egress credit loop sets the miss: a read, the egress write, the write pointer through the clk_core synchronizer, the output register and the read pointer back through the clk_fab synchronizer take about 6.8 clk_fab cycles, and four credits then allow about 0.59 reads a cycle where the bank's read-only phases need nearly one. None of these three was kept. The miss stays in signoff/pending.

A probe of a core at the clk_fab rate streaming rows into free slots of two idle banks took the first FIFO_DEPTH beats at one a cycle, then 72 beats in 77 edges and 128 in 133 at depth 7, and 72 in 128 edges at depth 4 (90 and 141 before).

Pointer bounds
--------------

clk_core to clk_fab was bounded to 1000 ps although its Gray pointers are launched every 909 ps. It is now 909 - 80 = 829 ps (the clk_core skew limit), and clk_fab to clk_core 1000 - 100 = 900 ps, in both levels' constraints. The partition's worst such path in the first layout was ``partial_beats[0]`` to ``u_ingress.freed_code[2]`` with 199.8 ps to spare against 829 ps.

Not run
-------

The Murphi models were not changed or run again for these repairs. The pipeline model takes a completed row into the ring tables without naming the cycle, and models neither the base flag nor the grant hold, so the base rule after a flush rests on test=idle_reset and test=flush_end alone.
