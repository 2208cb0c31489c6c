# Muskoka-HXU

Muskoka-HXU is the halo-exchange unit that sits beside the core row of one NPU cluster. Each of the cluster's eight cores streams the new edge rows of its feature-map strip into the unit after every fused layer. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and gives a core the credit for its next layer once both neighbors' rows are in its bank, then returns those halo rows to it. The two end cores also trade rows with the adjacent clusters over 256-bit west and east links, which also carry the configuration packets.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight copies of one hardened port partition (`hxu_port`, clk_core at 1.1 GHz and clk_fab) under a top (`hxu_top`) that holds 16 SRAMs in eight ring banks, the bank arbiters, the dependency tracker, the configuration decoder, the link logic and the clk_fab trunk with 16 regional clock gates.

![Routed top](runs/top_place.png)

The picture is the routed top of commit 9fb8261 (945.1 x 156.3 um), the layout of the clean `make signoff` in run signoff_9fb8261, drawn by `make picture-top` on the byte-identical build of run eco_9fb8261: the eight partitions on the port strip along the south edge, the sixteen upright SRAMs above them, two to a bank, and the link regions at both ends. The routed partition of commit 1573c5d is in [runs/hxu_port_route.png](runs/hxu_port_route.png).

**The block is not signed off.** Release 1.0 (below) went out from the routed databases of an earlier clean `make signoff` run. The partition gives SIGNOFF PASS from a clean `make signoff` at commit 9fb8261; the top's run of that layout passed every timing item but was killed by the out-of-memory killer before its verdict. The misses are listed under State and in [signoff/pending](signoff/pending).

## Targets and results

The figures come from the clean `make signoff` at commit 9fb8261 (run signoff_9fb8261, record [runs/signoff_9fb8261.rst](runs/signoff_9fb8261.rst)), whose top layout is byte-identical to run eco_9fb8261 ([runs/top_eco_rounds.rst](runs/top_eco_rounds.rst)), unless a row names another run. That run's top sign-off was killed before its verdict; its project checks then ran (check-flat failed on the insertion alone, the others passed), and the rows name the runs on the byte-identical layouts whose figures they quote. "Estimate" marks a figure that rests on the SRAM's typical-only timing view or on RTL activity.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks, recorded | signoff_9fb8261 |
| partition setup and hold, SS and FF, both modes | 0 ps or better | setup +17.6 ps, hold +5.4 ps | signoff_9fb8261 |
| partition mutants and coverage | 85% mutants, 90% lines and branches | pass | signoff_9fb8261 |
| partition static IR drop | at most 1.0% (the partition's share) | passes, 10.03 mW | signoff_9fb8261 |
| top sign-off | SIGNOFF PASS | no verdict: the run was killed by the out-of-memory killer; before that slack failed only on a stale pending row (every timing item passes); lock, size, design, structure, equivalence, RTL match, coverage, bench, gate-level simulation, placement, mutants, grid, LVS, crossings, macros, power, parasitics, electrical, corners and DRC pass; routing passes in run top_eco_partial; IR drop, clocks, the constraint audits, levels, goals and record were not judged | signoff_9fb8261, top_eco_partial |
| top setup and hold, final layout, read as sign-off reads it | 0 ps or better | setup: no endpoint under +10 ps at SS (clk_fab +15.6 ps); hold +14.0 ps at FF functional, +10.0 ps at FF in shift; sign-off's slack check passes every timing item | eco_9fb8261 (OpenSTA on the extracted SPEF), signoff_9fb8261 |
| flat setup and hold, both modes | 0 ps or better | met: setup +10.4 ps on clk_fab and +24.9 ps on clk_core at SS; hold +14.3 ps at FF functional, +0.5 ps at FF in shift on the core chains | flat_9fb8261 (`make check-flat`: FLAT CHECK FAIL, 1 miss, the insertion) |
| clk_fab insertion over the whole block | at most 595 ps | 638.1 ps at SS (miss), 378.3 ps at FF, flat | flat_9fb8261 |
| clk_fab skew over the whole block | at most 100 ps | 77.5 ps at SS, 45.5 ps at FF, flat | flat_9fb8261 |
| clk_core insertion and skew in a partition | at most 350 ps, 80 ps | 315.1 ps and 52.3 ps at SS, 183.7 ps and 37.7 ps at FF, flat | flat_9fb8261 |
| idle power ratio | at most 15% | 8.21% at TT (10.276 mW idle of 125.177 mW sustained), SRAMs excluded, estimate from RTL activity | flat_9fb8261 (`make check-flat`) |
| partition utilization | 58% | 58.5% at placement, 63.8% routed | release_signoff |
| top utilization | 52% | 52.5% at placement, 53.5% routed | release_signoff |
| outline | about 6:1, long side south, 142,300 to 148,000 um2 | 945.054 x 156.330 um, 147,742 um2, 6.05:1 | own_9fb8261 (`make check-targets`) |
| channels between partitions | at most 12 um | 4.19 um | release_signoff |
| SLVT share | at most 35% of cells | 3.2% partition, 11.4% top, routed | own_9fb8261 (`make check-targets`) |
| bank cycles per halo row | at most 66 | 65.16 | signoff_9fb8261 (bench, test=workload) |
| link beat lands in its bank | within 4 clk_fab cycles | every beat, single and in 32-beat bursts into idle banks | bench, test=link |
| scan chains | every chain shifts | 18 chains of 2,513 to 3,381 bits in 3,445 cycles; the partition alone 2 chains of 2,513 and 2,545 bits in 2,609 cycles; the four-state reset check passes (220 samples) | own_9fb8261 (`make scan-shift-top scan-shift-port reset-x`) |
| placed cells | 22,000 a partition, 17,000 top planned | 23,416 a partition; 101,077 at the top, by purpose in the specification | release_signoff |

## State

RTL freeze was declared at commit 38b4ec0. Three RTL changes followed it, each with its reason in its commit: registered cluster-link boundaries (the 27 link-input setup misses of an earlier whole run, review RV-3), a bank arbiter that applies the two-in-three link limit only under contention (review CR-7), and the core side's synchronized entry into a fab reset (review RV-7). No RTL changed since.

The partition is signed off: SIGNOFF PASS with 27 checks in the clean `make signoff` at commit 9fb8261 (its layout is byte-identical to that of 1573c5d, which passed before). Closed at 9fb8261: the top's link ready paths and `scan_out[0]`, the last timing misses of the top's sign-off. The layout stages now read the constraints again once the extracted wires are in, since the link budgets' reference pin, taken before, stood 10.8 ps off the mean at SS and made the ECO read those paths 10.8 ps worse and their hold 7.8 ps better than sign-off; the ECO's hold repair keeps its setup margin, hold cells on setup-critical paths are taken out before and after it, the partitions' chain outputs lose the middle buffers that sent `scan_out[0]` round partition 0, and the ECO runs a second round on the extraction of the first. Sign-off's slack check of that layout passes every timing item (run signoff_9fb8261). Earlier closures are in the records of runs signoff_e9c53f2 and signoff_0950a58. CI (`make ci`) passed on a clean clone with an empty HOME at commit 451953c at 4 threads (run ci_trial_17, exit 0; also at 17bffd6, run ci_trial_16); the later commits change only documents, pending rows and runs/.

Open, with figures in the records of runs signoff_9fb8261 and signoff_e9c53f2, and each check that misses also in [signoff/pending](signoff/pending):

- The top is not signed off. Its whole run in the clean `make signoff` at 9fb8261 was killed by the out-of-memory killer after 8,090 s (too many runs side by side), after every check but routing, IR drop, clocks, the constraint audits, levels, goals and record had passed, except slack, which failed only on a stale pending row (every timing item passes; the row is removed). The partial run of the same layout (top_eco_partial) passed routing (its pending row is removed) and could not judge clocks and the audits, whose sessions timed out under the same load. One whole top run, alone, is the next step.
- clk_fab insertion is 638.1 ps at SS against 595 ps in flat timing (629.0 ps at e9c53f2); flat setup and hold now meet in both modes at SS and FF; the partitions' own fab trees (three levels, about 180 ps) behind the trunk set the latest branch, and the trunk was not rebalanced.
- Review findings CR-3 (a late-resolving synchronizer can still pulse `out_valid` at a fab reset) and CR-5 (a `rst_fab_n` pulse shorter than the slowest clk_core period), in Muskoka-HXU design review.
- Two top mutants survive: a regional gate held open by an inverted test enable, which changes no port, and `u_east_skid.spare_packet_q` stuck at 0, since the spare entry never holds a packet within the interface.
- Not done: one shared clock-tree, global-route and finish script for both levels, and a full read of every file against the team's style.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It carries the routed databases that `make signoff` builds from a clean checkout, the hand-off views that `make handoff` builds from them (Muskoka-HXU integration notes, section Hand-off views), and this README, whose figures come from that run. At the release the block was not signed off: the partition gave SIGNOFF FAIL and the top's run was stopped without a verdict, so `signoff run --release` was not made.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout and Python 3 with pytest, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`. Build outputs go to `build/`. A stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp under `build/stamps/` that holds the hash of its input files and settings (`flow/stamps.mk`). A recipe's own options are part of those settings.

| command | what it does |
|---|---|
| `make ci` | the test command: every check that CI runs (see below) |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make bench`, `make bench-sim` | the twelve testbench runs in Verilator and in the simulator |
| `make bench-depth BENCH_DEPTH=4`, `make bench-depth-sim BENCH_DEPTH=4` | the workload and the two core reset runs of `tb/bench_runs_depth.txt` on a copy of the package with another FIFO depth (4 to 7) |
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
