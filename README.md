# Muskoka-HXU

Muskoka-HXU is the halo-exchange unit that sits beside the core row of one NPU cluster. Each of the cluster's eight cores streams the new edge rows of its feature-map strip into the unit after every fused layer. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and gives a core the credit for its next layer once both neighbors' rows are in its bank, then returns those halo rows to it. The two end cores also trade rows with the adjacent clusters over 256-bit west and east links, which also carry the configuration packets.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight copies of one hardened port partition (`hxu_port`, clk_core at 1.1 GHz and clk_fab) under a top (`hxu_top`) that holds 16 SRAMs in eight ring banks, the bank arbiters, the dependency tracker, the configuration decoder, the link logic and the clk_fab trunk with 16 regional clock gates.

![Routed top](runs/top_place.png)

The picture is the routed top of run signoff_0950a58 at commit 0950a58 (945.1 x 156.3 um): the eight partitions on the port strip along the south edge, the sixteen upright SRAMs above them, two to a bank, and the link regions at both ends. The routed partition of the same run is in [runs/hxu_port_route.png](runs/hxu_port_route.png).

**The block is not signed off.** Release 1.0 (below) goes out from the routed databases of one clean `make signoff` run, whose misses are listed under State and in [signoff/pending](signoff/pending).

## Targets and results

Every figure comes from the whole `make signoff` run of commit 0950a58 in a clean clone (run signoff_0950a58, record [runs/signoff_0950a58.rst](runs/signoff_0950a58.rst)), unless another run is named. Release 1.0 (below) was made from the earlier run release_signoff. "Estimate" marks a figure that rests on the SRAM's typical-only timing view or on RTL activity.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, slack and clocks open (reset-gated core outputs, earliest port register 49.6 ps before the mean against 45.5 ps) | signoff_0950a58 |
| partition setup and hold, SS and FF, both modes | 0 ps or better | setup -21.0 ps at SS on the reset-gated core outputs (9 of 834 ends) and -2.4 ps on 3 core input paths; hold +2.0 ps | signoff_0950a58 |
| partition mutants and coverage | 85% mutants, 90% lines and branches | pass | signoff_0950a58 |
| partition static IR drop | at most 1.0% (the partition's share) | passes, 10.14 mW | signoff_0950a58 |
| top sign-off | SIGNOFF PASS | no verdict: the run had not ended after 2.5 hours; slack, electrical (`scan_mode` slew at 11 partition pins) and two stale pending rows fail, LVS open with 11 shorts; DRC, placement, power, grid, macros, equivalence, bench, gate-level simulation, mutants and coverage pass; routing, IR drop, clocks and the constraint audits were not reported | signoff_0950a58 |
| top setup and hold, final layout, read as sign-off reads it | 0 ps or better | setup -33.8 ps at SS on clk_fab (794 ends, `west_out_ready` into the west output buffer), -20.3 ps on `scan_out[14]`; every hold item passes | signoff_0950a58 |
| flat setup and hold, both modes | 0 ps or better | setup -14.1 ps on clk_fab at SS, -1.7 to -24.5 ps on the core ports, -40.7 ps on a reset path bound; shift hold -4.7 ps at FF on every partition's core chain | signoff_0950a58 (`make check-flat`) |
| clk_fab insertion over the whole block | at most 595 ps | 641.8 ps at SS (miss), flat | signoff_0950a58 |
| clk_fab skew over the whole block | at most 100 ps | 69.3 ps at SS, flat | signoff_0950a58 |
| clk_core insertion and skew in a partition | at most 350 ps, 80 ps | 345.8 ps and 60.9 ps at SS, 199.0 ps and 41.0 ps at FF, flat | signoff_0950a58 |
| idle power ratio | at most 15% | 8.04% at TT (10.11 mW idle), SRAMs excluded, estimate from RTL activity | signoff_0950a58 |
| partition utilization | 58% | 58.5% at placement, 63.8% routed | release_signoff |
| top utilization | 52% | 52.5% at placement, 53.5% routed | release_signoff |
| outline | about 6:1, long side south, 142,300 to 148,000 um2 | 945.054 x 156.330 um, 147,742 um2, 6.05:1 | signoff_0950a58 (`make check-targets`) |
| channels between partitions | at most 12 um | 4.19 um | release_signoff |
| SLVT share | at most 35% of cells | 2.9% partition, 11.9% top, routed | signoff_0950a58 (`make check-targets`) |
| bank cycles per halo row | at most 66 | 65.16 | release_signoff (bench, test=workload) |
| link beat lands in its bank | within 4 clk_fab cycles | every beat, single and in 32-beat bursts into idle banks | bench, test=link |
| scan chains | every chain shifts | 18 chains of 2,513 to 3,381 bits | signoff_0950a58 (`make scan-shift-top`) |
| placed cells | 22,000 a partition, 17,000 top planned | 23,416 a partition; 101,077 at the top, by purpose in the specification | release_signoff |

## State

RTL freeze was declared at commit 38b4ec0. Three RTL changes followed it, each with its reason in its commit: registered cluster-link boundaries (the 27 link-input setup misses of the earlier whole run, review RV-3), a bank arbiter that applies the two-in-three link limit only under contention (review CR-7), and the core side's synchronized entry into a fab reset (review RV-7).

Closed since the last release of figures: the timer correlation (the flow's final reading now equals sign-off's, run record Timer correlation), the port strip with a buffer of the top at every port that meets a partition pin and a root buffer on `clk_fab`, the registered links, the synchronized fab reset on the core side, clock-pin slew at TT (worst 36.3 ps, run top_clock_slew), the signal slew misses (a `scan_en` buffer tree, the middle fence raised off the partition row), the exact flush bound and packet rule in the interface with the bench checking them, the build order of the top, stamps that see each recipe's options, `make signoff` and `make handoff`. CI (`make ci`) passed on a clean clone with an empty HOME at commit 0c2f989 in 38 minutes at 8 threads, beside the top's sign-off run (run ci_trial_13; 21 minutes alone at 0aafc83, run ci_trial_11); later commits change only the README and runs/.

Open, each with its figure in [signoff/pending](signoff/pending) and in the record of run signoff_0950a58:

- Core ports of the partition. The strip's outputs now take `BUFx6f` cells and the budgets are derived per direction (410 ps in, 471 ps out). The partition misses by 21.0 ps on the reset-gated `credit`, `in_error`, `in_ready` and `out_valid` and by 2.4 ps on three input paths, and the ungated branch that clocks the reset synchronizer early stands 4.1 ps outside the port registers' window (run record Core ports of hxu_port under per-direction budgets). Closing them needs a lower clk_core insertion delay for the whole domain or the output reset gating moved ahead of a register. Flat timing reads the core ports -1.7 to -24.5 ps (partition 7 worst) and a new shift-hold miss of 4.7 ps at FF on every core chain.
- Link outputs and the top's clk_fab paths: -14.1 ps flat at SS (TNS -793 ps). The top's own final reading is -28.9 ps, worse than after its functional ECO (-14.5 ps), because the two shift-hold ECO rounds that follow moved it, which was not traced.
- Routing at the link columns. The ECO stage's hold repair put 1,015 buffers in for 4 endpoints within 0.3 ps of its 15 ps margin, and the router left shorts in the channel under bank 0; sign-off counts 11 shorts (LVS), against 57 in the release run.
- clk_fab insertion is 641.8 ps at SS against 595 ps in flat timing; the trunk was not rebalanced.
- A reset bound in flat timing: `rst_fab_n` reaches `west_reset_n` through 24 buffers, 40.7 ps over its 909 ps bound.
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
