Muskoka-HXU specification
=========================

The Muskoka-HXU halo-exchange unit sits beside the core row of one NPU cluster. The accelerator has 16 clusters of eight cores. Each core owns a horizontal strip of a feature map, streams rows through a chain of up to four fused layers, and after each layer sends its new edge rows to the unit. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and grants a core the credit for layer n+1 once both neighbors' layer-n rows are in its bank. The core then reads its halo rows back through its port. The two end cores also exchange rows with the adjacent clusters over 256-bit west and east cluster links, and configuration packets arrive in-band on the west link.

The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as eight copies of one hardened port partition under a top level. Ports, encodings, the configuration fields and the visible effect of each register are specified in Muskoka-HXU interface. Figures marked (estimate) rest on a structural count, on RTL activity or on the typical-only SRAM model.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - placed cells
     - contents
   * - partition
     - ``hxu_port``
     - ``u_port0`` to ``u_port7``
     - 22,000 each planned, at depth 7 21,474 placed and 24,895 routed (run signoff_0058c35)
     - core-side stream registers, tag checks, ingress FIFO with one write side and two read sides, egress FIFO with zero fill, credit synchronizer, core clock mux, core root gate and its ungated group
   * - top
     - ``hxu_top``
     - 1
     - 17,000 planned, 29,920 synthesized, 79,230 placed and 85,840 routed (run signoff_0058c35)
     - halo router and bank arbiters, eight ring banks, dependency tracker, configuration decoder, west and east link logic, fab clock mux, 16 regional gates, clock trunk

The top contains these units:

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - clock
   * - halo router and bank arbiters
     - ring write and read pointers, one three-way arbiter and write mux per bank, read sequencing and tag regeneration
     - clk_fab, behind the bank gate
   * - ring banks (8)
     - two ``fakeram_256x128`` each, written and read at one address as 256 words of 256 bits
     - clk_fab, behind the bank gate
   * - dependency tracker
     - complete row counts, next-layer numbers, grant counters, wake synchronizers, the 16 regional gate enable flops and a copy of each for the logic that faces its gate
     - clk_fab, ungated
   * - configuration decoder
     - configuration registers and their middle copy, packet hold until idle, hop rule, forward relay, ``cfg_load`` toggle, ``west_cfg_reject``
     - clk_fab, ungated
   * - west and east link logic
     - capture registers and three-beat input buffers, row checks and error pulses, two-entry output buffers with the forward mux in front of the east one
     - clk_fab, ungated
   * - fab clock mux
     - selects clk_fab or clk_scan, placed beside the ``clk_fab`` pin
     -
   * - regional gates (16)
     - one per partition ``clk_fab`` pin and one per bank
     - trunk

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit behind the wrappers ``hxu_sram_256x128``, ``hxu_clock_gate``, ``hxu_clock_mux``, ``hxu_sync`` and ``hxu_reset_sync``. The RTL has one module per file.

The dual-clock FIFOs count their pointers modulo 2 x ``FIFO_DEPTH`` in a cyclic Gray code taken from the middle of the 4-bit reflected code. A FIFO of depth d uses codes 8-d to 7+d (codes 2 to 13 at depth 6). Because these two end codes differ only in the top bit, each step changes one bit, the wrap included, at every depth from 4 to 7.

``FIFO_DEPTH`` is the sizing parameter (7, with 4 to 7 accepted). Each entry of depth adds about 2,500 synthesized cells per partition (16,280 at depth 6 and 18,760 at depth 7, with 5,049 flops at depth 7). The depth was set to 7 because it comes nearest the planned 22,000 placed cells per partition. No logic is added to reach a size. RVT is the base flavor for flops, the clock tree and the constraints' driving cell. LVT and SLVT are used where timing needs them.

Data flow
---------

Core i sends rows of L beats (32 at reset) at up to one beat per clk_core cycle. The beat is registered at the port, checked, and written into the ingress FIFO. On the clk_fab side the FIFO has two read sides, one toward bank i-1 (west) and one toward bank i+1 (east), and an entry is freed when both have read it. Each read side drives a registered 272-bit bus of data and tag to the top. The west read side of partition 0 feeds ``west_out`` and the east read side of partition 7 feeds ``east_out``, each through a link output buffer. A read side whose neighbor is configured as a border retires each beat on arrival and does not drive its bus, so the FIFO cannot fill behind a link without a receiver.

Each bank has three requesters: a write from its west source (partition i-1, or ``west_in`` for bank 0), a write from its east source (partition i+1, or ``east_in`` for bank 7), and a read for core i. The bank makes one access per clk_fab cycle. A loaded bank therefore spends 32 cycles writing and 32 reading for each 32-beat row, which sets the throughput at 64 bank cycles per row. Read data, with a tag regenerated from the ring state, goes to the egress FIFO of partition i, which returns it on the out stream at up to one beat per clk_core cycle. For a core at the outer border of the cluster the egress path writes zero beats in place of the missing neighbor's rows, without an SRAM access.

Ready signals at the ports come from flops, so each receiving side keeps room for the beats already in flight. The bank read side holds credits for egress FIFO space, because the SRAM answers a cycle after the request.

Pipeline
~~~~~~~~

Edges are counted from the first register of each path. Where a path crosses to the other clock, its next edge is the first edge of that clock, which adds up to one cycle of it. Each path assumes open gates and no contention, except where stated.

.. list-table::
   :header-rows: 1

   * - path
     - edge
     - clock
     - stage
   * - core port to bank
     - 1
     - clk_core
     - input register takes the beat
   * -
     - 2
     - clk_core
     - tag check, FIFO entry and write pointer written
   * -
     - 3, 4
     - clk_fab
     - write pointer through the two-flop Gray synchronizer
   * -
     - 5
     - clk_fab
     - read mux into the output register of each read side, first beat of a row marked kind 2
   * -
     - 6
     - clk_fab
     - arbiter grant and write mux (combinational), SRAM captures the write
   * - link port to bank
     - 1
     - clk_fab
     - capture register takes the beat
   * -
     - 2
     - clk_fab
     - head of the link input buffer takes the beat, and the bank gate enable flop is set from the capture register when the gate was closed
   * -
     - 3
     - clk_fab
     - arbiter grant, SRAM captures the write
   * -
     - 4
     - clk_fab
     - SRAM captures the write when the link was granted in the two preceding cycles while another requester waited
   * - read side to link port
     - 1
     - clk_fab
     - output register of partition 0 or 7 (edge 5 of core port to bank)
   * -
     - 2
     - clk_fab
     - link output buffer takes the beat and drives ``out_valid``
   * - bank to core port
     - 1
     - clk_fab
     - read request registered
   * -
     - 2
     - clk_fab
     - arbiter grant, SRAM captures the read address
   * -
     - 3
     - clk_fab
     - read data (218 ps after edge 2) and regenerated tag written into the egress FIFO
   * -
     - 4, 5
     - clk_core
     - write pointer through the two-flop Gray synchronizer
   * -
     - 6
     - clk_core
     - output register drives ``out_valid``

The bank arbiter is combinational from registered requests to the SRAM pins. A link beat whose ring has a free slot is therefore written at most 4 clk_fab edges after the edge that accepted it (edge 1 of the link rows above) while no other requester of the bank has a request, as the neighbor cluster's tracker assumes, provided it enters an input buffer that is empty or drains at that edge. The SRAM model drives X on read data when not enabled, so read data is captured only in the cycle after a read.

Bank arbitration
~~~~~~~~~~~~~~~~

Link writes win over the other two requesters, but while another requester waits a link is not granted in a cycle that follows two cycles in which it was granted, so it holds at most two cycles in three and the other requesters are not starved. A link alone on its bank is granted in every cycle, so an uncontended burst lands at the link's full rate. Otherwise the three requesters are served round robin, and the last one served has the lowest priority.

Each ready and each arbiter grant that faces a gated region is ANDed with a copy of that region's gate enable flop, which is on an ungated clock. The enable flop itself stands beside its gate, and the copy, which takes the same next value, is placed among the logic that faces the gate. A transfer thus completes only on an edge that the receiver sees. Waking costs one cycle at a root gate or a bank gate. A partition's fab gate opens only after ``wake`` has crossed the tracker's synchronizer and set the enable flop, and the ingress write-pointer synchronizer behind that gate starts only then, so a core's first beat after an idle period leaves its partition about one clk_core and three clk_fab cycles late (Muskoka-HXU interface, section Clock gating, as seen at the ports). The outcome of each case where requests meet is listed in Muskoka-HXU interface, section Cases where requests meet.

Link ports
~~~~~~~~~~

Each link port is registered beside its pins, so that the 500 ps budget of a link input or output ends at a flop and does not reach the fenced link logic, a partition pin or a bank.

Each link input takes ``in_data``, ``in_tag`` and ``in_valid`` into a capture register with no logic in front of it. The capture register also samples the port's ``in_ready``, so it holds a beat only when the edge that took it saw ready high. The beat enters the link input buffer at the next edge. ``in_ready`` is registered from the buffer count after each edge, so a beat can be in the capture register and one more can be accepted before a falling ready is seen. The buffer therefore holds three beats (the head and two behind it), and ready is high while it holds at most one beat after the edge. A bank that takes a beat at every edge keeps the count at one, so the capture stage costs no throughput. The capture valid also wakes the gate of bank 0 or 7, in parallel with the move to the head, which keeps the link within the 4 edges of the pipeline table.

Each link output leaves from a two-entry output buffer (skid buffer). Its valid, data and the ready that it gives upstream are flops, and ``out_ready`` reaches only its load enables and that ready flop. The upstream ready is high while the second entry is empty, so an output passes one beat per cycle while ``out_ready`` stays high. Toward partition 0 or 7 the ready is ANDed with the partition's gate enable copy and the link's reset copy, and the partition's valid with its gate enable copy. ``west_out_valid`` and ``east_out_valid`` are ANDed with the link's reset copy. The forwarded packet and partition 7's east read side share the east buffer, and the packet takes precedence.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - place
   * - ``u_west_capture``, ``u_east_capture``
     - ``hxu_link_capture``
     - beside the link input pins, outside the link fence
   * - ``u_link_west``, ``u_link_east``
     - ``hxu_link_in``
     - link fence
   * - ``u_west_skid``, ``u_east_skid``
     - ``hxu_link_skid``
     - beside the link output pins, outside the link fence

Rows and tags
~~~~~~~~~~~~~

Tags are ``{layer[1:0], kind[1:0], row[11:0]}``. A core sends each row with kind 0. The partition marks the first beat of each row as kind 2 when it leaves on a bus, and the link outputs carry the buses unchanged, so every halo row on the partition buses and the cluster links starts with a kind 2 beat. A link receiver that sees a kind 2 beat while a row is partly written discards the partial row, reports an error and starts a new row. After ``rst_fab_n`` it discards halo beats until a kind 2 beat arrives. A reset in one cluster therefore cannot leave a partial row in its neighbor that later beats complete. The checks at each port and the error reporting are given in Muskoka-HXU interface, section Tag checks and errors.

Configuration
~~~~~~~~~~~~~

A configuration packet (kind 1) is accepted only on ``west_in``. It carries a hop count and the fields listed in Muskoka-HXU interface, section Configuration. Packets are sent between batches. A packet is held at the head of the west link, with ``west_in_ready`` low, until the tracker reports the cluster idle. It is then applied, forwarded or both in one clk_fab cycle, by this rule:

.. list-table::
   :header-rows: 1

   * - hop count on arrival
     - applied
     - forwarded on ``east_out``
   * - 0
     - yes
     - no
   * - 31 (broadcast)
     - yes
     - yes, unchanged
   * - 1 to 30
     - no
     - yes, decremented by one

A packet is not forwarded when the east border bit of the cluster, after the packet has been applied, is set. The count of a forwarded packet is at least 1 before the decrement, so it cannot wrap into the broadcast value, and a chain of up to 16 clusters can be addressed. A forwarded packet leaves on ``east_out`` between rows.

A packet whose ring split does not fit 256 words is rejected and reported on ``west_cfg_reject``. The core side of each partition loads the new layer count and row length on a synchronized strobe (``cfg_load`` toggles once per applied packet) and does not sample the configuration wires directly.

The configuration registers stand beside the west link, which reads them, and the configuration reaches the rest of the die through register stages, so that no register-to-register path spans more than about half the die (470 um). Every stage takes the values and the apply strobe at one edge, so the apply stays atomic at each bank.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - edge (the apply edge is 1)
     - feeds
   * - configuration registers
     - west link region
     - 1
     - west link, partition 0 (west border), banks 0 to 3
   * - middle copy
     - middle region, between banks 3 and 4
     - 2
     - banks 4 to 7, ``cfg_layers``, ``cfg_row_length`` and ``cfg_load`` of every partition
   * - bank copy
     - each bank
     - 2 (banks 0 to 3), 3 (banks 4 to 7)
     - the bank's ring tables, and for bank 7 the east link and partition 7 (east border)

A bank reloads its ring tables in the two cycles after it takes the strobe. Banks 0 to 3 are therefore busy applying when the first beat behind the packet reaches the head of the west link, and the east half applies one cycle later, while the cluster is still idle. The tracker opens the bank gates one cycle after the first idle cycle of a waiting packet, which is before the strobe reaches any bank.

A forwarded packet is copied at the west link, passes a middle register and waits in a relay register at the east end, from which it enters the east link output buffer. The west link and the apply see the relay and the packet in that buffer through a register in the middle, so ``west_in_ready`` rises two cycles after the forwarded packet leaves on ``east_out``. The east link sees a packet from the cycle after ``west_in`` accepted it, through a middle register and one at the east end. A packet is applied only while both link output buffers are empty. The output gating of each link uses a separate copy of the synchronized fab reset, which is cleared by ``rst_fab_n`` and released one cycle after the synchronizer.

Ring banks and tracker
----------------------

Each bank is two ``fakeram_256x128`` macros written and read at one address, 256 words of 256 bits. The configured ring split divides the words among up to four layers and the two sides of each layer, as given in Muskoka-HXU interface, section Ring layout. The router keeps a write pointer and a read pointer per bank, layer and side. A first beat that would overrun unread data waits, and its source's ingress FIFO fills behind it.

The tracker counts complete rows per bank, layer and side. It grants layer n+1 to core i when both sides of layer n in bank i hold the halo depth H in complete unread rows. A border side counts as complete. A grant waits until the previous halo set of that bank has been read. The grant count of each core is a 4-bit Gray counter in a clk_fab register, which the partition synchronizes to clk_core and presents as ``credit[3:0]``.

Egress space is tracked with a freed count. The partition returns ``from_bank_freed``, a 4-bit count modulo 16 of egress entries freed, from a register. The read side of bank i keeps the number of beats it has written, and sends a beat only while fewer than ``FIFO_DEPTH`` are unfreed. A count is used instead of a pulse because a pulse held in a register behind a closed gate would be counted again in each cycle while the gate stays closed.

Protocol models
~~~~~~~~~~~~~~~

Because the credit and ring protocol is the ordering rule of the block, it is model-checked in Murphi (rumur) before the router and tracker RTL are written. One model covers the messages with three cores, two layers and a ring of two rows. The other follows the bank pipeline cycle by cycle. They check that no grant precedes its rows, that no unread row is overwritten, that rows stay in order, and that nothing deadlocks, resets and configuration included. ``make model`` runs them, and both report no error. The models, what they leave out and the decisions they forced are described in Muskoka-HXU protocol models.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size
     - timing
     - pins and supplies
   * - ``fakeram_256x128`` (kit)
     - 16, two per bank
     - 16.72 x 84.0 um
     - typical Liberty only, 218 ps clock to output, 50 ps setup and hold at each corner
     - 267 signal pins on one long edge on M4 at 0.288 um pitch, M1 to M4 obstructed, supplies as horizontal M4 stripes

The typical-only view is derated by 10% in timing, and every figure that rests on it is an estimate.

The SRAMs stand upright (R0, MY, MX or R180) and are not turned by 90 degrees, because the fins and gates of a FinFET process run one way across the die. The two SRAMs of a bank face each other with their pin edges: the west one is placed MY and the east one R0, and the bank and router logic sits between them. The M4 pins then escape sideways, in the routing direction of M4, into that strip.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - top source
     - partition pin
     - notes
   * - ``clk_fab``
     - 1.000 ns
     - port ``clk_fab``, middle of the north edge
     - ``clk_fab``
     - main clock, from the cluster clock spine, trunk with 16 regional gates
   * - ``clk_core0`` to ``clk_core7`` (top), ``clk_core`` (partition)
     - 0.909 ns
     - ports beside each core port on the south edge
     - ``clk_core``
     - DVFS clock of the core, asynchronous to clk_fab and to each other
   * - ``clk_scan``
     - 10 ns
     - port ``clk_scan``
     - ``clk_scan``
     - shift mode only

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, each clock mux selects clk_scan, and each regional and root gate is held open through its test enable. Generated clocks, if any, are named with their clock's name as prefix.

Clock budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay limit
     - split (estimate)
     - skew limit
   * - clk_fab, block pin to each flop and SRAM clock pin, partitions included
     - 595 ps
     - mux 25, trunk 250, regional gate 45, partition or bank leaf tree 200 (520 ps, 75 ps margin)
     - 100 ps
   * - clk_core, partition pin to each core flop
     - 350 ps
     - mux 25, root gate 45, tree 150 (220 ps, 130 ps margin)
     - 80 ps

The SRAM clock pins may be tapped up to 50 ps ahead of the bank registers, to meet the SRAM's 50 ps hold with few buffers. That offset is spent inside the 100 ps skew limit, which leaves 50 ps for the leaf trees and the trunk across SS and FF. On clk_core the port registers take the earliest branch of the tree, and their offset counts within the 80 ps.

The slew at a register clock pin is limited to 60 ps at TT. The tree is built and repaired at SS, where a clock pin's slew is higher by a factor that grows with the share of wire in it. On the first routed top the TT slew was 0.68 to 0.83 times the SS slew at the same pins. A TT aim of 54 ps (10% margin) divided by the highest ratio gives the SS aim of the leaf trees:

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - TT aim
     - 60 ps limit less 10%
     - 54 ps
   * - TT over SS slew at a clock pin
     - highest on the first routed top
     - 0.83
   * - SS aim of the leaf trees
     - 54 ps / 0.83
     - 65 ps

Every leaf buffer stands in the region of its sinks, and each SRAM clock pin has a dedicated buffer beside it.

Trunk
~~~~~

The fab clock mux sits beside the ``clk_fab`` pin. From there the trunk is a buffered binary tree whose three levels split the strip of partition columns in halves, quarters and eighths. With a column pitch of 104.3 um the root reaches the center of each half after 208.5 um, of each quarter after a further 104.3 um, and of each column after a further 52.1 um, so every column tap lies about 365 um of horizontal wire from the root (from the floorplan below). The spine runs along the band between the SRAMs and the north edge, and drops into each column to its two regional gates.

The tapping points between equal buffered nodes are placed by exact zero-skew merging under the Elmore delay (Tsay, "An exact zero-skew clock routing algorithm", IEEE TCAD 12(2), 1993). That merge needs subtrees of zero skew and balances only wire, whose delay does not scale with the corner. It is therefore not used between unequal branches. Each column tap feeds two regional gates, one for the partition's ``clk_fab`` pin and one for the bank, and these two branches are matched by equal buffer stages. The bank's leaf tree is built to the insertion delay of the partition at SS and FF, taken from the partition timing view. The partition's ``clk_fab`` pin is driven that much early, so that its registers line up with the top's. The always-on fab logic (tracker, configuration decoder, link logic, gate enable flops) hangs on ungated branches. Trunk buffers are placed by script before clock tree synthesis, which then builds only the leaf trees below the gates.

The trunk buffers, the column buffers of the always-on branches and the drivers of the partitions' ``clk_fab`` pins are LVT. With RVT cells there, flat timing put the partitions' registers 617.3 ps after the ``clk_fab`` pin at SS, over the 595 ps limit, because the fab trees of the partitions come after the trunk (run record Top: low-threshold clock trunk). The leaf buffers that launch link outputs with less than 60 ps of estimated slack after the tree are LVT as well, because those paths run about 150 um from the link fence down to their pins and read far worse routed than placed.

Regional gates and enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each regional gate is an ``hxu_clock_gate`` on an ICG cell. Its enable flop belongs to the tracker and is placed beside the gate on an ungated leaf. The enable path runs in one cycle from a late leaf clock (about 520 ps) to the gate's early trunk clock (about 275 ps), so it loses about 245 ps of the period. The flop sits beside the gate to keep the rest short, and the estimated slack is about 600 ps.

.. list-table::
   :header-rows: 1

   * - gate
     - count
     - open while
   * - partition gate on ``clk_fab``
     - 8
     - the synchronized ``wake`` is high, ``fab_busy`` or ``core_reset`` is high, granted rows of the core are unread, or a grant change is pending
   * - bank gate
     - 8
     - any of the three requesters of the bank has work
   * - core root gate (in the partition)
     - 8
     - ``in_valid`` is high, the input register or the tag check holds a beat, the ingress FIFO is not empty as the core side sees it (which covers ``wake``), the egress FIFO holds a beat, the core side is in reset or flushing, or ``in_ready`` has not yet been high at a clk_core edge since the last flush. A credit or configuration change needs no term, because its synchronizers are on the ungated clock.

The root gate of each partition is enabled from a small ungated clk_core group that holds the port handshake qualifiers, the credit synchronizer, the egress pointer synchronizer and the ``cfg_load`` synchronizer. The configuration strobe must be in that group because the core side has to use a new configuration from the fourth clk_core cycle after it is applied, while its root gate may be closed.

The partition's ``wake`` is a clk_core register that stays high while the ingress FIFO holds a beat that the fab side has not freed. A level is used because a single-cycle ``in_valid`` could otherwise open the partition gate only until its pulse had passed, and strand the last beat of a row behind the closed gate. The root gate stays open while ``wake`` is high, so the read pointer synchronizer keeps running until the fab side has freed each beat.

Each gate enable flop resets to open. A gated domain thus sees clock edges during its reset and for two cycles after it, and the tracker closes idle gates only after that.

Resets
------

``rst_fab_n`` resets the fab domain of the whole block and the core side of each partition. ``rst_core0_n`` to ``rst_core7_n`` reset the core side of one partition each. The fab domain and a core side reset by its own ``rst_core{i}_n`` assert asynchronously and release through ``hxu_reset_sync``. The core side takes the fab reset from the partition's synchronized fab reset through an ``hxu_sync`` on clk_core, so both its assertion and its release fall on clk_core edges, and the release comes at least two clk_core edges after the fab side's. The core side's reset is the AND of the two. Its control flops and the masks on ``in_ready``, ``out_valid``, ``credit`` and ``in_error`` use that one signal, so the ports fall on the edge at which the logic behind them enters reset, and no port accepts a transfer while that logic is in reset. A running core whose ``rst_core{i}_n`` is not asserted therefore never sees a port output change between its clock edges. What each reset does at the ports is given in Muskoka-HXU interface, section Resets.

A fab reset reaches the fab side at once and the core side two or three clk_core edges later. The fab pointers are reset at a clk_fab edge after the fab side's reset has asserted, so the core side's pointer synchronizers show them no earlier than its reset synchronizer shows the reset, and the core side does not read a fab pointer that jumped back to zero. A late synchronizer can reverse the two by one edge, and the port's reset mask then hides the register that loaded. The core side's pointers are reset by the fifth clk_core edge after the assertion at the latest, and ``rst_fab_n`` must last that long, so that they are reset before the fab side leaves reset. The fab side flushes after its reset with its reads held (``flush_fresh``) until the core side has finished the handshake, so a stale core pointer in its synchronizers is never used. A core reset that overlaps a fab reset only keeps the core side in reset longer, because the pointers and the flush state follow the fab reset alone.

The fab side of a partition learns of a core reset through a synchronizer and flushes synchronously, so its buses to the running top change only at clock edges. A core reset of partition i alone discards its egress FIFO. Its ingress FIFO keeps the rows that core i completed, because the core cannot tell which of them were counted, and they drain to both neighbor banks. The beats of the open row are dropped. The core side counts them (``partial_beats``, up to the FIFO depth plus one) and holds the count still from its last write, and the fab side retires that many entries from the end of the FIFO unread and withdraws such a beat from an output register. Only then does the partition raise ``core_reset``, on which banks i-1 and i+1 rewind the ring write pointers of that source to the last whole row, so no row of mixed old and new beats is counted. The grant count of core i is kept. Bank i grants core i no set from the end of a flush, after either reset, until the core side has raised ``in_ready`` and the fab side has seen that edge through a synchronizer, so the credit at that edge counts every discarded set and no delivered one.

A flush drains a FIFO one entry per cycle. The reading side steps its pointer until it meets the synchronized write pointer, delivering or dropping each entry. No reset of one domain alone loads a pointer that crosses to the other domain, because a jump would change several Gray bits at once and the other side could sample a code that was never written. ``rst_fab_n`` resets the pointers of both sides together, so clk_core must run in each partition while it is asserted and released.

Storage flops have no reset. Control flops have a synchronous reset from the synchronizer of their domain, so the scan flops need no asynchronous reset.

Floorplan
---------

The sizes follow from the synthesized and placed partition, the SRAM height and the top's placed cells. The figures below come from the first placements at ``FIFO_DEPTH`` 7 (run records Port partition first placement and Top floorplan and first placement).

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - partition cells after placement
     - 21,308 cells with 692 taps, after scan swap and repair
     - 3,235 um2
   * - partition core area
     - 3,235 um2 / 0.58, as 208 rows of a 99.198 um core width (1,837 sites)
     - 5,571 um2
   * - partition outline
     - core and a 0.54 um and 0.432 um margin
     - 100.062 x 57.240 um
   * - SRAM area
     - 16 x 16.72 x 84.0 um
     - 22,472 um2
   * - top cell area
     - 3,097 um2 synthesized, taken as 2.1 times that once placed (taps and repair buffers on the wide buses)
     - 6,504 um2
   * - top core area
     - (6,504 + 8 x 5,727.5 + 22,472) um2 / 0.52
     - 143,839 um2
   * - port strip
     - 4 rows of 0.27 um above the core margin, then the partition halo of 1.0 um, the partition origin rounded up to 0.192 um
     - 2.688 um (partition origin)
   * - top core height
     - 2.688 (partition origin) + 57.24 (partition) + 8.0 (router strip) + 84.0 (bank) + 1.0 (halo) + 2.7 (trunk spine) - 0.54 (margin), rounded up to the SRAM grid and to rows
     - 155.25 um
   * - top core width
     - 143,839 / (155.25 - 2.112), the port strip's 2.112 um left out
     - 939.28 um
   * - top die
     - core and margins, the link regions rounded to the partition grid
     - 940.446 x 156.330 um (6.02:1), 147,022 um2
   * - partition row
     - 8 x 100.062 + 7 x 4.194
     - 829.9 um
   * - link region at each end
     - (928.06 - 829.9) / 2
     - 49.1 um

The floorplan script derives the top's outline in the same way from each synthesis, and caps the die at 147,800 um2, inside the outline goal, by narrowing the link regions. In run signoff_0058c35 the top's 4,201 um2 of synthesized cells, grown by 2.1 to 8,821 um2, and 68,292 um2 of macros asked for a core of 148,295 um2 at 52%. The cap then gives a die of 945.054 x 156.330 um (6.05:1), a core of 944.190 x 155.250 um, link regions of 57.168 um and channels of 4.194 um.

The first estimate (about 11,000 placed cells and 2,300 um2 per partition, an outline of about 810 x 135 um) was low, because every ASAP7 flop has only an inverted output and synthesis adds an inverter to each of the 5,049 flops to keep their polarity. Depth 6 placed 18,597 cells and depth 7 placed 21,308. The top synthesizes to about 19,200 cells against the planned 17,000, and timing repair on the 272-bit buses that cross a column in one cycle brings it to about 58,000 placed cells.

With the registered link stages and the synchronized core-side reset the top synthesizes to 29,920 cells (6,750 registers, sign-off's size check in run signoff_0058c35). The routed layout of that run holds these placed cells by purpose, beside the planned 17,000. ``scripts/cell_purpose.py`` writes the table from the routed DEF, and fill, decap and macros are left out.

.. list-table::
   :header-rows: 1

   * - purpose
     - cells
     - um2
   * - logic
     - 54,492
     - 7,454.8
   * - repeaters on the sideways bank buses
     - 6,532
     - 598.5
   * - hold cells
     - 4,051
     - 360.5
   * - clock tree (buffers, gates, fab clock mux)
     - 459
     - 117.4
   * - port buffers (port strip and clk_fab root)
     - 4,458
     - 491.1
   * - scan_en tree buffers
     - 755
     - 101.2
   * - taps
     - 15,093
     - 440.1
   * - total
     - 85,840
     - 9,563.6

The eight partitions (all R0, so that the pin order repeats) stand in a row along the south edge, above the port strip, with channels of about 4 um, and a link region at each end holds the link pins and link logic. The link logic is fenced from 12 um above the south edge up to the trunk spine, so that its wires to the bank cross over the SRAM along its whole height, and the fence holds the link's capture registers and output buffers too, whose flops face the pins. The reset gating of the ready and error outputs is not in the fence and stands beside the pins. The middle stages of the configuration, of a forwarded packet and of the packet flag for the east link are fenced in 24 x 40 um in the free column between banks 3 and 4, 8 um above the partition row. That fence lies over the east pins of partition 3 and the west pins of partition 4, and the strip below it holds the cells at those pins. Above each partition stands its bank: the west SRAM in MY and the east SRAM in R0, 84 um high, with the router and bank logic between them. The two SRAMs stand 20 um apart over the middle of their partition, and the 104.3 um column pitch leaves room beside the pair. A trial of one bank (run record Bank floorplan trial) routed without violations with gaps of 12 and 20 um. Each SRAM origin lies on a multiple of 0.048 um in y, because the SRAM pins lie on the M4 track grid only at such an offset. The trunk root is at the middle of the north edge, and the spine runs in the band between the SRAMs and the north edge.

The port strip holds a buffer of the top for each core port, so that every port that meets a partition pin has a buffer at the top. It is four rows high (0.54 to 1.62 um above the die edge) and runs the length of the core, and the partitions stand on it, clear of it by their 1.0 um halo. Each input runs from its pin through a ``BUFx2`` (the constraints' driving cell) to its partition pin, and each output from its partition pin through a ``BUFx6f`` to its port, since the strip's output delay is taken from the partition's output budget. Each ``clk_core{i}`` passes a ``BUFx4f`` clock buffer, and ``rst_core{i}_n`` a ``BUFx2``. The floorplan script finds the ports by their nets, as those that join a top port to a pin on a partition's south edge (4,440 ports, 555 per partition). It places the buffers in pin order from west to east, each under its pin and taking the four rows in turn, clear of the taps, and fixes them. The buffers and both of their nets are excluded from repair. A buffer then stands within 0.2 um of its pin, and its two wires run straight up on the layer of the pin. The 555 buffers of a partition take about 230 um of the 400 um of strip rows below it. A placement blockage over the strip below the partition row keeps all other cells out, because logic placed between the buffers routed along the strip and overflowed it. Every partition column carries about 555 vertical nets per 100 um through the strip on M3 and M5. Global routing of the top found no congestion in the strip (run record Top port strip). ``clk_fab`` reaches the fab clock mux through a ``BUFx4f`` root buffer, which stands fixed in the top row beside the pin, east of the mux cells.

The sideways write buses run on M6 and M7 above the SRAMs. Each column boundary is crossed by two 274-bit buses (one toward each neighbor bank), 548 wires against about 1,300 M6 tracks over the 84 um SRAM height (estimate, before power straps). The top crosses the partitions only on M7.

The north edge of a partition carries about 850 pins and the south edge about 555. The north pins are kept off the edge below the SRAMs, in three windows west of, between and east of the pair. The link regions carry about 550 pins each on 49 um of die edge, about 11 pins per um. Partition pins are on M3 and M5.

Power grid and IR drop
----------------------

The static drop limit of 2.5% per rail is split into 1.0% in a partition and 1.5% at the top, because a partition cell sees the drop of the top grid down to the partition's supply pins added to its own.

The partition grid has M1 rails and M2 to M6 straps, and its supply pins are its M6 straps. The top grid runs from M1 rails to M7 straps, which are its supply pins, and joins each partition's M6 straps through V6. Over each SRAM, M5 straps join the macro's M4 stripes and stop about 2.3 um short of its pin edge, so that vias from the pins up to M5 stay free. Each SRAM counts 4 mW in the IR analysis.

Scan
----

Flops are swapped to SDFH cells after the floorplan and stitched by location after the first global placement. A chain does not mix clock domains. Each partition has one chain per domain (core and fab), and the top has two fab-domain chains, one for the west half of the strip and one for the east half, for 18 chains at the top. No chain ends on the first stage of a synchronizer, because the scan-out wire would load the node that has to resolve metastability.

``scan_en`` is held by case analysis in both modes, so no timing repair buffers it. At the top it is distributed by a buffer tree that is built by script after placement and ahead of the clock tree: leaves of at most 16 scan enables within one region or column, branches of at most six, and a repeater at least every 100 um.

In shift mode each domain is clocked by clk_scan through its own tree, and each regional and root gate is open through its test enable. Functional paths between domains then become same-clock paths. They are cut in the shift constraints only with a stated proof (``scan_en`` selects the scan input). The port budgets in shift mode are 2 ns.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - level
     - budget (minimum 0 ps unless given)
     - counted from
   * - core ports
     - top
     - 400 ps of clk_core{i}, input and output
     - the port's clock edge
   * - core ports
     - partition
     - 410 ps of clk_core in (minimum -6 ps), 471 ps out
     - the partition's ``clk_core`` pin
   * - link ports
     - top
     - 500 ps of clk_fab, input and output
     - the mean clock arrival at the port registers
   * - fab ports
     - partition
     - see below
     - the mean clock arrival at the partition's registers

The core-port registers are inside the partitions, where the mean arrival at the top's registers does not see them, so the top's core-port budgets count from the port's clock edge. The partition's core-port budgets count from its ``clk_core`` pin, behind the port strip. Its port registers sit on the earliest branch of its core tree, and the hold buffering that this needs is added and counted inside the partition. The fab ports of the partition count from the mean arrival at its registers, which lines up with the top's registers because the partition's ``clk_fab`` pin is driven early by its insertion delay.

Core ports of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port strip delays every core signal by its buffer and wires (t_buf) and the partition's ``clk_core`` pin by the clock buffer (t_clk). An input that arrives 400 ps after the port's clock edge reaches the partition pin 400 + t_buf after that edge, which is 400 + t_buf - t_clk after the partition's clock edge. An output must reach the top pin 909 - 400 ps after the port's clock edge, so it must leave the partition pin 909 - 400 - t_buf - t_clk after the partition's edge. The partition's input budget is therefore 400 + t_buf - t_clk and its output budget 400 + t_buf + t_clk, with t_buf the latest delay over the core ports of that direction at SS. For an input t_clk is the earliest clock buffer delay at SS, which leaves the least time to the capture. For an output it is the latest, because the clock buffer delays the launch. An input can change t_buf (earliest) after the port's edge, while the partition's edge comes t_clk (latest) after it, so the partition's minimum input delay is the least of t_buf - t_clk over SS and FF. An output cannot change before the port's edge plus t_clk and t_buf, so a minimum output delay of 0 ps leaves margin. The core resets pass the strip too, but they are bounded as crossings and take no part in these budgets.

The delays were measured by ``make strip-delays`` on the placed top (``BUFx6f`` at the outputs), with derates and estimated wires:

.. list-table::
   :header-rows: 1

   * - delay through the strip (earliest / latest)
     - SS
     - FF
   * - core data and handshake inputs, port to partition pin
     - 24.7 / 33.9 ps
     - 12.4 / 15.8 ps
   * - outputs, partition pin to port
     - 24.8 / 40.1 ps
     - 11.5 / 19.0 ps
   * - ``clk_core{i}``, port to partition pin
     - 24.8 / 30.4 ps
     - 12.6 / 15.1 ps
   * - ``rst_core{i}_n``, port to partition pin (latest)
     - 40.3 ps
     - 18.8 ps

.. list-table::
   :header-rows: 1

   * - partition core-port budget
     - derivation
     - value
   * - input, maximum
     - 400 + 33.9 - 24.8, rounded up
     - 410 ps
   * - output, maximum
     - 400 + 40.1 + 30.4, rounded up
     - 471 ps
   * - input, minimum
     - 24.7 - 30.4 at SS (12.4 - 15.1 at FF), rounded down
     - -6 ps
   * - output, minimum
     - no less than 0
     - 0 ps

The strip's outputs first had ``BUFx2`` cells and reached 60.8 ps, and the budgets then took that latest output delay for the inputs as well (436 ps in, 492 ps out). A ``BUFx12f`` clock buffer was tried and came out slower (28.3 to 36.0 ps), because the port's ``BUFx2`` driver sees its larger input.

Every clk_core register of the partition sits behind the buffer at the ``clk_core`` pin and the scan clock mux, and the outputs' budget leaves the tree about 280 ps of the 411 ps inside the partition (909 ps less the 471 ps budget and 27 ps of uncertainty). Synthesis maps the mux to an ``OA222``, through whose three-high stack the clock took 45 to 50 ps at SS, so the clock tree stage replaces it with an ``AO22`` of the same function (its select and inverse stay as synthesis made them) and the pin's buffer with a ``BUFx4f`` of the low threshold, which took about 27 ps off every arrival. Inside the partition the core-port registers sit on two early branches of the core tree. The gated port registers take a copy of the root gate with a tree of their own, held 40 ps ahead of the internal registers' mean arrival where their tree allows. The ungated branch holds the two reset synchronizers whose second stage gates ``credit``, ``in_error``, ``in_ready`` and ``out_valid``, and it is held 60 ps ahead by two ``BUFx2`` pad buffers, which puts its earliest registers 39.0 ps before the mean arrival at SS, inside the port registers' window of 5% of the period that sign-off's clocks check allows (two ``BUFx4f`` pads at 65 ps had put them 49.6 ps before it). The core reset synchronizer's second stage, the one flop with an asynchronous reset that the kit has, takes its low-threshold flavor, since its clock to output of 90 ps in the regular one was the largest part of those outputs' paths. Both synchronizers stand at the south edge, midway between the outermost gated pins, and the gates at those outputs take the reset from its driver, with every other load of the reset nets behind a buffer. The sixteen worst paths to each gated output name the nets on them, so that every register that gates an output counts. The ``out_data`` and ``out_tag`` registers are ``SDFHx4`` cells, whose clock to output is about 20 ps shorter than an ``SDFHx1``'s at these loads. The core inputs need hold delay of several hundred ps at SS to meet hold at FF, and the hold repair on estimated wires left more than that on some paths, so the global-route stage removes hold buffers that sit on setup misses with hold to spare. Run record Core ports of hxu_port under per-direction budgets gives the trials.

In shift mode the core ports keep their 2 ns budgets from the mean clock arrival, which the strip does not change. The partition's core outputs hold 13 ps past that arrival. Their registers take the earliest branch of the core tree, and flat timing of the block read that hold up to 7 ps worse than the partition alone, where the clock reaches the partition through the top's buffers (-1.9 ps at FF with 5 ps in the partition, +0.6 ps with 13 ps). The partition repairs that hold at its clock tree stage. The trees of ``scan_en`` and ``scan_mode``, which are held by case analysis, are buffered at placement, and at global route every driver in them whose loads' slew on the estimate exceeds 120 ps takes an ``INVx8`` or ``BUFx8``, since no timing repair sees those nets. One such net read 334 ps on the routed partition against its estimate of 144 to 184 ps and the 320 ps limit.

The fab ports of the partition take this split of the clk_fab cycle. It began as an estimate, and flat timing of both levels meets it (run signoff_0058c35).

.. list-table::
   :header-rows: 1

   * - partition ports
     - direction
     - external delay
     - outside the partition
   * - ``to_west_*``, ``to_east_*`` (data, tag, valid)
     - out
     - 550 ps
     - sideways bus, write mux, SRAM setup
   * - ``to_west_ready``, ``to_east_ready``
     - in
     - 600 ps
     - combinational bank arbiter
   * - ``from_bank_data``
     - in
     - 450 ps
     - SRAM clock to output (218 ps, derated) and the wire down
   * - ``from_bank_valid``, ``from_bank_fill``, ``from_bank_tag``, ``grant_gray``, ``cfg_*``
     - in
     - 300 ps
     - top registers
   * - ``wake``, ``fab_busy``, ``core_reset``, ``grant_hold``, ``from_bank_freed``
     - out
     - 500 ps
     - tracker and its synchronizers

Link budgets in the layout stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link budgets count from a register clock pin that stands at the mean clock arrival, which the constraints take when they are read (``at_mean_arrival``). Sign-off reads one corner in a session, on its own extraction. The top's ECO and finish stages read the slow and the fast corner together, and read the constraints again once the extracted wires are in, because a pin taken on the wires known before stood 10.8 ps after the mean at SS and 7.8 ps after it at FF on the extracted wires, which made the stage read the link inputs' setup 10.8 ps worse and their hold 7.8 ps better than sign-off (run record Top ECO: budgets on the extracted wires, two rounds, chain outputs the short way).

Each link ready input fans out to some 550 load enables of its output buffer after a budget of 500 ps, and sign-off's reference pin earns no credit for the clock path that it shares with those registers, which is derated late for the reference and early for the capture (5% each way on some 550 ps at SS). The ECO stage therefore keeps its setup margin of 10 ps in its hold repair, takes out hold cells on setup-critical paths where hold keeps its margin without them, both before and after that repair, and runs a second time on the extraction of the first.

The partitions' chain outputs leave on their north edge, and the top's pins lie on the south edge in the channels between partitions, where no row lies. After the repairs the ECO stage keeps only the first buffer of such a chain, beside the partition's pin, and the last, beside the port, so that the router takes the wire between them through the channel. ``scan_out[0]`` had run some 215 um around partition 0 and missed its functional budget by 3.9 ps.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - setup
     - SS with 5% OCV, uncertainty 30 ps on clk_fab and 27 ps on clk_core
     - sign-off, both levels, and flat timing
   * - hold
     - SS and FF, uncertainty 10 ps
     - sign-off, both levels, and flat timing
   * - clk_fab insertion delay and skew
     - 595 ps and 100 ps, block pin to each flop and SRAM clock pin, partitions included
     - trunk report from flat timing
   * - clk_core insertion delay and skew
     - 350 ps and 80 ps in each partition
     - sign-off of the partition
   * - link latency
     - a link beat lands in its bank within 4 clk_fab cycles without contention
     - link landing assertion in the top RTL (simulation only), in test=link and test=link_stream
   * - bank throughput
     - at most 66 clk_fab cycles per 32-beat row in and out (``bank_cycles_per_row``), the largest figure over the eight banks
     - testbench workload run, in the reset configuration with every core at 1.1 GHz sending each layer's rows as soon as its credit changes and every ready held high, measured over the sets after the start-up in which the lag between neighbors builds up
   * - idle standard-cell power
     - at most 15% of the sustained-load figure, all ports idle
     - trunk report from flat timing
   * - utilization
     - 58% in partitions, 52% at the top, placed cells and macro footprints over the core
     - utilization script and sign-off
   * - channels
     - at most 12 um between partitions
     - floorplan check script
   * - outline
     - about 6:1, long side south
     - floorplan check script
   * - routing layers
     - M1 to M6 in partitions, M1 to M7 at the top
     - sign-off
   * - SLVT
     - at most 35% of cells
     - sign-off
   * - static IR drop
     - at most 2.5% per rail, split as in Power grid and IR drop, 4 mW per SRAM
     - sign-off, both levels
   * - placed cells
     - 22,000 per partition and 17,000 at the top (estimate)
     - cell count at each placement

The measured figures are kept in the run records.
