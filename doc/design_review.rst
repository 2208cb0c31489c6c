Muskoka-HXU design review
=========================

The plan of the block was reviewed before any design work by engineers who had no part in it and worked only from the requirements, the plan and the draft limits. They worked concrete cases through it (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design itself) and reported only faults they could show. A second review of the changed plan added DR-15 to DR-18, and the review of the changed plan after the first full pass added the rows of the second table. Each finding was upheld, and the plan was changed as stated. Muskoka-HXU specification and Muskoka-HXU interface give the design as fixed.

Bench runs are named by their test plusarg (test=NAME).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - number
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - DR-1
     - A core sends a beat while its root gate is closed and ``in_ready`` still reads 1. The gated logic sees no edge for that beat, so the row arrives one beat short and no grant follows, and a link beat granted into a closed bank is lost the same way.
     - high
     - Each ready and arbiter grant that faces a gated region is ANDed with that region's ungated enable flop. The bank arbiter is combinational to the SRAM pins, so a link beat into a closed bank lands at the third edge.
     - test=stalls (bursts into each closed gate), and the top RTL's link landing assertion (a beat written at most 4 clk_fab edges after its accepting edge), in test=link and test=link_stream
     - covered: test=stalls, test=link and test=link_stream pass in both simulators
   * - DR-2
     - A core only reads. Its bank spends the six egress credits, the partition's fab gate closes with the credit return inside it, and the bank never reads again.
     - high
     - The partition gate stays open while credits are outstanding, granted rows are unread, a grant change or flush is pending, or ingress entries are unread. The grant and egress pointer synchronizers are in the ungated group, and credits return as a freed count.
     - test=gates
     - covered: test=gates passes in both simulators
   * - DR-3
     - At depth 6 the pointers count modulo 12. The reflected Gray code changes three bits from 11 to 0, so a synchronizer can sample 0110 (4) and read phantom entries or overwrite unread ones.
     - high
     - A cyclic code of length 2 x ``FIFO_DEPTH`` taken from the middle of the 4-bit reflected code (codes 2 to 13 at depth 6).
     - assertion in the FIFO that successive codes differ in one bit, FIFO unit test (tests/fifo) at depths 4 to 7
     - covered: the FIFO unit test passes at depths 4 to 7 and fails on a plain reflected code
   * - DR-4
     - The ``west_in`` of a cluster is the ``east_out`` of its west neighbor, which carried only the rows of partition 7, so configuration could not leave the first cluster.
     - high
     - Packets carry a hop count and are forwarded on ``east_out`` between rows, by the hop rule of DR-18.
     - test=config (packets for this cluster, for a later cluster, and broadcast)
     - covered: test=config passes, and the reference model forwards across chains of three and sixteen clusters
   * - DR-5
     - At the east end of the chain ``east_out_ready`` has no receiver. The east read side of core 7 retires nothing, the ingress FIFO fills after six beats, core 6 gets no grant and the stall spreads west.
     - high
     - A read side whose neighbor is configured as a border retires each beat on arrival and does not drive its bus.
     - test=border (each end as border with that link's ready held at 0)
     - covered: test=border passes
   * - DR-6
     - The top counts its core-port budgets from the port clock edge, while the partition's timing view folds about 220 ps of core tree into its hold arcs. With a minimum input delay of 0, hold fails by about 190 ps at SS and 100 ps at FF on each core input pin, and only the top's run would see it.
     - high
     - The partition's core-port budgets count from its ``clk_core`` pin, its port registers sit on the earliest branch of its core tree, and the hold buffering is added and counted inside the partition.
     - sign-off timing of the top (input hold at SS and FF), flat timing
     - closed: the top's hold meets at SS, TT and FF in both modes in its sign-off run (+10.0 ps at worst), and flat hold gives +69.9 ps at SS and +24.4 ps at FF on the core clocks (run signoff_0058c35)
   * - DR-7
     - A gate enable flop that resets to closed gives its domain one unknown edge and then no clock. Synchronously reset pointers and valids stay unknown, and ``west_out_valid`` is X after reset.
     - high
     - Gate enable flops reset to open, gates stay open for two cycles after their domain's reset is released, and the tracker closes idle gates only after that.
     - four-state simulation after reset, gate-level bench runs from random starts
     - closed: the four-state reset check passes, and the gate-level runs of both levels pass from three random starts and from all ones (sign-off gatesim, last in run signoff_0058c35). The FIFO pointer assertions arm once their side has seen its reset
   * - DR-8
     - With ``rst_fab_n`` alone the core side learned of the reset through a two-flop flag and accepted two or three beats that were then flushed. A core reset after 17 of 32 beats left the 17 beats counted in both neighbor banks, and the next row completed a row of stale and new beats that was granted.
     - high
     - Either reset resets the core side asynchronously, so ``in_ready``, ``out_valid`` and ``credit`` fall at once. The fab side flushes after a synchronizer, the router rewinds that source to the last whole row, and the tracker drops the partial count.
     - test=fab_reset, test=core_reset (each reset alone in mid-row, and an access in the first cycle after it ends)
     - covered: test=fab_reset and test=core_reset pass
   * - DR-9
     - A packet that raises the layer count while core 5 streams lets the clk_core tag check sample half-changed ``cfg_*`` wires and flag good beats, and a new ring split moves ring bases under unread rows. Listed as static, the crossing would pass unchecked.
     - medium
     - A packet takes effect only when the cluster is idle and is held with ``west_in_ready`` low until then. Partitions load the configuration on a synchronized strobe, and a split that does not fit 256 words is rejected and reported.
     - test=config (packet sent during traffic), protocol models (``make model``, holding the packet cannot deadlock), sign-off crossings check
     - covered: test=config passes, the protocol models pass, and the partition's crossings check passes
   * - DR-10
     - 4,500 scan flops at 0.3645 um2 already take 1,640 um2, so the planned 70 x 46 um partition would sit at 64 to 71% instead of 58%, and the outline was too small.
     - high
     - About 4,000 um2 of core per partition, now 90 x 44.5 um, and the outline derived again. The first synthesis and placement replace these estimates.
     - utilization script at the first placement of each level
     - covered: 21,308 placed cells at 58.1% in a 100.06 x 57.24 um partition (run record Port partition first placement)
   * - DR-11
     - With the SRAMs turned, R90 and MXR90 both put the pin edge at the bottom, and M5 straps laid on the supply stripes block the escape of every fourth pin.
     - high
     - Superseded by DR-17. The SRAMs stand upright, their M4 pins escape sideways along M4, and the M5 straps over each SRAM stop short of its pin edge.
     - top floorplan run (global routing without overflow), floorplan check script (macro orientation), sign-off macro and grid checks
     - superseded by DR-17
   * - DR-12
     - The plan counted the partitions at the top by their cells, while the tool and sign-off count them by footprint, so one layout would read 52% in the README and 65% in sign-off.
     - medium
     - Utilization is placed cells plus macro footprints (SRAMs and partitions) over the core at each level, and the outline is derived on that measure.
     - utilization script, compared with sign-off's ``utilisation_pct``
     - closed: on the routed databases of run signoff_0058c35 the utilization script gives 65.31% for the partition and 53.11% for the top, and sign-off's ``utilisation_pct`` gives the same figures
   * - DR-13
     - Zero-skew merging needs subtrees of zero skew, but the bank subtree carries an early SRAM tap. Wire that cancels a 20 ps mismatch at SS (about 61 um per column) leaves about 18 ps of skew at FF, because wire delay does not scale with the corner.
     - medium
     - Exact zero-skew merging is used only between equal buffered nodes of the trunk. The two gate branches of a column get matched buffer stages, and the bank leaf tree is built to the partition pin's insertion delay at SS and FF.
     - flat-timing trunk report at SS and FF
     - closed: the flat trunk report of run signoff_0058c35 gives 71.6 ps of skew at SS and 43.8 ps at FF over every flop and SRAM clock pin, partitions included, with 569.9 ps of insertion at SS. The trunk's buffers are LVT since the layout of c6b1aa9 reached 617.3 ps of insertion (run record Top: low-threshold clock trunk)
   * - DR-14
     - The locked cell settings (44,000 and 34,000) make the size check fail only above 66,000 and 51,000 synthesized cells, twice the planned sizes.
     - medium
     - None to the limits. They are ceilings, because synthesis settings alone move the count by half. The planned sizes are held by the project's cell count at each placement and corrected through ``FIFO_DEPTH`` and the specification, not by padding.
     - cell count in the runs table and the README targets table
     - covered: cell counts in runs/runs.csv and the specification (run signoff_0058c35: partition 21,474 cells placed and 24,895 routed, top 79,230 placed and 85,840 routed, taps included)
   * - DR-15
     - A core sends the last beat of a row as a single-cycle ``in_valid`` after its partition's fab gate has closed. The wake pulse opens the gate too briefly for the write pointer to cross, the gate closes with the beat still in the FIFO, the row never completes and the cores hang.
     - high
     - ``wake`` is a clk_core register that stays high while the ingress FIFO holds a beat that the fab side has not freed.
     - test=gates
     - covered: test=gates sends single-cycle last beats after the gates have closed, and passes
   * - DR-16
     - A reset in mid-row stopped a row that the adjacent cluster was receiving over a link. The receiver kept the partial row and completed it with the beats of the next row, which was then counted.
     - high
     - Each halo row on the partition buses and the cluster links starts with a kind 2 beat. A link receiver restarts a partial row on kind 2 and, after reset, discards halo beats until one arrives.
     - test=core_reset, test=link, reference model tests
     - covered: test=core_reset and test=link pass, with the reference model's tests
   * - DR-17
     - An SRAM turned by 90 degrees cannot be made in a FinFET process, whose fins and gates run one way across the die, and the plan's fallback of upright SRAMs grew the outline to about 145 um high and missed the 6:1 aspect.
     - high
     - Upright SRAMs, the two of each bank facing each other (west MY, east R0) with the bank logic between them, and partitions flattened (100.06 x 57.24 um once measured), which gives an outline of 928.9 x 154.2 um at 6.03:1.
     - top floorplan run, floorplan check script (macro orientation rule)
     - covered: the top floorplan stands every SRAM upright, and the floorplan check fails on a turned copy
   * - DR-18
     - Decrementing the count of every forwarded packet configured the wrong clusters. A packet for cluster 3 arrived there at 0, was applied, and was forwarded as 0 - 1 = 31, a broadcast to all later clusters.
     - high
     - Hop count 0 is applied and ends the packet, 31 is applied and forwarded unchanged, 1 to 30 are forwarded decremented, and no packet is forwarded past an east border.
     - test=config, reference model chain test of three and sixteen clusters
     - covered: test=config passes, and the reference model's chain tests pass

   * - DR-19
     - Core 1 completes a layer-0 row whose beats still wait in its ingress FIFO, bank 1 has already granted layer 0 on the neighbours' rows, and core 1 starts its layer-1 row. A reset of core 1 then discards the completed row with the partial one, and after the release core 1 resends only the layer-1 row, so banks 0 and 2 never grant layer 0 and the cluster stops. The core cannot know which completed rows reached the banks.
     - high
     - A core reset drops only the beats of the partial row. Completed rows drain to both banks, a partial-row beat held in an output register is withdrawn, and ``core_reset`` rises to the neighbour banks only once the ingress FIFO is empty, so ``in_ready`` stays low until both have rewound.
     - message model (counterexample m1b in Protocol models), test=protocol, FIFO unit test (trim cases)
     - closed: test=protocol passes, with the other ten runs

Review of the first full pass
-----------------------------

A read of the landed layouts, constraints and sign-off reports after the first full pass changed the plan in three places (RV-1, RV-3, RV-7). The second plan review's cases 5 and 6 had no rows until then, and case 6 is RV-7. The changed plan was reviewed again, as the first plan was, by a reviewer who had no part in it and worked only from the requirements and the changed plan (CR-1 to CR-8).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - number
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - RV-1
     - 4,432 top core ports run from a top pin straight to a partition pin with no cell of the top between them, so the top's port rule reports each, and the top's boundary rests on the partition's internals.
     - high
     - A row strip along the south edge holds a buffer of the top for every port that meets a partition pin, placed in pin order, and ``clk_fab`` passes a root buffer. The partition's core-port budgets are derived anew from the top's, less the strip.
     - sign-off electrical check of the top (port rule), flat timing of the core ports
     - closed: sign-off's electrical check passes on the top, and flat timing through the strip meets every clk_core endpoint, the core ports included, with +21.1 ps of setup at SS and +24.4 ps of hold at FF (run signoff_0058c35)
   * - RV-3
     - ``east_out_ready`` (500 ps input budget) reaches partition 7's ``to_east_ready`` (600 ps budget) through top logic, and link data pass logic before the link head registers: 27 setup misses at SS and a flat miss.
     - high
     - Registered link boundaries: inputs captured in a flop at the port, outputs from flops through a two-entry output buffer whose upstream ready is a flop, and the bank gate woken from the capture stage, so the 4-edge landing bound still holds.
     - test=link, sign-off slack at SS, flat timing
     - closed: test=link passes, the top's slack check passes with +17.4 ps of setup at SS, flat setup on clk_fab is +10.1 ps at SS, and the routed top has no router or DRC violation (run signoff_0058c35)
   * - DR-20
     - Second review, case 5. Both FIFO pointers of a partition rest at a non-zero value, every gate is closed and the ports are idle. ``rst_core{i}_n`` is asserted for five clk_core cycles and then one beat is sent.
     - medium
     - None needed: the beat is taken once as the first beat of a new row and leaves once on each neighbour bus, and credit keeps its count. The case is a directed test.
     - test=reset_timing (core reset at rest with both pointers off zero)
     - covered: test=reset_timing passes
   * - DR-21
     - Second review, case 6, and RV-7. ``rst_fab_n`` asserting 450 ps before a clk_core edge dropped ``in_ready``, ``out_valid`` and ``credit`` in mid-cycle at a running core that is not reset.
     - high
     - The core side takes the fab reset through a clk_core synchronizer, so its logic and its port outputs enter reset on one clk_core edge (the second after assertion), and it leaves the reset only after the fab side has.
     - test=fab_reset, test=reset_timing (fab reset asserted at seven clk_core phases in mid-burst)
     - covered: both pass
   * - CR-1
     - The partition's output budget took the strip's clock buffer at its earliest delay, but that buffer delays the launch, so an output meeting its own budget would miss flat setup at SS by about 7 ps.
     - medium
     - The output budget takes the latest clock buffer delay: 400 + 61 + 31 = 492 ps.
     - flat setup at SS on every core output
     - closed: the partition meets the budget, and flat setup at SS is +21.1 ps at worst over every clk_core endpoint, the core outputs included (run signoff_0058c35)
   * - CR-2
     - A hold budget of 0 ps on the partition's core inputs is optimistic, because the strip's clock buffer delays the capture clock, by up to 7.75 ps with example delays.
     - medium
     - The input hold budget is the earliest data buffer delay less the latest clock buffer delay, -6 ps.
     - flat hold at SS and FF on every core input
     - closed: hold meets in the partition under the -6 ps minimum, and flat hold is +24.4 ps at FF and +69.9 ps at SS at worst over every clk_core endpoint, the core inputs included (run signoff_0058c35)
   * - CR-3
     - The fab side enters a fab reset at once and the core side two or three clk_core edges later. In the gap a running core completes transfers that are dropped, and a grant count that jumps from 5 to 0 can be sampled half-way and shown on ``credit`` as a false grant.
     - high
     - The partition's fab pointers and its copy of the grant count are reset on a clk_fab edge, and ``credit`` passes one more register stage, so a code sampled during the jump is masked by the same core-side reset. The interface states that beats accepted before the core side closes are discarded. An ``out_valid`` pulse remains possible when a synchronizer resolves late.
     - test=reset_timing and test=fab_reset, which runs the reset gap cases of test=reset_gap first (credit shows only its old code, the next one when a grant was due, or 0, and ``out_valid`` offers only the next beat that the bank read, until the reset reaches the port), and the same runs with a synchronizer model that resolves one clk_core edge late (``make bench-late``)
     - covered at the ports: with the late model no port check fails in 238 fab resets a pass at 0, 25, 50 and 100 percent. Open: the ingress FIFO's assertion "written while full" fires at the late edge on a beat that the interface discards (run record Late-resolving synchronizers in a fab reset, sign-off pending list)
   * - CR-4
     - The core side could leave a fab reset before the fab side and accept a beat while the fab side was still in reset.
     - low
     - The core side's synchronizer takes the fab side's synchronized reset, so it is released only after the fab side.
     - test=reset_timing (access in the first cycle after the release)
     - covered: test=reset_timing passes
   * - CR-5
     - A ``rst_fab_n`` pulse shorter than the slowest clk_core period can fall between two clk_core edges, so the fab side resets alone and a running core is offered stale beats.
     - medium
     - Not fixed. The interface requires ``rst_fab_n`` to last at least 5 cycles of every clk_core at its current rate, which the cluster's reset controller must meet. Catching a short pulse in the core domain adds two clk_core edges to the release.
     - none yet
     - open
   * - CR-6
     - About 820 new flops per link end beside the pins would not fit the 12 um strip under the link fence.
     - medium
     - The capture registers and output buffers join their link's fence, whose 80 um height holds them, and only the reset gating stands in the strip.
     - global routing and the floorplan check of the integrated layout
     - closed: the routed top has no router violation after its ECO stages, and sign-off's routing and DRC checks pass with no violation (run signoff_0058c35)
   * - CR-7
     - The two-in-three link limit applied without contention, so a back-to-back link burst into an idle bank landed its 7th beat 5 edges after capture and its 9th 6 edges after.
     - medium
     - The limit applies only while another requester of the bank waits, so a link alone on its bank is granted at every edge.
     - the top RTL's link landing assertion in test=link (32-beat bursts into idle banks) and test=link_stream (rows of 1 to 16 beats back to back, single beats, bursts, closed bank gates, both links)
     - covered: test=link and test=link_stream pass
   * - CR-8
     - The strip's port list counted 4,440 nets, not 4,432, and ``rst_fab_n``, ``clk_scan``, ``scan_en`` and ``scan_mode`` also meet partition pins without a buffer of the top.
     - low
     - The strip finds its ports by net query (4,440, 555 a partition, ``in_error`` included). Of the other four, ``rst_fab_n`` and ``scan_en`` meet a buffer of the top first. ``scan_mode`` meets the partitions' pins directly but is held constant in both modes, and ``clk_scan`` meets the fab clock mux, which passes clk_fab in the functional mode. The sign-off port rule judges whether either needs a buffer.
     - sign-off port rule on the integrated top
     - covered: the port rule passes, so none of the four needs a buffer of its own (run signoff_0058c35)

A finding is covered once the run or test named for it has passed and is recorded in runs/ or in the bench results. Open findings stand in the sign-off pending list where a check measures them.
