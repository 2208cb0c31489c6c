# Muskoka-HXU

Muskoka-HXU is the halo-exchange unit that sits beside the core row of one NPU cluster. Each of the cluster's eight cores streams the new edge rows of its feature-map strip into the unit after every fused layer. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and gives a core the credit for its next layer once both neighbors' rows are in its bank, then returns those halo rows to it. The two end cores also trade rows with the adjacent clusters over 256-bit west and east links, which also carry the configuration packets.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight copies of one hardened port partition (`hxu_port`, clk_core at 1.1 GHz and clk_fab) under a top (`hxu_top`) that holds 16 SRAMs in eight ring banks, the bank arbiters, the dependency tracker, the configuration decoder, the link logic and the clk_fab trunk with 16 regional clock gates.

![Routed top](runs/top_place.png)

The picture is the routed top (941.6 x 154.2 um): the eight partitions along the south edge, the sixteen upright SRAMs above them, two to a bank, and the link regions at both ends. The routed partition is in [runs/hxu_port_route.png](runs/hxu_port_route.png).

## Targets and results

Each figure names the run that gave it, recorded in [runs/](runs/). The partition's figures come from its whole sign-off run on the partition that the flow builds at commit 29b08e6, unchanged since 84e3884 (runs port_signoff_rerun and port_signoff_dr19), the top's and the flat figures from the layout that the flow builds at commit 0a2efc2 (runs top_route_shift_eco, top_signoff_shift_eco and the flat section of top_shift_eco), the placement figures of the top from commit e7333b2 (run top_route_eco), and the bench figures from commit 9bac2d0. "Estimate" marks a figure that rests on the SRAM's typical-only timing view or on RTL activity.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with signoff 1.6d, figures in runs/signoff.csv | port_signoff_rerun |
| partition setup and hold, all modes, SS and FF | 0 ps or better | setup +20.1 ps, hold +14.5 ps | port_signoff_rerun |
| partition mutants and coverage | 85% mutants, 90% lines and branches | 30 of 30 and 20 of 20 caught; 100% of lines and branches | port_signoff_dr19 |
| partition static IR drop | at most 1.0% (the partition's share) | 0.34% at 10.0 mW | port_signoff_rerun |
| clk_core insertion and skew in a partition | at most 350 ps, 80 ps | 318.3 ps and 51.0 ps at SS, 182.6 ps and 34.7 ps at FF, flat | top_shift_eco |
| clk_fab insertion over the whole block | at most 595 ps | 566.5 ps at SS (latest late arrival), 341.2 ps at FF, flat | top_shift_eco |
| clk_fab skew over the whole block | at most 100 ps | 69.5 ps at SS, 54.6 ps at FF, flat | top_shift_eco |
| top clk_fab setup at placement | -50 ps or better | -10.5 ps (clk_core +15.1 ps) | top_route_eco |
| top setup and hold, routed, extracted, after the ECO stages, the flow's reading | 0 ps or better | setup -27.5 ps at SS (TNS -1,768 ps), +169.9 ps at FF; hold +54.3 ps at SS, +15.4 ps at FF; shift-mode chain links +29.4 ps at SS, +6.9 ps at FF (miss at SS setup, estimate) | top_route_shift_eco |
| flat setup and hold, functional mode | 0 ps or better | setup -10.1 ps at SS (TNS -843.8 ps, link inputs against the top's reference register), +187.9 ps at FF; hold +50.6 ps at SS, +17.1 ps at FF (miss at SS setup) | top_shift_eco |
| flat hold, shift mode | 0 ps or better | the top's registers +29.4 ps at SS, +10.1 ps at FF; -3.6 ps at FF on the partitions' core output ports (miss) | top_shift_eco |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL in a whole run of 98 minutes: 26 checks pass, DRC, LVS, IR drop (0.86%), power, crossings, routing and the constraint checks among them; clocks fails (31 clock pins at 63.9 ps of slew at TT, against 60), record has no figures of the top yet, slack is open (16.6 ps of setup at SS on 27 link inputs; hold meets everywhere, +6.4 ps worst) and electrical open (5 slew pins, and the port rule at partition pins, a limit of the command) | top_signoff_shift_eco |
| idle power ratio | at most 15% | 5.74% at TT (7.07 of 123.24 mW, SRAMs excluded), estimate from RTL activity | top_shift_eco |
| partition utilization | 58% | 58.4% at placement, 64.1% routed | port_signoff_dr19 |
| top utilization | 52% | 51.9% at placement, 53.0% routed | top_route_eco, top_route_shift_eco |
| outline | about 6:1, long side south | 941.598 x 154.170 um, 6.11:1 | top_route_eco |
| channels between partitions | at most 12 um | 4.19 um | top_route_eco |
| SLVT share | at most 35% of cells | 2.9% partition routed, 23.0% top routed | scripts/check_targets.py |
| bank cycles per halo row | at most 66 | 65.04 | bench, test=workload |
| link beat lands in its bank | within 4 clk_fab cycles | held at the ports: the credit answers the last link beat of a set within the bound that 4 edges to land allow | bench, test=link |
| placed cells per partition | 22,000 planned | 21,438 at placement, 24,591 routed | port_signoff_dr19 |
| ports into partitions meet buffers inside | a buffer or pad at each port (stands in for the sign-off port rule at partition pins) | 4,440 connections pass | make check-port-buffers |

## State

RTL freeze is declared at commit 38b4ec0: the runs since then have asked for no RTL change, and a later RTL change needs a reason from a report, a review or a failing test, named in its commit. At the specified utilization the measured areas give these outlines. The partition's placed cells and taps take 3,255.4 um2 at placement, so 58% asks for a core of 5,613 um2; the layout's core is 5,571 um2 (58.4%) in a die of 100.062 x 57.240 um (5,727.6 um2). At the top the placed cells and taps (6,439.5 um2), the 16 SRAMs (22,471 um2) and the eight partitions (45,820 um2) ask at 52% for a core of 143,714 um2; the layout's core is 144,017 um2 (51.9%) in a die of 941.598 x 154.170 um (145,166 um2, 6.11:1).

Closed: the specification, the interface document, the review table, the Murphi protocol models (`make model`, both pass), the Python reference model (67 tests), the RTL of both levels, the self-checking testbench (eleven runs, 65.04 bank cycles per row), the FIFO unit test at depths 4 to 7, the four-state reset check, the scan shift check of both levels, the partition from synthesis to GDS with its views and its whole sign-off run (SIGNOFF PASS with signoff 1.6d, run port_signoff_rerun), and the top to GDS with its functional ECO stage and two rounds of shift-mode hold repair on the chain links. The core reset fault found by the message model (design review DR-19) is fixed: a core reset drops only the open row, and the bench's protocol run passes. The top's whole sign-off run has a verdict: SIGNOFF FAIL, with 26 checks passed, clocks and record failed and slack and electrical open (run top_signoff_shift_eco). Shift-mode hold, which missed by 21.3 ps on 39 endpoints, now meets at every corner, and the slew misses fell from 167 pins to 5. CI (`make ci`) passed on a clean clone with an empty HOME at commit c34f411 in about 14 minutes (run ci_trial_6), and before at ec34373 (ci_trial_5).

Open, each with its figure in [signoff/pending](signoff/pending):

- Functional setup at SS misses on 27 of 11,236 endpoints by up to 16.6 ps (TNS -70.9 ps), all on link inputs: `east_out_ready` into partition 7's `to_east_ready` pin, and link data inputs into the link registers. Every hold check of both modes meets at SS, TT and FF, and setup meets at TT and FF. The ECO stage's repair aims at 0 ps on its own reading, which the routed layout then reads 17 ps worse at sign-off; a setup margin of 10 ps left router shorts and one of 20 ps a worse layout (run record top_shift_eco).
- Clock slew: 31 of 4,578 clock pins exceed the 60 ps clock slew limit at TT, by up to 3.9 ps (`u_bank0/write_slot_q[2][9]`, 23 um from its leaf buffer across bank 0's fence). The clock tree stage has no repair of leaf slew yet.
- Record: the top's figures are not yet in runs/signoff.csv; the next whole run takes `--record`.
- Slew: 5 pins over the 320 ps limit at SS. One is a 120 um scan-enable branch behind a `BUFx3`, which the repair leaves alone because `scan_en` is held by case analysis in both modes; the others are two of partition 3's `to_east_data` outputs into the middle fence, whose short nets detour round the fence (13 fF of wire for 6 um).
- The port rule of the electrical check counts 4,433 ports as bare. 4,432 of them meet only a pin of a hardened partition, which keeps a buffer at every port (its own run passes the rule), but the check does not look inside the partition: that item is listed as a limit of the sign-off command, and `make check-port-buffers` (scripts/check_port_buffers.py, tested on bad inputs in CI) stands in for it and passes 4,440 connections. The last one, `clk_fab`, is a real miss: it meets the fab clock mux without a buffer; one there moved every clock arrival by 9 ps and cost 20 ps of setup at sign-off, so it was taken out again.
- Flat timing misses functional setup at SS by 10.1 ps on the link inputs against the top's reference register, and shift-mode hold at FF by 3.6 ps on each partition's core output ports; the latter needs a hold margin on those ports in the partition's own flow, which means a new partition and top layout.
- Three mutants survive the top's mutation run (the check passes its bars). A regional gate held open by an inverted test enable shows at no port, since everything that faces a partition is qualified by the enable copy and the interface bounds latencies only from above; a check on the partitions' clk_fab pins caught it but reached inside the design, which the bench may not, so it was taken out. The other two do what the interface allows: with partition 7's flush request reset to 0, the flush after a fab reset ends in 16 to 18 clk_core cycles, within the stated 20; with the west link's push-time packet detection stuck at 0, one beat may be accepted behind a packet, which the interface permits. Killing them needs the interface tightened first (a flush bound of 15 cycles, no beat accepted behind a packet), a specification decision still to be made.

The block as a whole is not signed off: the partition is (SIGNOFF PASS); the top's whole run gives SIGNOFF FAIL, and flat timing misses.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout and Python 3 with pytest, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`. Build outputs go to `build/`. A stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp under `build/stamps/` that holds the hash of its input files and settings (`flow/stamps.mk`). A recipe's own options are part of those settings.

| command | what it does |
|---|---|
| `make ci` | the test command: every check that CI runs (see below) |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make bench`, `make bench-sim` | the twelve testbench runs in Verilator and in the simulator |
| `make place-port`, `make route-port`, `make gds-port`, `make handoff-port` | the partition through placement, routing, GDS and its views |
| `make place-top`, `make route-top`, `make eco-top`, `make gds-top` | the top through placement, routing, the ECO stages (functional, then two rounds of shift-mode hold on the chain links) and GDS, always on the routed partition's views and final tree report |
| `make views-top` | the top's abstract and its timing model at SS, TT and FF, each from the final database in a session of its own |
| `make spef-port`, `make spef-top` | each level's extracted parasitics, `final_ss.spef` and `final_ff.spef`, extracted from the routed DEF as sign-off extracts it |
| `make timing-port`, `make timing-top` | each level's final timing at SS and FF in both modes, one corner and mode to a session, read as sign-off reads it (run record Timer correlation) |
| `make flat-timing`, `make trunk-report`, `make idle-power`, `make check-flat` | flat timing of both levels per corner and mode, the trunk report, the idle power ratio, and the check of their targets |
| `make check-port-buffers` | follows every top port that meets a partition pin into the partition's routed layout, where it must meet buffers or inverters alone (stands in for the sign-off port rule there) |
| `make check-targets`, `make check-pin-order` | the SLVT share and outline targets of both routed levels, and the routed top's pins against the pin-order file |
| `make signoff-port`, `make signoff-top` | the whole sign-off run of each level (`signoff run signoff/hxu_port.toml`, then `signoff/hxu_top.toml`) |
| `make signoff` | both levels from the sources to GDS with their views, the whole sign-off run of each with `--record` (the partition first), then check-flat, trunk-report, idle-power, check-targets, scan-shift-port, scan-shift-top and reset-x; every check runs even after one fails, a table of verdicts closes the run (also in `build/signoff/checks.txt`), and the exit is non-zero if any check failed. The two sign-off runs take over two hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, listed in Muskoka-HXU integration notes, section Hand-off views |

`make ci` runs the reference model's tests and the flat-timing, port-buffer and pin-order checks' own tests, the stamp check, the FIFO unit test at depths 4 to 7, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected), the equivalence proof of that netlist against the RTL, the placement of both levels with the floorplan and scan check, and `signoff run --early` at both levels. CI places a top of its own in `build/hxu_top_ci/` on an abstract and a slow timing model written from the placed partition (`make ci-top`), so that it needs no routed partition. The scan shift check (`make scan-shift-port`, `make scan-shift-top`), flat timing and the whole sign-off runs run outside CI.

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with the floorplan, clocking, power and scan plans and the derived sizes
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register, the reference for the testbench and the reference model
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models, what they found and what they leave out
- [runs/](runs/): the table of runs and a record of each run that decided something
