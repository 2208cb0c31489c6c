# Muskoka-HXU

Muskoka-HXU is the halo-exchange unit that sits beside the core row of one NPU cluster. Each of the cluster's eight cores streams the new edge rows of its feature-map strip into the unit after every fused layer. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and gives a core the credit for its next layer once both neighbors' rows are in its bank, then returns those halo rows to it. The two end cores also trade rows with the adjacent clusters over 256-bit west and east links, which also carry the configuration packets.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight copies of one hardened port partition (`hxu_port`, clk_core at 1.1 GHz and clk_fab) under a top (`hxu_top`) that holds 16 SRAMs in eight ring banks, the bank arbiters, the dependency tracker, the configuration decoder, the link logic and the clk_fab trunk with 16 regional clock gates.

![Routed top](runs/top_place.png)

The picture is the routed top (941.6 x 154.2 um): the eight partitions along the south edge, the sixteen upright SRAMs above them, two to a bank, and the link regions at both ends. The routed partition is in [runs/hxu_port_route.png](runs/hxu_port_route.png).

## Targets and results

Each figure names the run that gave it, recorded in [runs/](runs/). The partition's figures come from its whole sign-off run on commit 84e3884 (run port_signoff_dr19), the top's and the flat figures from the layout that the flow builds at commit e7333b2, which commits fb2d3e6 and ac1e412 build again (the latter checked byte for byte in its DEF and netlist) (runs top_route_eco, flat_timing and top_signoff_final), and the bench figures from commit 9bac2d0. "Estimate" marks a figure that rests on the SRAM's typical-only timing view or on RTL activity.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, figures in runs/signoff.csv | port_signoff_dr19 |
| partition setup and hold, all modes, SS and FF | 0 ps or better | setup +20.1 ps, hold +14.5 ps | port_signoff_dr19 |
| partition mutants and coverage | 85% mutants, 90% lines and branches | 30 of 30 and 20 of 20 caught; 100% of lines and branches | port_signoff_dr19 |
| partition static IR drop | at most 1.0% (the partition's share) | 0.34% (VSS), 0.29% (VDD) at 10.0 mW | port_signoff_dr19 |
| clk_core insertion and skew in a partition | at most 350 ps, 80 ps | 318.0 ps and 51.0 ps at SS, 182.5 ps and 34.7 ps at FF, flat | flat_timing |
| clk_fab insertion over the whole block | at most 595 ps | 569.5 ps at SS (latest late arrival), 344.7 ps at FF, flat | flat_timing |
| clk_fab skew over the whole block | at most 100 ps | 71.9 ps at SS, 57.5 ps at FF, flat | flat_timing |
| top clk_fab setup at placement | -50 ps or better | -10.5 ps (clk_core +15.1 ps) | top_route_eco |
| top setup and hold, routed, extracted, after the ECO stage | 0 ps or better | setup -10.6 ps at SS (TNS -126.5 ps), +192.8 ps at FF; hold +36.1 ps at SS, +2.1 ps at FF (miss at SS setup, estimate) | top_route_eco |
| flat setup and hold, functional mode | 0 ps or better | setup +1.7 ps at SS, +200.5 ps at FF; hold +38.8 ps at SS, +8.7 ps at FF | flat_timing |
| flat hold, shift mode | 0 ps or better | -18.7 ps at FF and -8.0 ps at SS on chain links in the middle fence; -3.5 ps at FF on the partitions' core output ports (miss) | flat_timing |
| top sign-off | SIGNOFF PASS | no verdict: the run was stopped after 160 minutes; of the checks that ended, slack is open (7.8 ps of setup on one scan input, 21.3 ps of shift-mode hold at FF), electrical fails (167 slew pins after the ECO), crossings failed for want of entries and pass with them in a run of their own, and the other sixteen pass, DRC and power among them | top_signoff_final |
| idle power ratio | at most 15% | 5.75% at TT (7.08 of 123.26 mW, SRAMs excluded), estimate from RTL activity | flat_timing |
| partition utilization | 58% | 58.4% at placement, 64.1% routed | port_signoff_dr19 |
| top utilization | 52% | 51.9% at placement, 53.2% routed | top_route_eco |
| outline | about 6:1, long side south | 941.598 x 154.170 um, 6.11:1 | top_route_eco |
| channels between partitions | at most 12 um | 4.19 um | top_route_eco |
| SLVT share | at most 35% of cells | 2.9% partition routed, 21.1% top routed | scripts/check_targets.py |
| bank cycles per halo row | at most 66 | 65.04 | bench, test=workload |
| link beat lands in its bank | within 4 clk_fab cycles | held at the ports: the credit answers the last link beat of a set within the bound that 4 edges to land allow | bench, test=link |
| placed cells per partition | 22,000 planned | 21,438 at placement, 24,591 routed | port_signoff_dr19 |

## State

RTL freeze is declared at commit 38b4ec0: the runs since then have asked for no RTL change, and a later RTL change needs a reason from a report, a review or a failing test, named in its commit. At the specified utilization the measured areas give these outlines. The partition's placed cells and taps take 3,255.4 um2 at placement, so 58% asks for a core of 5,613 um2; the layout's core is 5,571 um2 (58.4%) in a die of 100.062 x 57.240 um (5,727.6 um2). At the top the placed cells and taps (6,439.5 um2), the 16 SRAMs (22,471 um2) and the eight partitions (45,820 um2) ask at 52% for a core of 143,714 um2; the layout's core is 144,017 um2 (51.9%) in a die of 941.598 x 154.170 um (145,166 um2, 6.11:1).

Closed: the specification, the interface document, the review table, the Murphi protocol models (`make model`, both pass), the Python reference model (67 tests), the RTL of both levels, the self-checking testbench (eleven runs, 65.04 bank cycles per row), the FIFO unit test at depths 4 to 7, the four-state reset check, the scan shift check, the partition from synthesis to GDS with its views and its whole sign-off run (SIGNOFF PASS), and the top to GDS with its ECO stage. The core reset fault found by the message model (design review DR-19) is fixed: a core reset drops only the open row, and the bench's protocol run passes. CI (`make ci`) passed on a clean clone with an empty HOME at commit 2a89fb8 in about 25 minutes (run ci_trial_4); an earlier trial failed on a bench check that reached inside the design, since taken out (ci_trial_3).

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's whole sign-off run has no verdict. It was stopped after 160 minutes, once DRC and power had passed, while it audited the shift mode's constraints; IR drop, clocks, the constraint checks, routing and LVS have no result on this layout (run record top_signoff_final).
- Shift-mode hold misses at the top by up to 21.3 ps at FF on chain links in the middle fence and bank 3 (sign-off) and 18.7 ps in flat timing, because the functional constraints false-path every scan input and the flow repairs hold in functional mode only. Keeping the hold arcs took 844 hold buffers into the middle fence and left 44 router violations, so the next attempt is a hold repair of the chain links alone in the ECO stage. Flat timing also misses 3.5 ps of shift-mode hold at FF on each partition's core output ports.
- Functional setup at SS misses by 7.8 ps on two endpoints, from `scan_in[8]` into partition 4's core chain under its 300 ps functional budget. Every other setup and hold endpoint of the functional mode meets at SS and FF, and flat functional timing meets at both corners.
- Slew and load: 167 pins exceed the 320 ps slew limit at SS on nets that the ECO stage joined by removing hold buffers. A slew repair inside that stage stopped the incremental global route on congestion beside the middle fence.
- Three mutants survive the top's mutation run (the check passes its bars). A regional gate held open by an inverted test enable shows at no port, since everything that faces a partition is qualified by the enable copy and the interface bounds latencies only from above; a check on the partitions' clk_fab pins caught it but reached inside the design, which the bench may not, so it was taken out. The other two do what the interface allows: with partition 7's flush request reset to 0, the flush after a fab reset ends in 16 to 18 clk_core cycles, within the stated 20; with the west link's push-time packet detection stuck at 0, one beat may be accepted behind a packet, which the interface permits. Killing them needs the interface tightened first (a flush bound of 15 cycles, no beat accepted behind a packet), a specification decision still to be made.
- A stamp does not see a recipe's own options, so an edit to them needs the stage's stamp removed by hand.

The block as a whole is not signed off: the partition is, the top and the shift mode of flat timing are not.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout and Python 3 with pytest, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`. Build outputs go to `build/`. A stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp under `build/stamps/` that holds the hash of its input files and settings (`flow/stamps.mk`). After an edit to a recipe's own options, remove that stage's stamp by hand.

| command | what it does |
|---|---|
| `make ci` | the test command: every check that CI runs (see below) |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make bench`, `make bench-sim` | the eleven testbench runs in Verilator and in the simulator |
| `make place-port`, `make route-port`, `make gds-port`, `make handoff-port` | the partition through placement, routing, GDS and its views |
| `make place-top`, `make route-top`, `make eco-top`, `make gds-top` | the top through placement, routing, the ECO stage and GDS |
| `make spef-port`, `make spef-top` | each level's extracted parasitics, `final_ss.spef` and `final_ff.spef` |
| `make flat-timing`, `make trunk-report`, `make idle-power`, `make check-flat` | flat timing of both levels per corner and mode, the trunk report, the idle power ratio, and the check of their targets |
| `make signoff-port`, `make signoff-top` | the whole sign-off run of each level (`signoff run signoff/hxu_port.toml`, then `signoff/hxu_top.toml`) |

`make ci` runs the reference model's tests and the flat-timing check's own tests, the stamp check, the FIFO unit test at depths 4 to 7, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected), the equivalence proof of that netlist against the RTL, the placement of both levels with the floorplan and scan check, and `signoff run --early` at both levels. The scan shift check (`make scan-shift-port`, `make scan-shift-top`), flat timing and the whole sign-off runs run outside CI.

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with the floorplan, clocking, power and scan plans and the derived sizes
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register, the reference for the testbench and the reference model
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models, what they found and what they leave out
- [runs/](runs/): the table of runs and a record of each run that decided something
