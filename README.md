# Muskoka-HXU

Muskoka-HXU is the halo-exchange unit that sits beside the core row of one NPU cluster. Each of the cluster's eight cores streams the new edge rows of its feature-map strip into the unit after every fused layer. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and gives a core the credit for its next layer once both neighbors' rows are in its bank, then returns those halo rows to it. The two end cores also trade rows with the adjacent clusters over 256-bit west and east links, which also carry the configuration packets.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight copies of one hardened port partition (`hxu_port`, clk_core at 1.1 GHz and clk_fab) under a top (`hxu_top`) that holds 16 SRAMs in eight ring banks, the bank arbiters, the dependency tracker, the configuration decoder, the link logic and the clk_fab trunk with 16 regional clock gates.

![Routed top](runs/top_place.png)

The picture is the routed top of commit e9c53f2 (945.1 x 156.3 um), the layout of the top's whole sign-off run in run signoff_e9c53f2: the eight partitions on the port strip along the south edge, the sixteen upright SRAMs above them, two to a bank, and the link regions at both ends. The routed partition of commit 1573c5d is in [runs/hxu_port_route.png](runs/hxu_port_route.png).

**The block is not signed off.** Release 1.0 (below) went out from the routed databases of an earlier clean `make signoff` run. The misses of today's layouts are listed under State and in [signoff/pending](signoff/pending).

## Targets and results

The figures come from run signoff_e9c53f2 (record [runs/signoff_e9c53f2.rst](runs/signoff_e9c53f2.rst)), which is not one clean `make signoff`: the partition's whole sign-off run was made on its layout of commits 20611f3 to e9c53f2 (byte-identical) and again at commit 1573c5d, the top's whole sign-off run and the project's checks on the top of commit e9c53f2, each in a build folder of its own. Rows that name another run take its figures. "Estimate" marks a figure that rests on the SRAM's typical-only timing view or on RTL activity.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** at commit 1573c5d, 27 checks; the layout of 20611f3 to e9c53f2 had failed electrical on `scan_en` slew (334 ps against 320 ps at 10 pins) | signoff_e9c53f2 |
| partition setup and hold, SS and FF, both modes | 0 ps or better | setup +17.6 ps, hold +5.4 ps at 1573c5d (+12.5 and +3.8 ps at e9c53f2) | signoff_e9c53f2 |
| partition mutants and coverage | 85% mutants, 90% lines and branches | pass | signoff_e9c53f2 |
| partition static IR drop | at most 1.0% (the partition's share) | passes, 10.03 mW | signoff_e9c53f2 |
| top sign-off | SIGNOFF PASS | no verdict: the run was stopped at 3 h 10 min. DRC, LVS (no short), power, grid, placement, macros, parasitics, corners, electrical, equivalence, RTL match, bench, gate-level simulation, mutants, coverage and crossings pass; slack fails on the link ready paths; routing, IR drop, clocks, the constraint audits, levels, goals and record had not reported | signoff_e9c53f2 |
| top setup and hold, final layout, read as sign-off reads it | 0 ps or better | setup -16.6 ps at SS on clk_fab (196 of 13,424 ends, the link ready inputs into their output buffers); output setup and every hold item pass | signoff_e9c53f2 |
| flat setup and hold, both modes | 0 ps or better | setup -20.0 ps on clk_fab at SS (link paths); core ports and bounded paths meet; shift hold at FF on the core chains -1.9 ps, +0.5 ps with the partition of 1573c5d | signoff_e9c53f2 (`make check-flat`) |
| clk_fab insertion over the whole block | at most 595 ps | 629.0 ps at SS (miss), flat | signoff_e9c53f2 |
| clk_fab skew over the whole block | at most 100 ps | 67.0 ps at SS, flat | signoff_e9c53f2 |
| clk_core insertion and skew in a partition | at most 350 ps, 80 ps | 322.0 ps and 50.4 ps at SS, 187.1 ps and 36.5 ps at FF, flat | signoff_e9c53f2 |
| idle power ratio | at most 15% | 8.03% at TT (10.17 mW idle), SRAMs excluded, estimate from RTL activity | signoff_e9c53f2 |
| partition utilization | 58% | 58.5% at placement, 63.8% routed | release_signoff |
| top utilization | 52% | 52.5% at placement, 53.5% routed | release_signoff |
| outline | about 6:1, long side south, 142,300 to 148,000 um2 | 945.054 x 156.330 um, 147,742 um2, 6.05:1 | signoff_e9c53f2 (`make check-targets`) |
| channels between partitions | at most 12 um | 4.19 um | release_signoff |
| SLVT share | at most 35% of cells | 3.4% partition (3.2% at 1573c5d), 13.7% top, routed | signoff_e9c53f2 (`make check-targets`) |
| bank cycles per halo row | at most 66 | 65.16 | signoff_e9c53f2 (bench, test=workload) |
| link beat lands in its bank | within 4 clk_fab cycles | every beat, single and in 32-beat bursts into idle banks | bench, test=link |
| scan chains | every chain shifts | 18 chains of 2,513 to 3,381 bits in 3,445 cycles; the partition alone 2 chains of 2,513 and 2,545 bits; the four-state reset check passes (220 samples) | signoff_e9c53f2 (`make scan-shift-top scan-shift-port reset-x`) |
| placed cells | 22,000 a partition, 17,000 top planned | 23,416 a partition; 101,077 at the top, by purpose in the specification | release_signoff |

## State

RTL freeze was declared at commit 38b4ec0. Three RTL changes followed it, each with its reason in its commit: registered cluster-link boundaries (the 27 link-input setup misses of an earlier whole run, review RV-3), a bank arbiter that applies the two-in-three link limit only under contention (review CR-7), and the core side's synchronized entry into a fab reset (review RV-7). No RTL changed since.

The partition is signed off: SIGNOFF PASS at commit 1573c5d with 27 checks. Closed in run signoff_e9c53f2, each by a change in the flow: the partition's core-port timing and its port-register window (an AO22 scan clock mux, a low-threshold buffer at the `clk_core` pin and reset synchronizer stage, `BUFx2` pads on the ungated branch: outputs from -21.0 to +12.5 ps, the earliest port register 39.0 ps before the mean against 49.6 ps), the partition's slew on `scan_en`'s tree (commit 1573c5d), the top's `scan_mode` slew (a buffer tree of its own), the top's LVS shorts and router markers (the ECO's hold repair at a 10 ps margin on extracted wires, no longer 1,015 cells for 4 endpoints), the top's `scan_out` output setup, the degradation of functional timing in the shift-mode ECO (delay cells at the short scan inputs alone, no resizing), and in flat timing the core ports, the bounded crossing into partition 7 (the layout stages now bound those crossings by the partition's own tree, which its timing view folds into the setup arcs) and, with the partition of 1573c5d, shift hold on the core chains. CI (`make ci`) passed on a clean clone with an empty HOME at commit c016722 in 39 minutes at 8 threads (run ci_trial_15; at 1573c5d in 56 minutes at 3 threads, run ci_trial_14); the later commits change only the README and runs/. At c016722 both levels rebuild to final DEFs byte-identical with the layout of ec558ff that the link figures below name.

Open, each with its figure in [signoff/pending](signoff/pending) and in the record of run signoff_e9c53f2:

- Link paths. The link ready inputs into the load enables of their output buffers miss by up to 16.6 ps at SS at the top (196 ends) and 20.0 ps in flat timing, where `west_in_data` into its capture flops misses too (13.5 ps). Each input has 500 ps of budget counted from the mean clock arrival, which sign-off's reference takes with no credit for the clock path shared with the capture flops (about 80 ps at SS between the late reference and the early capture), and hold at FF needs delay cells that cost three times as much at SS. A rebuild with the ECO stage's setup margin at 10 ps (commit ec558ff, on the partition of 1573c5d) read 5 endpoints under 0 ps, worst -4.4 ps, on the extracted wires as sign-off times them (four on `west_out_ready`, and `scan_out[0]` at -3.9 ps in functional mode); no sign-off run was made on it, and HEAD builds that layout.
- clk_fab insertion is 629.0 ps at SS against 595 ps in flat timing; the partitions' own fab trees (three levels, about 180 ps) behind the trunk set the latest branch, and the trunk was not rebalanced.
- The top has no verdict: its whole run at e9c53f2 was stopped before routing, IR drop, clocks, the constraint audits, levels, goals and record had reported. The routing check's tile reports held router markers, many on one line along a tile edge, while the router's own check and the DRC deck found none (signoff/pending, hxu_top:routing). The levels check needs a top built on the signed-off partition of 1573c5d.
- Review findings CR-3 (a late-resolving synchronizer can still pulse `out_valid` at a fab reset) and CR-5 (a `rst_fab_n` pulse shorter than the slowest clk_core period), in Muskoka-HXU design review.
- Two top mutants survive: a regional gate held open by an inverted test enable, which changes no port, and `u_east_skid.spare_packet_q` stuck at 0, since the spare entry never holds a packet within the interface.
- Not done: one shared clock-tree, global-route and finish script for both levels, and a full read of every file against the team's style.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It carries the routed databases that `make signoff` builds from a clean checkout, the hand-off views that `make handoff` builds from them (Muskoka-HXU integration notes, section Hand-off views), and this README, whose figures come from that run. The block is not signed off: the partition gives SIGNOFF FAIL and the top's run was stopped without a verdict, so `signoff run --release` was not made, and the items above stay open.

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
| `make check-targets`, `make check-pin-order` | the SLVT share and outline targets of both routed levels, and the routed top's pins against the pin-order file |
| `make signoff-port`, `make signoff-top` | the whole sign-off run of each level (`signoff run signoff/hxu_port.toml`, then `signoff/hxu_top.toml`) |
| `make signoff` | both levels from the sources to GDS with their views, the whole sign-off run of each with `--record` (the partition first), then check-flat, trunk-report, idle-power, check-targets, scan-shift-port, scan-shift-top and reset-x; every check runs even after one fails, a table of verdicts closes the run (also in `build/signoff/checks.txt`), and the exit is non-zero if any check failed. The two sign-off runs take over two hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, listed in Muskoka-HXU integration notes, section Hand-off views |

`make ci` runs the reference model's tests and the flat-timing, pin-order and cell-purpose scripts' own tests, the stamp check, the FIFO unit test at depths 4 to 7, the four-state reset check, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected), the equivalence proof of that netlist against the RTL, the placement of both levels with the floorplan and scan check, and `signoff run --early` at both levels. CI places a top of its own in `build/hxu_top_ci/` on an abstract and a slow timing model written from the placed partition (`make ci-top`), so that it needs no routed partition. The scan shift check (`make scan-shift-port`, `make scan-shift-top`), flat timing and the whole sign-off runs run outside CI.

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with the floorplan, clocking, power and scan plans and the derived sizes
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register, the reference for the testbench and the reference model
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models, what they found and what they leave out
- [runs/](runs/): the table of runs and a record of each run that decided something
