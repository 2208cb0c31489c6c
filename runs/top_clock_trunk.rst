Top clock trunk and leaf trees
==============================

The clk_fab trunk of ``hxu_top`` is built by ``flow/hxu_top/clock_tree.tcl`` on the placed database of ``top_relay_enable``, before any tree of the tool's own. Figures come from the placement estimate with propagated clocks at SS and FF, the partitions by their hand-off views and the SRAMs by their typical model, so they are estimates. Flat timing through the partitions was not run, so a partition's registers are counted as its ``clk_fab`` pin plus its own tree from the partition's final report (173.3 ps mean at SS, 96.1 ps at FF).

Trunk
-----

The clk_fab pin and the fab clock mux stand at the middle of the north edge. The mux drives the root buffer (BUFx24) at the root tap, and the tree splits the strip in halves and quarters with a BUFx16f at each tap. Each column tap is a plain branch of its quarter's wire, at the middle of the column's two regional gates, to ``u_gate_port{i}``, ``u_gate_bank{i}`` and the column's always-on buffer (BUFx12f), which clocks the column's ungated registers. The halves' wires are 208.5 um long and carry one repeater each. Every trunk cell stands fixed in the spine, as do the gates and their enable flops, and none of them may be sized by a repair.

``scripts/zero_skew.py`` places the taps by Tsay's exact zero-skew merge under the Elmore delay (R.-S. Tsay, "An exact zero-skew clock routing algorithm", IEEE Transactions on Computer-Aided Design 12(2), 1993, the tapping point formula and the wire elongation), with M6 wire values and each merged node driven by a trunk buffer. The leaves are the column taps, each with the load of two gates and an always-on buffer. On the placed gates it gave these taps (y = 151.2 um):

.. list-table::
   :header-rows: 1

   * - tap
     - joins
     - x (um)
     - wires (um)
   * - quarters
     - columns 0-1, 2-3, 4-5, 6-7
     - 152.442, 360.963, 569.484, 777.978
     - 52.1 to each column
   * - halves
     - quarters 0-1, 2-3
     - 256.692, 673.731
     - 104.25 and 104.27, 104.25 and 104.25
   * - root
     - halves
     - 465.211
     - 208.52 and 208.52

The script checks that the Elmore delay from the root to every leaf is equal and exits 1 otherwise, and it also exits 1 on an odd number of nodes at a level. On Tsay's own examples it gives the tap 14/3 from the heavier sink (delay 224/9) and an elongated wire of length 2 where the tap falls outside.

Leaf trees and balance
----------------------

The tree builder then runs on the 24 leaf nets alone: the eight bank gate outputs, the eight partition gate outputs and the eight always-on nets. The SRAM clock pins are taken off the bank gates before and joined afterwards to the leaf net of their bank tree whose driver stands nearest. Each branch is then matched at SS to the latest one by BUFx4f pads ahead of its root. The latest branches are the partitions, whose registers come about 173 ps after their pins, so every bank takes 2 to 4 pads and every ungated branch 4 to 7.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``top_trunk_column_buffers``
     - a buffer at every column tap, repeaters every 70 um
     - partition pins at 528 ps mean at SS (701 ps with the partition's tree)
   * - ``top_trunk_wire_taps``
     - column taps as plain branches, repeaters every 120 um
     - 502 ps (675 ps)
   * - ``top_cts_taps``
     - first whole stage
     - failed its placement check: two trunk buffers on tap cells, so fixed cells in the spine now keep their sites
   * - ``top_cts_port_buffers``
     - 4,412 port buffers
     - SS clk_fab -792.1 ps, hold -134.1 ps (SS) and -140.2 ps (FF), core outputs -294.1 ps
   * - ``top_cts_partition_ports``
     - ports that meet a partition pin keep that pin as their buffer
     - SS clk_fab -808.0 ps, global routing failed (GRT-0116, 14% of the die over capacity, 39.7% of all tracks used)
   * - ``top_cts_refill``
     - new cells inside a region's box join that region
     - see below

The port buffers came from the flow's rule that every port meets a buffer. A core port meets its partition's pin, behind which the partition has its own port buffer, and no row lies between the two, so the top's buffers stood in the channels, tens of microns from both pins. ``flow/hxu_top/ports.tcl`` keeps that rule for the ports that meet the top's own cells (17 of them).

Global routing then failed on the clock tree stage's database while the placed one routed with 21.2% of the tracks. Of the new cells, 19,118 repair buffers and 529 tree buffers belonged to no region, and the legalizer carried every one that a repair had put inside an exclusive region out of it (HPWL grew by 118%). ``flow/hxu_top/refill.tcl`` adds each new cell that stands in a region's box to that region before legalization (9,677 cells), after which HPWL did not grow.

Results of ``top_cts_refill``
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - clk_fab WNS (ps)
     - clk_fab TNS (ps)
     - hold (ps)
     - clk_core WNS (ps)
   * - clock tree, repaired
     - SS
     - -449.2
     - -291,156
     - 16.4
     - -49.2 (core 7)
   * -
     - FF
     - -119.0
     - -123
     - 9.9
     - 197.6
   * - global route, repaired
     - SS
     - -512.8
     - -459,379
     - 38.0
     - -276.1 (core 7)
   * -
     - FF
     - -175.5
     - -280
     - 4.0
     - 73.0

Global routing finished with 20.7% of the tracks used and no overflow (49 gcell edges over after the 25% adjustment). The design has 74,990 cells and 8,151 um2 of cells and taps, at 53.61% utilization.

.. list-table::
   :header-rows: 1

   * - clk_fab from the block pin
     - SS
     - FF
     - target
   * - insertion to the latest register or SRAM pin, partitions included
     - 736.4 ps
     - 473.9 ps
     - 595 ps
   * - skew over the whole block
     - 76.9 ps
     - 72.5 ps
     - 100 ps
   * - partition pins, mean with the partition's tree
     - 665.2 to 670.2 ps
     - 405.4 to 409.6 ps
     -
   * - bank registers and SRAMs, mean
     - 663.7 to 683.6 ps
     - 406.0 to 417.1 ps
     -

The insertion misses its target by 141 ps at SS. Each partition pin is reached through eight cell stages (mux, root, repeater, half, quarter, gate and two leaf buffers), which take 50 to 95 ps each at 0.63 V, so the pins see the edge about 497 ps after the block pin and the partitions' registers about 670 ps after it. To meet 595 ps, the partition pins would have to be reached in about 405 ps at SS, which this trunk over 465 um of half-die does not do. The skew is within its target.

Not run or not checked
----------------------

Hold was repaired with 15 ps of margin at both corners. In ``top_cts_partition_ports``, 2,379 of the 3,717 hold cells drove scan inputs. The shift mode was not timed. The SRAMs of banks 1 to 7 hang on leaf nets whose drivers stand 64 to 78 um from their clock pins, which sets the latest arrival of those banks.
