Top: low-threshold clock trunk
==============================

Flat timing of the layout of c6b1aa9 (run signoff_c6b1aa9) met setup and hold but put the partitions' registers 617.3 ps after the ``clk_fab`` pin at SS, over the specification's 595 ps. Its trunk report gave the partition pins at 374.5 to 384.7 ps (late, SS) and the port gates at 295.9 to 305.4 ps, so the trunk up to the partition pins took about 385 ps and the partitions' own fab trees (172.3 ps mean, 191.6 ps latest in the partition's final tree report) the rest. The partition's tree is built to its own skew and slew aims and was not changed. The trunk was built from regular-threshold cells: the root BUFx24, the BUFx16f taps and repeaters, the column BUFx12f of the always-on branches and the BUFx24 that drives each partition's pin.

Each build below ran the top from its floorplan in a separate checkout on the routed partition of c6b1aa9 (same partition inputs), at 4 to 6 threads, and was read by ``make check-flat`` (flat timing of both levels at SS and FF in both modes, the trunk report and the idle power ratio).

Trunk cells of the low threshold
--------------------------------

The four trunk settings take the LVT twins of the same cells. The clock tree stage's balance then read the partition branch, the latest, at 581.4 ps against 649.2 ps before, and every other branch was matched to it with pads as before. On the routed top:

::

   flat, SS   clk_fab insertion 571.9 ps   skew 72.5 ps
   flat, SS   setup clk_fab  -0.2 ps   u_east_skid.main_data_q[186] -> east_out_data[186]
   sign-off (--only timing on this layout): parasitics, electrical, slack (42 of 42), corners pass

The one miss is a link output: its launch register stands in the east link fence beside the trunk spine, 147 um above its pin at the south edge, on leaf ``clkbuf_leaf_43_always_on7`` at 535.4 ps, and its 500 ps output budget counts from the register at the mean clock arrival, which flat timing takes from a pin of its own (``u_bank4``, 457.2 ps). The clock tree stage's estimate read the same path at +55 ps and the routed top's own report at -13.7 ps, so the functional ECO, which read it above its 10 ps margin on the extracted wires, did not touch it.

Link output launch leaves
-------------------------

As for the partition's core outputs (run record Partition: launch leaves of the core outputs in low-threshold buffers), the clock tree stage now swaps the leaf buffer of every register that launches a link output path with less than 60 ps of estimated slack after the tree to its low-threshold twin. On this layout that took 7 leaves of the two end columns' always-on trees.

.. list-table::
   :header-rows: 1

   * - flat timing
     - c6b1aa9
     - LVT trunk
     - LVT trunk and link leaves
   * - clk_fab insertion, SS / FF (ps)
     - 617.3 / 366.1
     - 571.9 / 349.3
     - 569.9 / 349.7
   * - clk_fab skew, SS / FF (ps)
     - 59.2 / 35.7
     - 72.5 / 42.3
     - 71.6 / 43.8
   * - setup clk_fab, SS functional (ps)
     - +8.9
     - -0.2
     - +10.1
   * - hold clk_fab, FF functional (ps)
     - +13.4
     - not read
     - +19.2
   * - idle power ratio
     - 8.04%
     - not read
     - 8.02%
   * - flat check
     - FAIL (insertion)
     - FAIL (setup)
     - PASS

Skew grew by about 12 ps, because the bank and always-on branches keep their regular-threshold leaf trees and are matched to the faster partition branch by the same 20 ps pads. The partition pins now arrive at 317.5 to 327.0 ps (late, SS).

The clean ``make signoff`` of the commit with both changes is recorded in its own run record.
