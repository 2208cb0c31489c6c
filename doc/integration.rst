Muskoka-HXU integration notes
=============================

One ``hxu_top`` is placed beside the core row of each cluster, with its long south edge toward the eight cores. The die is 940.446 x 156.330 um (Muskoka-HXU specification, section Floorplan). Every port is on the south edge except ``clk_fab`` and ``clk_scan``, which enter side by side at the middle of the north edge. The block routes M1 to M7, so M8 and above are free for the chip. Ports and their behaviour are specified in Muskoka-HXU interface, and the sizes and budgets below are derived in Muskoka-HXU specification.

Pins and pin order
------------------

The core ports run west to east in core order, each directly under the partition pin that it feeds. Within a core port the pins run as the ``in`` stream, the ``out`` stream, ``credit`` and ``in_error``, followed by ``clk_core{i}`` and ``rst_core{i}_n``. Each stream runs in ascending bit order as data, then tag, then valid and ready. The west and east link ports sit at the two ends of the south edge in the same stream order, the input stream first. ``rst_fab_n``, ``scan_mode``, ``scan_en`` and the scan chain ports enter through the channels between partitions.

The cores abut the south edge, so their pins must follow the pin-order file. ``scripts/pin_order.py`` writes it from the rule above, one pin per line, and the floorplan of the top places the core ports from the same file. ``make handoff`` writes the file as ``hxu_top.pin_order`` and checks the routed top's pins against it (``make check-pin-order``, report in ``pin_order.rpt``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - path into the block
     - what the chip supplies
   * - ``clk_fab``
     - middle of the north edge
     - 1.0 GHz
     - a ``BUFx4f`` root buffer beside the pin, then the fab clock mux and the trunk with its 16 regional gates
     - the cluster clock spine, common to all clusters, because the links are synchronous on clk_fab
   * - ``clk_core0`` to ``clk_core7``
     - in the pin order of core i, south edge
     - up to 1.1 GHz
     - a ``BUFx4f`` clock buffer of the port strip, then the partition's ``clk_core`` pin
     - the DVFS clock of core i, the same net that clocks the core's port registers, asynchronous to clk_fab and to the other cores
   * - ``clk_scan``
     - beside ``clk_fab``, north edge
     - 100 MHz
     - the fab clock mux and each partition's clock muxes
     - the shift clock, used only with ``scan_mode`` and ``scan_en`` at 1

A ``clk_core{i}`` may run at any period of 909 ps or longer, change its period at any cycle and stop, outside a reset, as given in Muskoka-HXU interface, section Top-level ports. ``clk_scan`` must be held low in functional mode and ``clk_fab`` in shift mode, because each clock mux is timed with one clock only. The insertion delay of clk_fab from its pin to every flop and SRAM clock pin, partitions included, is limited to 595 ps with a skew of 100 ps (Muskoka-HXU specification, section Clock budgets). The trunk report gives its value at SS and FF for balancing the spine. The spine's skew between the ``clk_fab`` pins of two neighbor clusters counts against the link budgets.

Resets
------

``rst_fab_n`` and ``rst_core0_n`` to ``rst_core7_n`` are active low and assert asynchronously. Each is released inside the block through a two-flop synchronizer of the domain it resets, so they may come from any source. The constraints bound them to 909 ps and do not time them against a clock.

``rst_core{i}_n`` resets the core side of partition i alone. Its core ports fall at once, the rows that core i completed drain to the neighbor banks, and the open row and the egress FIFO are discarded. Nothing else in the cluster changes.

``rst_fab_n`` resets the fab domain of the whole block at once, and the link ports fall asynchronously. It reaches the core side of each partition through a two-flop synchronizer on that partition's clk_core, so the core ports fall on the second clk_core{i} edge after the assertion and never between two edges of a running core. A beat accepted at the first or second of those edges is discarded. The configuration returns to its reset value, so the packets under Border configuration must be sent again after every fab reset.

The fab side is released at the second clk_fab edge after the release of ``rst_fab_n``, and the core side of each partition at the second clk_core edge after the fab side, never earlier. Each partition then flushes once. A core reset that overlaps a fab reset is taken as the fab reset. After either reset ``core{i}_in_ready`` rises once, when the flush is complete. The core takes the credit at that edge as its base and goes on as though it had received each set that the base counts and it did not receive whole.

The chip must meet these conditions:

- ``rst_fab_n`` is held low for at least 5 cycles of every ``clk_core{i}`` at the rate that clock runs at the time, because the core side's FIFO pointers can be reset as late as the fifth clk_core edge and must be reset before the fab side is released.
- clk_fab and every ``clk_core{i}`` run while ``rst_fab_n`` is asserted and released.
- The clock of a partition runs while its ``rst_core{i}_n`` is released.

The exact edges of the release and of the rise of ``core{i}_in_ready``, and the one edge that a late synchronizer can add, are given in Muskoka-HXU interface, section Resets.

Port budgets
------------

The block is signed off against these budgets at its pins, and the chip must meet them:

.. list-table::
   :header-rows: 1

   * - ports
     - budget, input and output
     - minimum
     - counted from
     - reason
   * - ``core{i}_*``
     - 400 ps of clk_core{i}
     - 0 ps
     - the edge at the ``clk_core{i}`` pin
     - the cores abut the south edge
   * - ``west_*``, ``east_*``
     - 500 ps of clk_fab
     - 0 ps
     - the mean clk_fab arrival at the link port registers
     - the neighbor cluster is one channel away
   * - every port, shift mode
     - 2 ns of the shift clock
     - 0 ps
     - the mean clock arrival
     - shift runs at 100 MHz

An input must arrive no later than the budget after the reference edge. At an output, the chip's part of the path (the wire, the receiver's logic and its setup) must take no more than the budget. Sign-off assumes ``BUFx2_ASAP7_75t_R`` driving each input, and output loads of 4 fF at core ports and 15 fF at link ports. The link path between two clusters is checked in chip-level timing from the netlists and SPEF, with the spine skew included.

The core-port registers stand inside the partitions, behind the port strip. The strip delays each core signal by its buffer and wire and the partition's ``clk_core`` pin by its clock buffer, so the budgets of the partition follow from those of the top. They were derived from the strip delays measured at SS and FF on the placed top of run ``top_port_strip_place`` (Muskoka-HXU specification, section Port budgets):

.. list-table::
   :header-rows: 1

   * - partition core ports
     - budget from the partition's ``clk_core`` pin
     - derivation
   * - inputs, maximum
     - 410 ps
     - 400 ps, plus the latest input delay through the strip (33.9 ps), less the earliest clock buffer delay (24.8 ps)
   * - inputs, minimum
     - -6 ps
     - earliest input delay less the latest clock buffer delay (24.7 - 30.4 ps at SS)
   * - outputs, maximum
     - 471 ps
     - 400 ps, plus the latest output delay (40.1 ps) and the latest clock buffer delay (30.4 ps)
   * - outputs, minimum
     - 0 ps
     -

The fab-side ports of the partition face the top alone and are not seen by the chip.

Port strip
----------

The top holds a buffer at every port that meets a partition pin, in a strip of four rows (0.54 to 1.62 um above the die edge) along the core below the partition row. There are 4,440 such ports, 555 for each partition (Muskoka-HXU specification, section Floorplan). Every core input and reset port passes a ``BUFx2``, every core output a ``BUFx6f``, and every ``clk_core{i}`` a ``BUFx4f``. Each buffer is placed and fixed under its pin, and its two wires run straight up on the layer of the pin. A core input pin therefore loads one buffer input and a short wire, and a core output pin is driven by a buffer of the top. The partition has a further buffer behind each of its pins. ``clk_fab`` meets a ``BUFx4f`` root buffer beside its pin in the same way, ahead of the fab clock mux.

Cluster links
-------------

The 16 clusters form one chain from west to east. Each link is a pair of valid/ready streams between neighbors:

.. list-table::
   :header-rows: 1

   * - from cluster k
     - to cluster k+1
   * - ``east_out_data``, ``east_out_tag``, ``east_out_valid``
     - ``west_in_data``, ``west_in_tag``, ``west_in_valid``
   * - ``east_in_ready``
     - ``west_out_ready``

.. list-table::
   :header-rows: 1

   * - from cluster k+1
     - to cluster k
   * - ``west_out_data``, ``west_out_tag``, ``west_out_valid``
     - ``east_in_data``, ``east_in_tag``, ``east_in_valid``
   * - ``west_in_ready``
     - ``east_out_ready``

The ``west_in`` stream of the first cluster is driven by the chip's configuration source, which sends configuration packets (kind 1) only. At the two ends of the chain, ``west_out_ready`` of the first cluster and ``east_out_ready`` of the last are tied to 1, so that a beat driven there leaves and is dropped. ``east_in_valid`` of the last cluster is tied to 0. A ready tied to 0 at an end would hold a forwarded packet in the last cluster and stop its configuration.

Every link port is registered beside its pins, and the neighbor can rely on the following (Muskoka-HXU interface, sections Cluster links and Bank arbitration):

- ``in_data``, ``in_tag`` and ``in_valid`` are captured in a register beside the pins at every clk_fab edge, with no logic in front of it.
- ``in_ready`` and ``in_error`` come from registers, ANDed only with the link's reset term. ``in_ready`` never depends on ``in_valid`` or ``out_ready`` of the same cycle.
- A beat is accepted only at an edge at which ``in_valid`` and ``in_ready`` are both 1, so no beat is accepted after ``in_ready`` falls. The three-beat input buffer keeps room for the beat in the capture register and one more.
- ``out_data``, ``out_tag`` and ``out_valid`` come from a two-entry output buffer, ``out_valid`` ANDed only with the link's reset term. ``out_ready`` drives nothing but that buffer's load enables. A waiting beat is never withdrawn or changed, except by ``rst_fab_n``.
- A link beat whose ring has a free slot is written into its bank at most 4 clk_fab edges after the edge that accepted it, while no other requester of that bank has a request. Contention can add one edge for a stream that keeps to two beats in three cycles. The tracker of the sending cluster assumes this bound.

The neighbor in turn must hold ``valid``, data and tag stable until the beat is transferred, and must meet the link budgets above at its pins. A link input streams one beat per clk_fab cycle while no other requester of its bank has a request, and two beats in three cycles otherwise.

Border configuration
--------------------

After ``rst_fab_n`` every cluster has both border bits at 0. Before the first batch the chip sends these packets on the first cluster's ``west_in``, each with the common layer count, halo depth, row length and ring depth:

.. list-table::
   :header-rows: 1

   * - packet
     - hop count
     - west border
     - east border
     - configures
   * - 1 (optional)
     - 31
     - 0
     - 0
     - every cluster
   * - 2
     - 0
     - 1
     - 0
     - the first cluster
   * - 3
     - N-1 (15 for 16 clusters)
     - 0
     - 1
     - the last cluster

A broadcast sets the border bits of every cluster, so it must carry both at 0 and come first. Without it, each cluster needs a separate packet (hop count k for cluster k). ``west_cfg_reject`` of each cluster is 1 when the last packet for that cluster (hop count 0 or 31) was rejected. Packets are sent only between batches. The hop rule and the timing of the first batch after a packet are given in Muskoka-HXU interface, section Configuration. The first batch after ``rst_fab_n`` starts only once every core of the cluster has seen its ``core{i}_in_ready`` rise (Muskoka-HXU interface, section Resets).

Supply and IR drop
------------------

The block has one supply, VDD and VSS, without power switching. Its supply pins are the M7 straps of the top grid, which the chip joins from M8. The static IR drop limit is 2.5% per rail from those pins to any cell (Muskoka-HXU specification, section Power grid and IR drop):

.. list-table::
   :header-rows: 1

   * - level
     - share of the 2.5%
     - from
     - to
   * - top grid
     - 1.5%
     - the M7 supply pins
     - each top cell, SRAM and the partitions' M6 straps
   * - partition grid
     - 1.0%
     - the partition's M6 straps
     - each partition cell
   * - chip
     - none
     - the chip's supply
     - the M7 supply pins

The two levels take the whole 2.5%, so the drop in the chip down to the M7 pins must be budgeted by the chip outside it. The analysis counts 4 mW for each of the 16 SRAMs, 64 mW in all. The standard-cell power and both drops are taken from the whole sign-off run of each level recorded in runs/. The clean ``make signoff`` at commit 0058c35 gave 0.47% in the partition at 11.4 mW and 0.75% in the top grid at 225.5 mW (run ``signoff_0058c35``).

Scan
----

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. No chain mixes clock domains:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - shift clock
     - length (run ``signoff_0058c35``)
   * - 2i (0 to 14)
     - core side of partition i
     - clk_scan through the partition's core clock mux
     - 2,546
   * - 2i+1 (1 to 15)
     - fab side of partition i
     - clk_scan through the fab clock mux and the partition's regional gate
     - 2,516
   * - 16, 17
     - the top's flops, west and east half
     - clk_scan through the fab clock mux
     - 3,373 each

The lengths are those of the final netlists of run signoff_0058c35. The scan shift check (``make scan-shift-top``) traces every chain of the final netlist with ``scripts/scan_chains.py`` and writes its length and its parity to its chain file, which is the reference for the tester. Every scan flop has an inverted output, and a chain's ``scan_out`` shows the bit shifted in as many cycles before as the chain has flops, inverted when the chain's parity is 1.

To shift, ``scan_mode`` and ``scan_en`` are both set to 1 and held for the whole shift, ``clk_fab`` is held low, and ``clk_scan`` runs at up to 100 MHz. Each clock mux then selects ``clk_scan`` and every regional and root gate is held open through its test enable. In functional mode both controls must be 0 and ``clk_scan`` held low. ``scan_en`` is held by case analysis in both modes and reaches the top's flops through a buffer tree, so it must be static within each mode.

Clock gating
------------

Each partition has a regional gate on its ``clk_fab`` pin and a root gate on its clk_core tree, and each bank has a regional gate, 16 regional gates in the trunk and 8 root gates in all. The chip has no control over them, and gating shows at the ports only as latency.

.. list-table::
   :header-rows: 1

   * - gate
     - open while
   * - partition gate on ``clk_fab``
     - the partition's synchronized ``wake`` is high, ``fab_busy`` or ``core_reset`` is high, granted rows of the core are unread, or a grant change is pending
   * - bank gate
     - any of the three requesters of the bank has work
   * - core root gate
     - ``in_valid`` is high, the core side holds a beat or an unfreed ingress entry, the egress FIFO holds a beat, the core side is in reset or flushing, or ``in_ready`` has not yet been high at a clk_core edge since the last flush

``wake`` is a level, not a pulse. It is a clk_core register of the partition that stays high while the ingress FIFO holds a beat that the fab side has not freed, and the tracker takes it through a two-flop synchronizer. Every ready and arbiter grant that faces a gated region is ANDed with that region's enable flop, so no beat is lost at a closed gate. A core's first beat after an idle period is taken one clk_core cycle late at its closed root gate, and a link beat into a closed bank still lands within the 4 edges above. The partition's closed fab gate opens only once ``wake`` has crossed its synchronizer, so that beat leaves toward the banks and link outputs a few cycles later still, as given in Muskoka-HXU interface, section Clock gating, as seen at the ports. The enable flops reset to open, and the gates stay open during a reset and for two cycles after it. With every core idle, every gate closes within 20 clk_fab cycles with clk_core at 1.1 GHz. The rules are given in Muskoka-HXU specification, section Regional gates and enables.

Hand-off views
--------------

``make handoff`` collects the hand-off views in ``build/handoff/`` from the final routed databases of both levels. Each view is made by the stage named in the table, and the target given with it rebuilds the view together with everything it depends on. Every timing model is written in a session with only its corner loaded, from the functional constraints without the input drivers, because a driving cell would otherwise be counted into every arc. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corners or modes
     - made by
     - rebuilt with
   * - GDS
     - ``hxu_top.gds``
     -
     - the GDS merge of the routed top with the kit's cells and the partition's GDS
     - ``make gds-top``
   * - abstract LEF
     - ``hxu_top.lef``
     -
     - the view stage of the top, from its final database
     - ``make views-top``
   * - timing model (Liberty)
     - ``hxu_top_ss.lib``, ``hxu_top_tt.lib``, ``hxu_top_ff.lib``
     - SS, TT, FF, ``func``
     - the view stage of the top, each corner with the partition's model of that corner
     - ``make views-top``
   * - netlists
     - ``hxu_top.v``, ``hxu_port.v``
     -
     - the finishing stage of each level
     - ``make final-top``, ``make final-port``
   * - SPEF
     - ``hxu_top_ss.spef``, ``hxu_top_ff.spef``, ``hxu_port_ss.spef``, ``hxu_port_ff.spef``
     - SS, FF
     - the extraction of each level's final database. The kit has one extraction model, so both corners' files hold the same wires. The partition's files are read once for each instance in flat timing
     - ``make spef-top``, ``make spef-port``
   * - SDC
     - ``hxu_top.func.sdc``, ``hxu_top.shift.sdc``, ``hxu_port.func.sdc``, ``hxu_port.shift.sdc``
     - ``func``, ``shift``
     - the constraints each level is built and signed off with, one file for each mode, the partition's with its input drivers
     - ``make handoff``
   * - abstract LEF
     - ``hxu_port.lef``
     -
     - the view stage of the partition, from its final database
     - ``make lef-port``
   * - timing model (Liberty)
     - ``hxu_port_ss.lib``, ``hxu_port_tt.lib``, ``hxu_port_ff.lib``
     - SS, TT, FF, ``func``
     - the view stage of the partition
     - ``make lib-port``
   * - pin-order file
     - ``hxu_top.pin_order``
     -
     - the pin-order generator, from the rule under Pins and pin order. ``pin_order.rpt`` beside it is the check that the routed top's pins follow it
     - ``make handoff``, ``make check-pin-order``
   * - trunk report
     - ``build/flat/trunk.csv``, ``build/flat/trunk.txt``
     - SS, FF
     - flat timing of both levels and the idle power analysis: clk_fab arrival at each of the 16 regional gates and the 8 partition ``clk_fab`` pins, insertion delay and skew to each flop and SRAM clock pin, and the idle power ratio (idle over sustained standard-cell power)
     - ``make trunk-report``

Open items and estimates
------------------------

Both levels give SIGNOFF PASS in the clean ``make signoff`` at commit 0058c35 (run signoff_0058c35 in runs/), and flat timing meets every target there. The figures in this section come from that run unless a row names another run. These items are open:

.. list-table::
   :header-rows: 1

   * - item
     - state
     - source
   * - bank throughput at FIFO_DEPTH 4
     - 75.30 clk_fab cycles per row against 66 (64.48 at the design's depth of 7), set by the egress credit loop through its two synchronizers
     - ``make bench-depth BENCH_DEPTH=4``
   * - surviving mutants of the top
     - ``u_east_skid.spare_packet_q`` stuck at 0, because the spare entry never holds a packet within the interface
     - run mutants_6ca5c93

These figures rest on estimates:

- The SRAM has a typical-only timing view, derated by 10%, so every timing figure that involves an SRAM is an estimate.
- The SRAM power is taken as 4 mW each in the IR drop analysis.
- The idle power ratio (8.02% at TT, run signoff_0058c35) rests on activity from the RTL.
- The partition's core-port budgets come from strip delays on the first placement of the top, which are about 11 ps tighter than the second placement's.
- Scan capture (``scan_en`` at 0 with ``scan_mode`` at 1) is neither constrained nor simulated. Only shift is checked.

The SRAMs are the kit's ``fakeram_256x128``, which has no layout. The top GDS holds each SRAM as an empty cell of that name, and a chip that uses real memories must replace it. The top's views come from the layout that signed off in run signoff_0058c35.
