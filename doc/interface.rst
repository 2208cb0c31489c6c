Muskoka-HXU interface
=====================

``hxu_top`` contains eight port partitions ``u_port0`` to ``u_port7`` of the module ``hxu_port``. This manual gives the behaviour at the ports of both levels and the visible effect of every register that a user of the block can observe, and it is the reference for the testbench and the reference model.

Parameters and encodings
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``FIFO_DEPTH``
     - 7 (4 to 7 accepted)
     - entries of the ingress FIFO and of the egress FIFO, set in ``hxu_pkg``
   * - data width
     - 256
     - one beat
   * - tag width
     - 16
     - ``{layer[1:0], kind[1:0], row[11:0]}``, layer in bits 15:14, kind in 13:12

Tag kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - where it is used
   * - 0
     - halo
     - every halo beat at a core port, and every halo beat after the first of a row on the buses and cluster links
   * - 1
     - configuration
     - a configuration packet, accepted only at ``west_in``, forwarded on ``east_out``
   * - 2
     - row start
     - the first beat of each halo row on the partition buses and on both cluster links (``west_out``, ``east_out``, ``west_in``, ``east_in``)
   * - 3
     - reserved
     - never valid

All streams use valid/ready handshakes. A beat is transferred at a rising edge of its clock at which both valid and ready are 1. Valid, once raised, stays high with stable data and tag until the beat is transferred, except through a reset. Every ready output of the block is driven from a flop (ANDed with the reset term and, where it faces a gated region, the gate-enable term described below), so a source may use it in the same cycle.

Configuration
-------------

The configuration is held in clk_fab registers at the top. It resets to the default below on ``rst_fab_n`` and is changed only by a configuration packet.

.. list-table::
   :header-rows: 1

   * - field
     - packet bits (``west_in_data``)
     - range
     - reset value
   * - hop count
     - 4:0
     - 0 to 30, 31 is broadcast
     - (not stored)
   * - layer count NL, minus one
     - 6:5
     - 1 to 4 layers
     - 2 layers
   * - halo depth H, minus one
     - 8:7
     - 1 to 4 rows per side
     - 2 rows
   * - row length L, minus one
     - 13:9
     - 1 to 32 beats
     - 32 beats
   * - ring depth R, minus one
     - 16:14
     - 1 to 8 rows per side and layer
     - 2 rows
   * - west border
     - 17
     - 1: this cluster is the west end of the chain
     - 0
   * - east border
     - 18
     - 1: this cluster is the east end of the chain
     - 0

Bits 255:19 of a packet are ignored. The tag of a packet has kind 1, and its layer and row fields are ignored.

A packet is valid when ``NL x 2 x R x L`` is at most 256 and R is at least H. Validity is checked only in a cluster that would apply the packet (hop count 0 or 31). An invalid packet is rejected there. It is not applied, ``west_cfg_reject`` is set to 1, and it is still forwarded by the hop rule below. A valid packet that is applied clears ``west_cfg_reject``. A packet that is only forwarded leaves ``west_cfg_reject`` unchanged. ``west_cfg_reject`` resets to 0.

Applying a valid packet returns every ring pointer to its ring start and every next-layer number to 0. Grant counts are kept.

Packets are sent only between batches. When a packet reaches the head of the west link, a partly written link row on either link is discarded and reported on that link's error output, as a kind 2 beat would do, so that a row left incomplete by a reset in the adjacent cluster cannot hold the packet indefinitely. The west link discards the row that is partial in the cycle in which the packet reaches its head. The east link learns of the packet in the third cycle after the edge that accepted it at ``west_in`` and discards the row that is partial in that cycle, so an east row whose first beat is written at one of the two edges after the accepting edge is discarded as well. A packet is accepted at ``west_in`` like any other beat and enters the link input buffer from the capture register at the next edge (see Cluster links). Once it is at the head of that buffer it is held there. ``west_in_ready`` is low from the cycle after the edge at which the packet enters the buffer until its forwarded copy, if any, has left on ``east_out``. After a forwarded copy is taken, ``west_in_ready`` rises at the second clk_fab edge after the edge that transferred the copy. A packet that is not forwarded (hop count 0, or an east border) raises ``west_in_ready`` at the second clk_fab edge after the edge that applied or rejected it, which in an idle cluster is the seventh clk_fab edge after the accepting edge (the accepting edge counted as edge 0).

If the packet is accepted at edge n, the beat behind it is therefore accepted at edge n+1 when ``west_in_valid`` and ``west_in_ready`` are both 1 in that cycle, and then waits in the buffer behind the packet. ``west_in_ready`` in that cycle follows the buffer rule of Cluster links, so it is 1 when the buffer held at most one beat after edge n. No beat is accepted at any later edge until ``west_in_ready`` rises again. The packet is held until the cluster is idle. The cluster is idle when all of these hold:

- every ingress and egress FIFO is empty
- every ring is empty (no complete and no partial row)
- no halo set is being read
- no core or fab reset, flush, or hold of a bank's grants after a flush is in progress
- neither link output buffer holds a beat

Then, in one clk_fab cycle, the packet is applied and consumed:

.. list-table::
   :header-rows: 1

   * - hop count on arrival
     - applied here
     - forwarded on ``east_out``
   * - 0
     - yes
     - no (the packet ends here)
   * - 31 (broadcast)
     - yes
     - yes, unchanged
   * - 1 to 30
     - no
     - yes, with the count decremented by one

A packet is not forwarded when this cluster's east border bit, after the packet has been applied, is 1, because the east end has no receiver. For a packet that is rejected or only forwarded, the border bit already configured decides. Because a broadcast carries the same border bits to every cluster, the end clusters of the chain are given their border bits by addressed packets after a broadcast. ``east_out_ready`` of the east end of the chain and ``west_out_ready`` of its west end are tied to 1. A forwarded packet is driven on ``east_out`` with the same data (hop count changed as above) and tag, and holds until ``east_out_ready``. The west link accepts no further beat until the forwarded packet has left. Partitions load the new layer count and row length on a synchronized strobe, which changes at the clk_fab edge after the one that applied the packet. The core side uses them for every beat accepted from the fourth clk_core cycle after the edge at which the strobe changes. The rise of ``west_in_ready`` that ends the hold of a packet always comes after that edge, and it is the port event that shows that the packet is done. At that rise ``west_cfg_reject`` shows whether the packet was rejected. In a cluster that applied the packet, a core must not have the first beat of its next batch accepted before the fourth clk_core edge after that cluster's rise of ``west_in_ready``.

Ring layout
-----------

Each ring bank holds 256 words of 256 bits. For layer n (0 to NL-1) and side s (0 west, 1 east) the ring occupies R rows of L words, starting at word ``(2n + s) x R x L``. Words from ``2 x NL x R x L`` upward are unused.

Top-level ports
---------------

All data ports are on the south edge, with ``core0`` at the west end, ``core7`` at the east end and the link ports at the two ends. Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core{i}_in_data``, ``core{i}_in_tag``
     - in
     - 256, 16
     - clk_core{i}
     - halo beat from core i
   * - ``core{i}_in_valid``
     - in
     - 1
     - clk_core{i}
     -
   * - ``core{i}_in_ready``
     - out
     - 1
     - clk_core{i}
     -
   * - ``core{i}_out_data``, ``core{i}_out_tag``
     - out
     - 256, 16
     - clk_core{i}
     - halo beat to core i
   * - ``core{i}_out_valid``
     - out
     - 1
     - clk_core{i}
     -
   * - ``core{i}_out_ready``
     - in
     - 1
     - clk_core{i}
     -
   * - ``core{i}_credit``
     - out
     - 4
     - clk_core{i}
     - grant count of core i, Gray coded
   * - ``core{i}_in_error``
     - out
     - 1
     - clk_core{i}
     - one-cycle pulse for each beat dropped by the tag check
   * - ``west_in_*``, ``east_in_*``
     - in, ready out
     - 256, 16, 1, 1
     - clk_fab
     - halo rows from the adjacent cluster (and packets at ``west_in``)
   * - ``west_out_*``, ``east_out_*``
     - out, ready in
     - 256, 16, 1, 1
     - clk_fab
     - halo rows of core 0 and core 7 to the adjacent clusters (and forwarded packets at ``east_out``)
   * - ``west_in_error``, ``east_in_error``
     - out
     - 1
     - clk_fab
     - one-cycle pulse for each link beat dropped
   * - ``west_cfg_reject``
     - out
     - 1
     - clk_fab
     - the last packet applied or rejected here was rejected
   * - ``clk_fab``, ``clk_core{i}``, ``clk_scan``
     - in
     - 1
     -
     - clocks, 1.0 GHz, up to 1.1 GHz (see below), 100 MHz
   * - ``rst_fab_n``, ``rst_core{i}_n``
     - in
     - 1
     - asynchronous
     - active-low resets, asserted asynchronously and released through a synchronizer (``rst_fab_n`` reaches the core ports at a clk_core edge, as given in Resets)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static, clk_scan
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - clk_scan
     - chains 2i and 2i+1 pass through partition i (core and fab domain), chains 16 and 17 hold the top's flops

``{i}`` runs from 0 to 7. The link ports carry the suffixes ``data``, ``tag``, ``valid`` and ``ready`` like the core ports.

``clk_core{i}`` may have any period of 909 ps (1.1 GHz) or longer, with high and low phases of at least 454 ps each. Outside the assertion and release of a reset its period may change at any cycle, and the clock may stop for any length of time, because every crossing between clk_core and clk_fab is made through a two-flop synchronizer and a core side without clock edges only holds its state. While the clock is slow or stopped the cluster waits for core i's rows and its reads, and no beat is lost. The clock requirements of a reset are given in Resets.

Core ports in normal operation
------------------------------

A core sends each halo row as L beats with one tag, kind 0, and a layer below NL. The core may set the row field freely, and it is checked only for being equal within the row. Every accepted row is written into the banks of both neighbors, bank i-1 (as its east side) and bank i+1 (as its west side). Core 0's rows toward the west and core 7's rows toward the east go out on ``west_out`` and ``east_out`` instead. An entry is freed for the core side only after the write pointer and the freed pointer have each crossed a two-flop synchronizer. A core at the clk_fab rate that streams rows into free slots of two idle banks therefore has its first FIFO_DEPTH beats taken at one beat per cycle from an empty FIFO, and then goes on at one beat per cycle at FIFO_DEPTH 7 (72 beats in 77 edges, 128 in 133) and at about 0.57 beats per cycle at FIFO_DEPTH 4 (72 in 128 edges). ``in_ready`` falls only when the FIFO cannot take a further beat or the partition's root gate is closed. A closed root gate holds ``in_ready`` low. It opens in the cycle after ``in_valid`` rises, so the first beat after an idle period is taken one cycle late. After every flush the gate stays open until ``in_ready`` has been high at a clk_core edge. ``in_ready`` therefore rises once after each reset, whether or not a beat waits (see Resets).

The tracker counts complete rows per bank, layer and side. Bank i keeps a next-layer number, which starts at 0. It grants core i the next halo set when both sides of the next layer hold at least H complete unread rows. A side that is a border counts as complete. A grant does the following, in this order:

1. The grant count of core i increments by one (modulo 16), and ``core{i}_credit`` shows it in reflected Gray code, after synchronization, a few clk_core cycles later.
2. Bank i returns the halo set to core i on ``core{i}_out_*``: the oldest H rows of the west side, then the oldest H rows of the east side, L beats each, in the order in which they were written.
3. Each row's slot in the ring is freed after its last beat has been read.
4. The next-layer number advances to (n + 1) modulo NL.

A border side is returned as H rows of L zero beats. The tag of every returned beat is ``{layer n, kind 0, row}`` with row = ``{side, 9'b0, index[1:0]}``, where side is 0 for the west neighbor's rows and 1 for the east neighbor's, and index counts the rows of that side within the set from 0 to H-1.

A core may send the rows of its next layer as soon as its credit has changed. It must accept ``out_*`` beats for every set granted, and the block neither reorders nor drops them.

Cluster links
-------------

Each link input registers ``in_data``, ``in_tag`` and ``in_valid`` in a capture register beside the pins at every clk_fab edge, with no logic between the pins and that register. A beat is accepted at an edge at which ``in_valid`` and ``in_ready`` are both 1. It moves from the capture register into the link input buffer at the next edge. The buffer holds three beats, and the beat at its head is checked as given in Tag checks and errors and then written into bank 0 (``west_in``) or bank 7 (``east_in``).

``in_ready`` and ``in_error`` come from registers and are ANDed only with the link's reset term (see Resets). ``in_ready`` is 1 in the cycle after an edge when, after that edge, the input buffer holds at most one beat and, at ``west_in``, no packet holds the link as described in Configuration. A beat in the capture register is not counted. ``in_ready`` never depends on ``in_valid`` or ``out_ready`` of the same cycle. A beat is accepted only at an edge at which ``in_ready`` is 1, so no beat is accepted after ``in_ready`` falls. The buffer has room for the beat in the capture register and for one more accepted in the last cycle in which ``in_ready`` was 1. The capture register and the buffer add no bubble. While the bank takes a beat from the head at every edge, ``in_ready`` stays 1. A link input streams one beat per clk_fab cycle while no other requester of its bank has a request, and two beats in three cycles under the limit of Bank arbitration.

Each link output leaves from a two-entry output buffer beside the pins. ``out_data``, ``out_tag`` and ``out_valid`` come from its registers, and ``out_valid`` is ANDed only with the link's reset term. ``out_ready`` drives nothing but the load enables of that buffer. A beat enters the buffer at an edge and is presented from the cycle after it. While ``out_ready`` stays 1 the output passes one beat per clk_fab cycle, and a beat that waits for ``out_ready`` is never withdrawn or changed. ``west_out`` carries the west read side of partition 0. ``east_out`` carries the east read side of partition 7 and forwarded packets, and a forwarded packet enters the buffer ahead of a beat of partition 7 that waits in the same cycle.

Row storage and overrun
-----------------------

A row from a source is written into its ring slot beat by beat. The first beat of a row is written only when the ring of its layer and side has a free slot (fewer than R rows held, counting complete unread rows and rows being read). Until then that source waits, and its partition's ingress FIFO fills. No unread row is overwritten.

Bank arbitration
----------------

Each bank makes at most one SRAM access per clk_fab cycle. Its requesters are the west write, the east write and the read for its core. Link writes (bank 0 west, bank 7 east) win over the other two, but a link write is not granted in a cycle that follows two cycles in which that link was granted, if another requester of the bank has a request in that cycle. A link alone on its bank is granted at every edge. Otherwise the three requesters are served round robin, the one served last having the lowest priority. A link grant does not change the round-robin order. After reset the order is west write, east write, read. Zero rows for a border side take no SRAM access. A link beat that reaches the head of its input buffer at the edge after the one that accepted it at the port, and whose ring has a free slot, is written into its bank at most 4 clk_fab edges after the accepting edge while no other requester of the bank has a request, including the edge that opens a closed bank gate. Under contention the two-in-three limit can add one edge for a stream that keeps to that limit.

The order in which two sources' beats reach the two sides of one bank is free, and the beats of each side keep their order. The order between the west and east halves of a halo set is fixed by step 2 of Core ports in normal operation.

Tag checks and errors
---------------------

Beats at ``core{i}_in`` are checked in order. A beat is dropped, and ``core{i}_in_error`` pulses for one clk_core cycle, when:

- its kind is not 0
- its layer is NL or above
- it is not the first beat of a row, and its tag differs from the first beat's tag.

A dropped beat does not advance the beat count of the row. The next accepted beat continues the same row. The first beat of each row defines the row's tag.

At ``west_in`` and ``east_in`` a row starts with a kind 2 beat and continues with L-1 kind 0 beats. A link beat is dropped, with a one-cycle pulse on ``west_in_error`` or ``east_in_error``, when its kind is 3, when it is a kind 1 beat at ``east_in``, when its layer is NL or above, when it is a kind 0 beat with no row started, when its tag (layer and row) differs from the row's first beat, or when it is a halo beat (kind 0 or 2) at a link whose end is configured as a border. The layer check does not apply to a kind 1 beat at ``west_in``. A kind 2 beat whose layer is NL or above is dropped and reported, and a partial row continues. A kind 2 beat that arrives while a row is partly written discards the partial row, is reported as an error, and then starts a new row. After ``rst_fab_n`` no row is started, so the link discards halo beats until the next kind 2 beat.

Resets
------

``rst_fab_n`` resets the whole fab domain and the core side of every partition. ``rst_core{i}_n`` resets the core side of partition i only. Both are asserted asynchronously at the pins. The fab domain and a core side reset by ``rst_core{i}_n`` enter reset at once. The core side of each partition takes ``rst_fab_n`` through a two-flop synchronizer on its clk_core, so a fab reset reaches the core ports only on clk_core edges and never cuts a transfer at a core that is not reset. Every reset is released through a two-flop synchronizer of the domain it resets, and the core side leaves a fab reset only after the fab side has.

While a reset acts on a port's logic, the port accepts nothing and presents nothing:

.. list-table::
   :header-rows: 1

   * - port
     - low
   * - ``core{i}_in_ready``, ``core{i}_out_valid``, ``core{i}_credit`` (all bits), ``core{i}_in_error``
     - asynchronously from the assertion of ``rst_core{i}_n``, and from the second clk_core{i} edge after the assertion of ``rst_fab_n``
   * - ``west_in_ready``, ``east_in_ready``, ``west_out_valid``, ``east_out_valid``, ``west_in_error``, ``east_in_error``
     - asynchronously from the assertion of ``rst_fab_n``

A beat that ``core{i}_in_ready`` accepts at the first or second clk_core edge after ``rst_fab_n`` asserts is discarded with the rest of the cluster's state. A silicon synchronizer that resolves late can add one edge of its own clock to the assertion and to each crossing of the release below. The beat taken at the third clk_core edge is then discarded too, and ``core{i}_in_ready`` can rise as late as the 19th clk_core edge after the release instead of the 15th, because the crossing into clk_fab adds a clk_fab cycle.

``rst_fab_n`` must be held low for at least 5 cycles of every clk_core{i}, and every clk_core{i} must run during the assertion and the release. The core side's FIFO pointers are reset on a gated clk_core edge that can come as late as the fifth clk_core edge after the assertion (two synchronizer edges, an edge that opens a closed root gate and one edge for a late synchronizer), and they must be reset before the fab side is released. The fab side's own synchronizer holds it in reset for at least one clk_fab cycle after the release, so no minimum in clk_fab cycles applies beyond that. The pointers of both sides are then at their reset value before either side runs. A shorter pulse is outside this interface.

A fab reset (``rst_fab_n``) returns every FIFO, ring, row count, grant count and the configuration to their reset values, and every partition flushes once after the release. The flush is a fixed sequence of handshakes:

1. The fab side leaves reset at the second clk_fab edge after the release and acknowledges the flush at the next clk_fab edge.
2. The core side leaves reset at the second clk_core edge after the fab side, and lowers its flush request at the third clk_core edge after that.
3. The fab side sees the request fall through its synchronizer and ends the flush, after which bank i discards no further set for core i. The acknowledge falls at the next clk_fab edge.
4. The core side sees the acknowledge fall through its synchronizer, and ``core{i}_in_ready`` rises at the third clk_core edge after the first one that samples it.

The only variation comes from the phase of the release and of the two clocks at the three crossings. With clk_fab at 1.0 GHz and clk_core at 1.1 GHz, ``core{i}_in_ready`` rises at the 13th, 14th or 15th clk_core edge after the release of ``rst_fab_n`` (the first edge after the release is edge 1), and a beat waiting at the port is taken at the next edge. The grant count restarts at 0, so the credit shows 0 until bank i grants a set.

A set that bank i grants before partition i's flush ends is discarded, as after a core reset. After ``rst_fab_n`` the chip must therefore start the first batch only once every core of the cluster has seen its ``core{i}_in_ready`` rise. Otherwise a core whose flush ends late (a slower clk_core or a late synchronizer) can find its layer-0 set granted during its flush, discarded and counted in its base.

A core reset overlaps a fab reset when ``rst_core{i}_n`` is low at any time from the assertion of ``rst_fab_n`` until the core side leaves the fab reset, and it is then taken as the fab reset. The core side stays in reset until the later of the two releases and flushes once. When ``rst_core{i}_n`` is released after the core side would have left the fab reset, ``core{i}_in_ready`` rises at the 12th or 13th clk_core edge after the release of ``rst_core{i}_n``, with clk_core at 1.0 or 1.1 GHz. A core reset that is asserted later, while the flush after the fab reset still runs, does not overlap it and acts as a core reset alone. Its ports fall at the assertion, the flush runs on or is run once more, and the rules of a core reset alone apply.

A core reset of partition i alone (``rst_core{i}_n``) has these effects:

- Every beat that ``core{i}_in_ready`` accepted before the assertion is written into partition i's ingress FIFO. Rows that core i completed drain from the FIFO to both neighbor banks (or the link) as in normal operation, because the core cannot tell which of its rows were already counted. A drain can wait for ring space in a neighbor bank like any other row.
- The beats of the partial row that are still in the partition are discarded. A beat of it that waits in an output register of the partition is withdrawn. Beats that have entered a link output buffer are sent, so ``west_out_valid`` and ``east_out_valid`` never fall without a transfer except through ``rst_fab_n``.
- Once the ingress FIFO is empty, banks i-1 and i+1 rewind the side that partition i feeds to the last whole row. The beats of the partial row that they already hold are discarded and never counted. Complete rows from core i stay counted.
- Every beat in partition i's egress FIFO is discarded. A halo set that bank i is reading when the reset asserts, or that it grants while partition i is in reset or flushing, is discarded whole, including its beats read after the release. Its rows are read and their slots freed, but none of its beats reaches the egress FIFO. It still counts in the grant count, and bank i keeps granting during the reset and the flush.
- ``core{i}_credit`` shows the current grant count from the second clk_core edge after the release of ``rst_core{i}_n`` (the third with a late synchronizer). The flush can outlast the release while completed rows wait for ring space, and a grant in that time is for a discarded set.
- Nothing else in the cluster changes.

After either reset ``core{i}_in_ready`` rises once the flush is complete, whether or not a beat waits at the port, and it is high at one clk_core edge at least before the root gate can close again. The credit shown at the edge where ``core{i}_in_ready`` first rises includes every set that was discarded (granted while partition i was in reset or flushing) and no set that is delivered, and the core must take it as its base. To keep that count exact, bank i grants core i no set from the end of the flush until partition i's core side has taken that edge and its fab side has seen it, a synchronizer later. A set granted after that is delivered whole and shows in the credit only after that edge.

For each set that the base counts and the core did not receive whole, the core must go on as though it had received it, and send the rows that the set releases without waiting for a further grant. Those rows carry no valid data and the batch has to be run again, but every bank keeps granting as in normal operation. A core that waits for one more grant instead can stop the cluster (Muskoka-HXU protocol models, decision 5).

The first beat accepted after ``core{i}_in_ready`` rises is written as the first beat of a new row, and an access in the first cycle after the rise is accepted normally.

A fab reset alone also discards a partial row that an adjacent cluster was sending over a link, and the link input waits for the next kind 2 beat. A core reset of partition 0 or 7 discards the beats of its partial row that have not entered the link output buffer, and sends its completed rows. The adjacent cluster discards its partial row when the next kind 2 beat arrives.

Clock gating, as seen at the ports
----------------------------------

Each partition has a root gate on its clk_core tree and a regional gate on its clk_fab pin, and each bank has a regional gate. Gating is not visible at the ports except through latency. Every ready and every arbiter grant that faces a gated region is ANDed with that region's enable flop, so a core's ``in_ready`` at a closed root gate and a link beat into a closed bank take one cycle more than with the gate open. A partition whose fab gate is closed opens it only when ``wake``, which rises one clk_core cycle after the first ingress write, has crossed the tracker's two-flop synchronizer and set the enable flop. The ingress write-pointer synchronizer is behind that gate and starts only then, so the first beat of a core after an idle period reaches its banks, ``west_out`` or ``east_out`` one clk_core cycle and three clk_fab cycles later than with the gate open (three or four clk_fab cycles with clk_core at 1.1 GHz). No beat is lost or duplicated by a gate. For the same reason a beat of partition 0 or 7 enters its link output buffer only at an edge that the partition's enable flop passes. The link output buffers and the link inputs are on the ungated clock. With every core idle (no ``in_valid``, no unread egress beat, no pending grant) every regional and root gate closes within 20 clk_fab cycles with clk_core at 1.1 GHz.

Partition ports
---------------

``hxu_port`` has the core-side ports of one core without the ``core{i}_`` prefix (``in_data`` to ``in_error``, ``credit``), and these:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - the core clock and reset of this partition
   * - ``clk_fab``
     - in
     - 1
     -
     - the gated fab clock from the partition's regional gate
   * - ``rst_fab_n``
     - in
     - 1
     - asynchronous
     - the fab reset
   * - ``to_west_data``, ``to_west_tag``, ``to_west_valid``
     - out
     - 256, 16, 1
     - clk_fab
     - ingress read side toward bank i-1, from registers
   * - ``to_west_ready``
     - in
     - 1
     - clk_fab
     - write grant of bank i-1 (or the ready of the west link output buffer)
   * - ``to_east_*``
     - as above
     -
     - clk_fab
     - ingress read side toward bank i+1
   * - ``from_bank_data``, ``from_bank_tag``
     - in
     - 256, 16
     - clk_fab
     - halo beat from bank i, captured one cycle after the SRAM read
   * - ``from_bank_valid``, ``from_bank_fill``
     - in
     - 1, 1
     - clk_fab
     - a beat is written into the egress FIFO, and with fill its data is written as zero
   * - ``from_bank_freed``
     - out
     - 4
     - clk_fab
     - count, modulo 16, of egress entries freed (read by the core or discarded), from a register
   * - ``grant_gray``
     - in
     - 4
     - clk_fab
     - grant count of this core, Gray coded, from a register
   * - ``wake``
     - out
     - 1
     - clk_core
     - from a register, high while the core side holds ingress beats that the fab side has not yet freed
   * - ``fab_busy``
     - out
     - 1
     - clk_fab
     - from a register, high while the fab side has work (ingress entries, valid output registers, egress entries not freed, a flush)
   * - ``core_reset``
     - out
     - 1
     - clk_fab
     - from a register, high while the core side is in reset or flushing, synchronized to clk_fab
   * - ``cfg_layers``, ``cfg_row_length``
     - in
     - 2, 5
     - clk_fab, static
     - NL-1 and L-1
   * - ``cfg_west_border``, ``cfg_east_border``
     - in
     - 1, 1
     - clk_fab, static
     - the read side toward that neighbor retires each beat on arrival and never raises its valid
   * - ``cfg_load``
     - in
     - 1
     - clk_fab
     - toggles once when a new configuration is applied, so that the core side reloads ``cfg_layers`` and ``cfg_row_length``
   * - ``clk_scan``, ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - shift clock and test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - clk_scan
     - chain 0 core domain, chain 1 fab domain

The top ties ``cfg_west_border`` to 0 for partitions 1 to 7 and ``cfg_east_border`` to 0 for partitions 0 to 6. ``to_west_*`` of partition 0 feeds the ``west_out`` output buffer and ``to_east_*`` of partition 7 feeds the ``east_out`` output buffer (multiplexed with a forwarded packet).

Registers seen through the ports
--------------------------------

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - reset
     - seen as
   * - ingress FIFO, FIFO_DEPTH entries of data and tag
     - clk_core write, clk_fab read
     - empty
     - ``in_ready`` and the order of rows in the banks
   * - egress FIFO, FIFO_DEPTH entries
     - clk_fab write, clk_core read
     - empty
     - ``out_*``
   * - link input capture register and three-beat buffer, per link
     - clk_fab
     - empty
     - ``in_ready`` and the latency of a link beat
   * - link output buffer, two beats, per link
     - clk_fab
     - empty
     - ``out_*``
   * - row beat count and row tag (per core port and per link input)
     - port clock
     - no row started
     - ``in_error`` and the row boundaries
   * - ring write pointer per bank, layer and side, read pointer per bank, layer and side
     - clk_fab
     - ring start
     - order of returned rows
   * - complete row count per bank, layer and side
     - clk_fab
     - 0
     - grant timing
   * - next layer per bank
     - clk_fab
     - 0
     - layer of the next set
   * - grant count per core
     - clk_fab
     - 0
     - ``credit``
   * - configuration
     - clk_fab
     - see above
     - everything above
   * - gate enable flops (8 partition, 8 bank, 8 core root)
     - ungated clock of their gate
     - open
     - latency only

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - west write, east write and read want one bank in one cycle
     - one access, the link first (at most two cycles in three), else round robin, and the others wait with valid held
   * - two rows of one side and layer compete for the last free slot
     - cannot happen, because one source writes one row at a time
   * - a first beat arrives for a ring with R rows held
     - the beat waits until a row of that ring has been read
   * - a grant is due while the previous set is still being read
     - the grant waits until the previous set's last beat has been read
   * - a configuration packet arrives while traffic is pending
     - the packet waits, ``west_in_ready`` low, until the cluster is idle
   * - a core reset while bank i sends core i's set
     - the whole set is read from the ring and discarded
   * - a grant for core i is due between the end of partition i's flush and the rise of ``core{i}_in_ready``
     - the grant waits until the core side has taken the edge at which ``in_ready`` rises and the fab side has seen it, and the set is then delivered whole
   * - a core reset in the middle of a row
     - the partial row is discarded at both neighbor banks and never counted
   * - ``rst_fab_n`` while a link row arrives
     - the link discards beats until the next kind 2 beat
   * - credit and data of one set
     - the credit change may reach the core before or after the first ``out`` beat of the set, and the order is free
