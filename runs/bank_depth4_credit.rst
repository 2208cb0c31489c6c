Bank throughput at FIFO_DEPTH 4: arbiters and credit loops
==========================================================

At FIFO_DEPTH 4 the workload gives 75.30 clk_fab cycles per row on the busiest bank (bank 6), against the 66 of the specification's targets. This record follows the three attempts of the run record of the RTL repairs with twelve more, each in a probe copy of the RTL (nine at commit 0cf504d, three at 445ea50). Every figure is the workload's own (test=workload, ``make bench-depth-one BENCH_DEPTH=4``, Verilator, the largest figure over the eight banks). None of the changes was kept, and the design's RTL is unchanged.

Where the cycles go
-------------------

A probe in the bank counted its clk_fab edges between 12 and 36 us by what the bank did at each. Bank 6 of the design:

::

   edges 23903   read 10183   write 10215   read waits on credit, no write waiting 3382   no set, no write 96
   read held back while a write was granted 5658

So 14% of the bank's edges are lost because its read has no egress credit and no write is waiting. A trace of grants over three sets shows the pattern: after a set starts, reads alternate with the west source's writes, then the west rows are in and the reads run alone at their credit rate (``RRR.R.RR.``), then the east source's rows arrive and reads alternate with them, and the set ends on writes alone. The credit loop (read grant, egress write, write pointer through the clk_core synchronizer, output register, read pointer through the clk_fab synchronizer, room register) allows at most 4 reads in about 6.8 clk_fab cycles.

Splitting the depth between the directions confirms the cause on this measure too: with the ingress FIFO at 4 and egress credits of 7 the workload gives 64.43 and passes; with the ingress at 7 and the egress at 4 it gives 75.09.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - change to the probe copy
     - bank cycles per row
   * - none (design)
     - 75.30
   * - read first whenever it has a credit
     - 72.23
   * - credit check on the freed count without the room register (loop about 5.8 cycles)
     - 70.33
   * - read first, and no room register
     - 74.91
   * - writes first, and no room register
     - 74.28
   * - reads and writes alternate, writes round robin between the sides
     - 75.40
   * - alternating, and no room register
     - 71.10
   * - no room register, and the read first while at most one credit is out
     - 69.93
   * - no room register, egress depth 5 (ingress 4)
     - 66.71
   * - no room register, and the egress write pointer stepped at the read grant, one edge ahead of the data (loop about 4.8 cycles)
     - 67.73
   * - the next set granted while the set before it is still read (one grant ahead, counted in the credit at once), room register kept
     - 72.63
   * - one grant ahead, and no room register
     - 71.82
   * - one grant ahead, no room register, and the read first while at most one credit is out
     - 72.73

The last three rows were probed later, on the RTL of commit 445ea50, to test the other loop of the workload: a core sends its next rows only once its credit changes, and a bank grants only after the previous set's last beat is read, so slow reads also delay the neighbours' writes. Granting one set ahead brings every bank to the same figure (72.6) but gains less than 3 cycles a row. It would also change the credit rule after a reset and the grant bound of the protocol models, so it was measured only.

Giving the read priority makes the bank's own reads faster but slows the writes of the neighbours' rows, which every other set waits for, so it loses overall. The room register's cycle is worth about 5 cycles a row, at the cost of a combinational path from the partition's synchronizer through the arbiter to the SRAM pins, which the layout has not been timed with. Even a fifth egress entry with the shorter check misses the target by 0.71, and a pointer that leads its data (which would need a bounded data path across the crossing, an unsafe practice that was tried only as a measure) misses by 1.73.

Result
------

With two-flop synchronizers in both directions, the egress loop at these clock rates is at least about 5.8 clk_fab cycles, so four credits allow at most about 0.69 reads a cycle. The workload's sets have phases in which only reads are left, and the bank loses cycles in each of them under every arbiter tried. The target at FIFO_DEPTH 4 stays open in signoff/pending with the design's figure of 75.30 and the best probe figure of 69.93. At the design's depth of 7 the target is met (64.48, run signoff_c6b1aa9).
