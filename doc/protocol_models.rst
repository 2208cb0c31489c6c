Protocol models
===============

Because the credit and ring protocol decides the order of every row that the block stores and returns, it is model-checked in Murphi before the router and tracker RTL are written. Two models are kept in ``model/``. The message model follows rows, grants, resets and configuration packets through a small cluster one message at a time. The bank pipeline model follows one bank clock edge by clock edge. Both are checked with rumur. ``make model`` generates each checker, compiles it with ``cc -O2 -mcx16 -pthread`` into ``build/model/`` and runs it. The target fails unless the checker reports no error. The target runs outside CI. In both models rumur reports a deadlock when no rule can change the state.

Message model
-------------

``model/hxu_messages.m`` holds three cores with their port partitions and ring banks. Core 1 has two real neighbours. The west end has a cluster link to a west neighbour cluster, and the east end is a border.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - cores
     - 3
   * - layers NL
     - 2
   * - halo depth H
     - 1
   * - ring depth R
     - 2 rows per side and layer
   * - row length L
     - 2 beats at reset, 1 or 2 after a configuration packet
   * - ingress FIFO
     - 2 beats
   * - row identifier
     - 2 values per source and layer

Each core sends its H rows of layer n beat by beat, waits until its credit changes and then sends layer n+1. Its port writes each beat into the ingress FIFO, which has two read sides and frees an entry only when both sides have taken it. The west side of core 0 leaves on ``west_out``, and the east side of core 2 retires each beat on arrival because it faces the border. A bank writes each beat into the ring of the row's layer and side, and the first beat of a row waits while that ring holds R rows. The tracker counts complete rows per bank, layer and side and grants a core its next halo set when both sides of its next layer hold H rows, with a border side counted as complete. A grant increments the grant count of that core. The bank then returns the H west rows and the H east rows, frees each slot after its row has been read and advances its next layer modulo NL. The west neighbour cluster sends like a core, and its core 7 gets one grant for every H rows of core 0 that leave on ``west_out``.

Core 1 can be reset in mid-row, once at a time and any number of times. The reset passes through five steps: the core side stops, the fab side drops the partial row and drains the rest of its ingress FIFO, banks 0 and 2 rewind the partial row, the fab side ends the flush, and the core side takes the current grant count as its base and runs again. The grant count is kept. A halo set that bank 1 is reading when the reset asserts, or that it grants before the flush ends, is read from the ring and discarded whole, so the first row that core 1 takes after its base must start a set. A set granted after the flush would be delivered, so bank 1 grants none between the end of the flush and the base, which stands for the grant hold of the RTL. The two steps are separate rules, so any number of other steps can fall between them. A configuration packet can be sent when every core and the west neighbour have sent the last rows of a batch. It sets L to 1 or 2, is held while the cluster is not idle, and is then applied. Each partition loads the new row length afterwards, and no core starts its next batch before the packet has been applied and its partition has loaded.

Every beat, row or grant that a state does not expect stops the check with an error. The model checks these properties:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - no grant precedes its rows
     - at each grant the H oldest slots of each real side must hold complete rows
   * - no unread row is overwritten
     - the slot that takes the first beat of a row must be free
   * - rows stay in order per side
     - each row read must carry the next identifier of its source and layer, and the core checks the side and index of each returned row
   * - returned data is the row written
     - every beat of a row read must carry that identifier, and a freed slot is undefined, so a read of a stale slot stops the check
   * - a row is never mixed
     - a first beat while a row of that side is partly written, a beat out of order, a beat of another row and a beat beyond L are errors
   * - whole sets after a reset
     - the first row that core 1 takes after a release must be the first row of a set
   * - the base counts exactly the discarded sets
     - when core 1 takes its base, bank 1 must not be reading a set that is delivered, and no row of a delivered set may be returned before the base
   * - grant count
     - a grant count more than two ahead of the credits that the core has used is an error
   * - no deadlock
     - rumur's deadlock check

Bank pipeline model
-------------------

``model/hxu_bank_pipeline.m`` models bank 0 cycle by cycle, because that bank has all three kinds of requester: the west write from the link input buffer, the east write from the west read side of partition 1, and the read for core 0. One rule is one clk_fab edge. Its parameters choose what the environment does in that cycle: a link beat is offered, partition 1's ingress FIFO offers a beat, core 0 reads an egress beat, and each of the three regional gates may close if its region has no work.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - layers, halo depth, ring depth, row length
     - 2, 1, 2 rows, 2 beats
   * - link input buffer
     - 2 beats
   * - egress FIFO and credits
     - 2 beats
   * - row sequence per source
     - 4 values (two rows per layer)

The model holds these tables and registers: the write word and read word of each ring, the rows held and complete-row count of each ring, the SRAM words, the next layer of the tracker, the read engine and its credits, the SRAM output register, the link grant history of the last two cycles, the round-robin state, the output register of partition 1, and the enable flops of the bank gate and of the gates of partitions 0 and 1. The arbiter works from the registered requests in the same cycle. The west write wins unless the link was granted in both previous cycles, and otherwise the east write and the read are served in round robin with the last served lowest. A link grant leaves the round-robin order alone, and after reset the order is west write, east write, read. A first beat requests only when its ring has a free slot, and the read requests only when it has an egress credit. Every grant is ANDed with the bank's enable and with the enable of the partition that it faces. The SRAM answers a read one cycle later, and partition 0 writes the beat into its egress FIFO at that edge. Freed egress entries return their credits through a register in partition 0. A gate opens at the edge after its region has work and may close at any edge at which it has none.

The sources may stop after any row, as a core does while it waits for a credit, and they resume only when the pipeline has drained. A state in which beats are stuck without further help from the sources is therefore reported as a deadlock. The model checks these properties:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - at most one SRAM access per cycle, and a read only of a row that the tracker granted
   * - data
     - the beat captured in partition 0 must be the next beat written on its side and layer, and freed words are undefined
   * - order
     - the write side checks each source's beat sequence, and the capture checks each side's row sequence
   * - no overwrite
     - the slot that takes a first beat must be free
   * - gates
     - a beat lost or duplicated between a source and the bank, or a read beat at a closed partition gate, is an error
   * - link latency
     - a link beat is written at most 4 edges after the edge that accepted it, unless a beat of the link waited for a free slot in the meantime
   * - tables
     - the rows held in each ring match the slot states, and egress credits are conserved
   * - no deadlock
     - rumur's deadlock check, with the sources able to stop

Results
-------

The figures were measured with rumur 2025.02.02 on 15 threads, while a sign-off run used 8 more threads of the machine (load average about 9 to 16).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state size
     - check time
     - generation and compilation
   * - message model
     - 8,228,556
     - 50,316,968
     - 68 bytes
     - 51 s
     - 41 s
   * - bank pipeline model
     - 2,658,720
     - 16,096,000
     - 33 bytes
     - 13 s
     - 6 s

Both models report no error. ``make model`` took 112 s in all, generation and compilation included. Every link beat whose ring has a free slot is written at most 2 edges after its acceptance, as the model passes with the limit set to 2 edges and fails with 1.

Left out
--------

The message model leaves out halo depth 2. With H = 2 the model did not finish in five minutes (more than 19 million states), and even with L x H at most 2 it took 17.9 million states and 276 s, too close to the limit to keep. The first-beat wait that H = 2 would reach is checked in the pipeline model. Only core 1 is reset, because resets of all three cores exceeded five minutes (more than 37 million states). The resets of the end partitions differ only in a side that has nothing to rewind. ``rst_fab_n``, the egress FIFO and its credits are left out. A running core takes each returned row as the bank reads it, which the rule that a core accepts every returned beat allows, and a later take would only delay the next read of the bank, which the model already allows. A separate take step multiplied the states by eight. The egress FIFO, its credits and the one-cycle read latency are checked in the pipeline model. Link rows are written one row at a time, so the discard of a partial link row when a packet reaches the head of the west link is not modeled. Tag checks, kind 2 beats, dropped beats, hop counts, forwarding on ``east_out``, rejected packets, the clock crossings and the Gray codes are not modeled. Rumur's liveness check did not finish in five minutes on this model, so the model relies on the deadlock check. Every core waits on its neighbours' rows within one layer, so a part that stops soon stops the whole model, and the deadlock check sees it.

The pipeline model leaves out the middle banks (two partition writers and round robin only), border fill, resets and configuration. It also leaves out the capture register in front of the link input, so a beat is accepted in the model at the edge at which it enters the link input buffer, one edge after the design's port takes it, and that buffer holds two beats where the design's holds three (Muskoka-HXU specification, section Link ports). The bound of 2 edges in the model is therefore 3 edges from the port, within the 4 of the specification. Its sources are free-running and are not held by credits, which is what lets the first-beat wait occur at H = 1. The partitions are reduced to the output register of partition 1 and the egress FIFO and credit return of partition 0. The tracker's gate policy is reduced to closing at any edge at which a region has no work.

Decisions for the specification
-------------------------------

The interface specification did not settle the points below. The models assume them, and each sentence can be taken into the specification as it stands.

1. A core sends exactly H rows of each layer, and each row is written into both neighbour banks.
2. After a core reset, the core resends the row that the reset cut, from its first beat, and resends no row that it completed before the reset.
3. On a core reset, partition i drops only the beats of the partial row. Beats of rows that core i completed before the reset are still written into both neighbour banks.
4. Partition i raises ``core_reset`` toward the router only after those complete rows have left its ingress FIFO, and it keeps ``core_reset`` high and ``in_ready`` low until banks i-1 and i+1 have both rewound the partial row.
5. A grant made while core i is in reset is absorbed into the base that the core takes after the release, and its set is discarded. For each set that the base counts and the core did not receive whole, the core goes on as though it had received it, and sends the rows that the set would have released without waiting for a further grant. Those rows carry no valid data and the batch has to be run again, but the row counts of every bank advance as in normal operation, so no bank waits for rows of that core. A core that waits for one more grant instead sends every later layer one grant late. Two neighbouring cores that each do so, or one core that does so twice, stop the cluster, because each then waits for a grant that needs rows it sends only after that grant. The message model resets core 1 only in mid-row and lets it wait for one more grant. A mid-row reset of a core that is already one grant late cannot absorb another grant, so the model never reaches a stopping case and does not check this decision.
6. No core of a cluster starts its next batch while a configuration packet is held at that cluster's ``west_in``, whatever the packet's hop count, or before its partition has loaded the new configuration.
7. Adjacent clusters hold the same layer count, halo depth and row length whenever either of them sends a row.
8. The grant count of a core is at most two grants ahead of the credits that the core has used, so the 4-bit count cannot wrap onto a value that the core has not seen.
9. While every core follows the credit rule, the rows of one side held in a bank belong to at most three consecutive sets of the neighbour's stream (the set being read, the next set and the neighbour's group one grant ahead). A ring therefore holds at most 3H rows of one side and layer with NL = 1, 2H with NL = 2 and H with NL of 3 or 4. With R at least that bound the first beat of a row never waits for a free slot. Below it, as with the reset values NL = 2, H = 2 and R = 2, it can.
10. The tracker grants from the complete-row counts as they stood before the clock edge, so a row completed at edge e can be granted at edge e+1 at the earliest. A slot freed by the read of its last beat at edge e can take the first beat of a new row at edge e+1. No bypass exists within one cycle.
11. When the west link is held off by the two-in-three rule, the east write and the read share that cycle in round robin. A grant cancelled by a closed gate wastes the cycle and leaves the round-robin order unchanged.
12. Every gate enable is computed from the requests registered before the edge. A gate can therefore close at the edge that brings it new work, and it opens again one cycle later.
13. The read engine takes an egress credit when its read is granted, and the beat is written into the egress FIFO at the next edge. Partition i's gate stays open while a credit is out, while granted rows are unread and while a freed credit has not yet reached the bank.
14. A partition's gate stays open while its output register toward a bank holds a beat (``fab_busy`` includes it). With this rule, the AND of a write grant with the enable of the source partition does not change a grant, and it only guards against a keep-open term that misses the register.
15. ``west_in_ready`` is registered as fewer than two beats held in the link input buffer after the edge, so a link can stream one beat per clk_fab cycle up to the two-in-three limit. The link grant history counts cycles of the ungated clock, so a bank gate that has closed never meets a full history. Every link beat whose ring has a free slot is then written at most two edges after the edge that accepted it, one edge to open a closed bank gate or to wait out the two-in-three limit and one to write.

Fault in the core reset rule
----------------------------

The section Resets of the Muskoka-HXU interface specification first said that a core reset discards every beat in partition i's ingress FIFO and output registers. With that rule the cluster deadlocks. The message model with the flush of every ingress beat (copy ``m1b`` below) stops with a deadlock after these steps:

1. Core 1 sends beat 0 of its layer 0 row. Both read sides take it and write it into bank 0 (east side) and bank 2 (west side).
2. Cores 0 and 2 have already sent their layer 0 rows, so bank 1 grants layer 0 and core 1's credit changes.
3. Core 1 sends beat 1, which completes its layer 0 row. Neither read side has taken beat 1 yet.
4. Core 1 starts layer 1 and sends beat 0 of its layer 1 row.
5. ``rst_core1_n`` is asserted. The flush discards both beats in the ingress FIFO, and banks 0 and 2 rewind the partial layer 0 row.
6. Core 1 is released and resends its layer 1 row, which is the only row that it knows to be cut.
7. Banks 0 and 2 never receive core 1's layer 0 row, so they never grant layer 0. Cores 0 and 2 never send layer 1, bank 1 never grants layer 1, and no core moves again.

The core cannot know which of its completed rows reached the banks, so it cannot repair this by resending. The models therefore assume decisions 3 and 4 above, and with them the message model finds no error. The interface specification now states both in its core reset list (design review DR-19), and the RTL follows it.

Testbench cases
---------------

Each counterexample below became a case that the testbench must reproduce. The first four come from the protocol as first written or from a rule that the specification lacked, and the copies named in them show that fault again. The others come from deliberately broken copies of the models and show what the testbench must be able to catch.

1. Reset after a complete row (fault above). Let cores 0 and 2 send their layer n rows so that core 1's credit changes before it finishes its own layer n row. Core 1 then streams its layer n row and, without a gap, the first beats of its layer n+1 row, while banks 0 and 2 are kept busy so that the last beats of the layer n row are still in core 1's ingress FIFO. Assert ``rst_core1_n``. Banks 0 and 2 must count core 1's layer n row, no row of mixed beats may be counted, and every core must finish the batch.
2. First beat after the release. Reset core 1 after the first beat of a row has reached bank 0 but before bank 2 has taken it, and send a new row in the first cycle in which ``in_ready`` is high again. The row returned from bank 0 must be the new row only (copy ``m2``). Repeat with the cut row in neither bank while both hold an unread row of core 1, which must be returned intact (copy ``m3d``).
3. Grant during a core reset. Reset core 1 in mid-row once while bank 1 is reading a set for it and once while cores 0 and 2 complete its next set. After the release the credit must show the count including these grants, no beat of either set may appear at ``core1_out``, the next set must arrive whole, and the cluster must finish the batch (copy ``m11``).
4. Packet during traffic. Send a configuration packet while rows are pending. ``west_in_ready`` must stay low until the cluster is idle, and a core that starts its next batch in the fourth clk_core cycle after the apply must have its rows stored with the new row length. A core that starts its batch while the packet is held stops the cluster (copy ``m4c``), so the cores of the testbench must follow decision 6.
5. Slot freed while a set is read. Keep a core's ``out_ready`` low while its set is being read and let its neighbours send the rows of the next two passes of that layer, with H = 2 and R = 2. Every returned row must equal the row written (copies ``p1``, ``m3d``).
6. Grant on the last beat. Hold the last beat of the H-th row of a side and check that the credit does not change until that beat has been accepted (copies ``m5``, ``p9``).
7. Read pointer wrap. Run more than R sets of each layer through one ring and compare every returned row with the row written (copies ``m9``, ``p8``).
8. Border end. Configure each end as a border with its link ready held low. The end core's rows must still be retired and the end bank must grant with zero rows for the border side (copies ``m7``, ``m8``).
9. Row length change. Change L with a packet and start the next batch at the earliest cycle allowed. No row may be split or joined at the new length (copies ``m6``, ``m10``).
10. Reader only. Let core 0 only read, with every gate closed before its set is granted. The set must be returned in full (copy ``p2``).
11. Burst into closed gates. Let partition 1 and the west link send into a closed bank gate and into a closed partition gate. No beat may be lost or written twice (copies ``p3b``, ``p4``, ``p7``).
12. Link latency. Send one link beat into an empty input buffer with the bank gate closed, then a stream of link beats that meets the two-in-three limit. Every beat must be written within four clk_fab edges of its acceptance (copy ``p6``).
13. Three requesters at once. Present a link write, an east write and a read to one bank in the same cycle, for several cycles. One access must be made per cycle, and the link must be granted no more than two cycles in three (copy ``p5``).
14. Grant at the end of a flush. Let core i's next set become due within a few cycles of the end of its flush, at clk_core periods from 0.909 to 3 ns and at several phases. The credit at the first rise of ``core{i}_in_ready`` must count exactly the discarded sets, and every later set must arrive whole (copies ``m12`` and ``m12b``, and the testbench run ``test=reset_timing``).

Checks seen failing
-------------------

Each property was seen to fail once on a deliberately broken copy of a model, made in ``build/model/`` and not kept in the repository.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
     - states
   * - ``m1``, ``m1b``
     - the core reset flushes every ingress beat (the specification as written)
     - deadlock
     - 654,175 and 619,739
   * - ``m2``
     - the core reset is released before the banks have rewound
     - row start while a row of this side is partly written
     - 2,074
   * - ``m3``, ``m3c``
     - the first-beat wait counts only ungranted rows, or is removed
     - no error (decision 9)
     - 8,042,592
   * - ``m3d``
     - the rewind steps the write pointer back over a complete row
     - unread row overwritten
     - 2,415,033
   * - ``m4``
     - a core may start its next batch while a packet is held
     - row start while a row of this side is partly written
     - 2,163,022
   * - ``m4c``
     - the same, with a packet that keeps the row length
     - deadlock
     - 2,634,027
   * - ``m5``
     - the tracker counts a row at its first beat
     - grant precedes its rows
     - 152
   * - ``m6``
     - a core may start its next batch before its partition has loaded
     - row start while a row of this side is partly written
     - 1,916,364
   * - ``m7``
     - the border read side does not retire beats
     - deadlock
     - 303,810
   * - ``m8``
     - a border side is not counted as complete
     - deadlock
     - 65,402
   * - ``m9``
     - the read slot does not advance
     - grant precedes its rows
     - 945,438
   * - ``m10``
     - a packet is applied without waiting for idle
     - beat beyond the row length
     - 480,835
   * - ``m11``
     - a set that bank 1 is reading when the reset asserts is not discarded
     - halo set returned to a partition in reset
     - 4,589
   * - ``m12``
     - bank 1 grants between the end of the flush and the base
     - halo set returned before the core took its base
     - 3,997
   * - ``m12b``
     - the same, and rows may be returned before the base
     - set in the base is delivered
     - 7,615
   * - ``p1``
     - no first-beat wait
     - unread row overwritten
     - 7,397
   * - ``p2``
     - partition 0's gate opens only on a core read
     - deadlock
     - 2,653
   * - ``p3``
     - the east write grant is not ANDed with the enable of partition 1
     - no error (decision 14)
     - 2,658,720
   * - ``p3b``
     - the same, and the gate of partition 1 ignores its output register
     - beat lost or duplicated on its way to the bank
     - 352
   * - ``p4``
     - grants are not ANDed with the bank's enable
     - returned beat is not the next beat written on its side
     - 2,603
   * - ``p5``
     - the east write bypasses the arbiter
     - two accesses to the bank in one cycle
     - 217
   * - ``p6``
     - the bank gate does not open for a link beat
     - link beat lands within four edges
     - 1,603
   * - ``p7``
     - the gate of partition 1 ignores its output register
     - deadlock
     - 5,335
   * - ``p8``
     - the read word does not advance
     - returned beat is not the next beat written on its side
     - 2,706
   * - ``p9``
     - the tracker counts a row at its first beat
     - grant precedes its rows
     - 281
