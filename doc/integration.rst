Muskoka-HXU integration notes
=============================

One ``hxu_top`` is placed beside the core row of each cluster, with its long south edge toward the eight cores. The outline is about 810 x 135 um (estimate, from Muskoka-HXU specification, section Floorplan). All ports are on the south edge except ``clk_fab``, which enters at the middle of the north edge. The core ports run west to east in core order, and the west and east cluster links sit at the two ends. The block routes M1 to M7, so M8 and above are free for the chip. Ports and their behaviour are specified in Muskoka-HXU interface.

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
     - the extraction of each level's final database; the kit has one extraction model, so both corners' files hold the same wires, and the partition's is read once for each instance in flat timing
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
     - the pin-order generator, from the rule under Chaining and pins; ``pin_order.rpt`` beside it is the check that the routed top's pins follow it
     - ``make handoff``, ``make check-pin-order``
   * - trunk report
     - ``build/flat/trunk.csv``, ``build/flat/trunk.txt``
     - SS, FF
     - flat timing of both levels and the idle power analysis: clk_fab arrival at each of the 16 regional gates and the 8 partition ``clk_fab`` pins, insertion delay and skew to each flop and SRAM clock pin, and the idle power ratio (idle over sustained standard-cell power)
     - ``make trunk-report``

The SRAMs are the kit's ``fakeram_256x128``, which has no layout. The top GDS holds each SRAM as an empty cell of that name, and a chip that uses real memories must replace it. The SRAM timing is typical-only, derated by 10%, so every timing figure that involves an SRAM is an estimate.

Chaining and pins
-----------------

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

Within each port the pins run in ascending bit order as data, then tag, then handshake, and the ports run west to east in core order. The cores abut the south edge, so their pins must follow the pin-order file.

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

A broadcast sets the border bits of every cluster, so it must carry both at 0 and come first. Without it, each cluster needs its own packet (hop count k for cluster k). ``west_cfg_reject`` of each cluster shows whether the last packet applied there was rejected. Packets are sent only between batches, and the hop rule and the timing of the first batch after a packet are given in Muskoka-HXU interface, section Configuration.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - what the chip supplies
   * - ``clk_fab``
     - middle of the north edge
     - 1.0 GHz
     - the cluster clock spine, common to all clusters, because the links are synchronous on clk_fab
   * - ``clk_core0`` to ``clk_core7``
     - beside each core port, south edge
     - up to 1.1 GHz
     - the DVFS clock of core i, the same net that clocks the core's port registers, asynchronous to clk_fab and to the other cores
   * - ``clk_scan``
     - as in the pin-order file
     - 100 MHz
     - shift clock, used only with ``scan_mode`` and ``scan_en`` at 1

The insertion delay of clk_fab inside the block is at most 595 ps, and the trunk report will give its value at SS and FF for balancing the spine. The spine's skew between the ``clk_fab`` pins of two neighbor clusters counts against the link budgets below.

Resets
------

``rst_fab_n`` and ``rst_core0_n`` to ``rst_core7_n`` are active low, assert asynchronously, and are released inside the block through two-flop reset synchronizers, so they may come from any source. The clock of a domain must run while a reset that reaches it is released. Because ``rst_fab_n`` also resets the core side of each partition, all eight ``clk_core{i}`` must run as well while it is released. ``rst_fab_n`` returns the configuration to its reset value, so the packets under Border configuration must be sent again after it. What each reset does at the ports is given in Muskoka-HXU interface, section Resets.

Port budgets
------------

The block is signed off against these budgets, and the chip must meet them:

.. list-table::
   :header-rows: 1

   * - ports
     - budget, input and output
     - minimum
     - reference edge
     - reason
   * - ``core{i}_*``
     - 400 ps of clk_core{i}
     - 0 ps
     - the ``clk_core{i}`` pin
     - the cores abut the south edge
   * - ``west_*``, ``east_*``
     - 500 ps of clk_fab
     - 0 ps
     - the mean clk_fab arrival at the link port registers
     - the neighbor cluster is one channel away

An input must arrive no later than the budget after the reference edge. At an output, the chip's part of the path (the wire, the receiver's logic and its setup) must take no more than the budget. Sign-off assumes ``BUFx2_ASAP7_75t_R`` driving each input, and output loads of 4 fF at core ports and 15 fF at link ports. The link path between two clusters is checked in chip-level timing from the netlists and SPEF, with the spine skew included.

Supply and IR drop
------------------

The block has one supply, VDD and VSS, without power switching. Its supply pins are the M7 straps of the top grid, which the chip joins from M8. The static IR drop limit is 2.5% per rail from those pins to any cell, split into 1.0% inside a partition and 1.5% in the top grid. The chip's own drop down to the M7 pins is not part of this share. The analysis counts 4 mW for each of the 16 SRAMs. The standard-cell power will come from the workload run and has not been measured yet.

Scan
----

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. Chains 2i and 2i+1 pass through partition i (core and fab domain), and chains 16 and 17 are the top's. In shift mode ``scan_mode`` and ``scan_en`` are both 1, each clock mux selects ``clk_scan`` and each clock gate is held open. The scan ports have a budget of 2 ns in shift mode. In functional mode both controls must be 0.

State of the views
------------------

The partition is signed off. The top's whole sign-off run has not passed yet and flat timing still misses, so the top's views are preliminary, and every figure in this document that involves the top stays an estimate until that run passes.
