# Muskoka-HXU

Muskoka-HXU is the halo-exchange unit that sits beside the core row of one NPU cluster. Each of the cluster's eight cores streams the new edge rows of its feature-map strip into the unit after every fused layer. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and gives a core the credit for its next layer once both neighbors' rows are in its bank, then returns those halo rows to it. The two end cores also trade rows with the adjacent clusters over 256-bit west and east links, which also carry the configuration packets.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight copies of one hardened port partition (`hxu_port`, clk_core at 1.1 GHz and clk_fab) under a top (`hxu_top`) that holds 16 SRAMs in eight ring banks, the bank arbiters, the dependency tracker, the configuration decoder, the link logic and the clk_fab trunk with 16 regional clock gates.

![Routed top](runs/top_place.png)

The picture is the routed top of commit 0058c35 (945.1 x 156.3 um), the layout of the clean `make signoff` in run signoff_0058c35, drawn by the picture script of `make picture-top` on that run's final DEF: the eight partitions on the port strip along the south edge, the sixteen upright SRAMs above them, two to a bank, and the link regions at both ends. The routed partition of the same run is in [runs/hxu_port_route.png](runs/hxu_port_route.png), drawn by `make picture-port`.

**Both levels give SIGNOFF PASS** in the clean `make signoff` at commit 0058c35, and every project check of that run passes: flat timing (setup and hold in both modes at SS and FF, clk_fab insertion 569.9 ps at SS against 595 ps), the trunk report, idle power, the target checks, scan shift and the four-state reset check. So the design meets its targets at its FIFO_DEPTH of 7. One target is missed at another accepted depth: at FIFO_DEPTH 4 the bank throughput target is missed. Release 1.1 (below) hands off this layout, and `signoff run --release` passes on it at both levels. A later testbench run with a model of a synchronizer that resolves late (`make bench-late`, outside sign-off and CI) trips an assertion inside the RTL's ingress FIFO at a fab reset, with no fault at the ports. Both misses are listed under State and in [signoff/pending](signoff/pending).

## Targets and results

The figures come from the clean `make signoff` at commit 0058c35 (run signoff_0058c35, record [runs/signoff_0058c35.rst](runs/signoff_0058c35.rst)) unless a row names another run. Rows that name earlier runs were measured on earlier layouts. "Estimate" marks a figure that rests on the SRAM's typical-only timing view or on RTL activity.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks, recorded | signoff_0058c35 |
| partition setup and hold, SS and FF, both modes | 0 ps or better | setup +8.6 ps, hold +14.9 ps | signoff_0058c35 |
| partition mutants and coverage | 85% mutants, 90% lines and branches | pass | signoff_0058c35 |
| top mutants and coverage | 85% mutants, 90% lines and branches | pass: 29 of 30 mutants; 30 of 30 with the gate latency check of test=gates (run mutants_6ca5c93, [runs/top_mutant_gate.rst](runs/top_mutant_gate.rst)), one control survivor | signoff_0058c35, mutants_6ca5c93 |
| partition static IR drop | at most 1.0% (the partition's share) | passes, 11.37 mW | signoff_0058c35 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, recorded | signoff_0058c35 |
| release bars, both levels | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 28 checks (partition) and 30 (top), every figure as recorded | release_1_1_port, release_1_1_top ([runs/release_1_1.rst](runs/release_1_1.rst)) |
| top setup and hold, SS and FF, both modes | 0 ps or better | setup +17.4 ps, hold +10.0 ps (sign-off's figures); all 42 items of the slack check pass | signoff_0058c35 |
| flat setup and hold, both modes | 0 ps or better | met: setup +10.1 ps on clk_fab and +21.1 ps on clk_core at SS; hold +19.2 ps at FF functional, +10.0 ps at FF in shift | signoff_0058c35 (`make check-flat`: FLAT CHECK PASS) |
| clk_fab insertion over the whole block | at most 595 ps | 569.9 ps at SS, 349.7 ps at FF, flat | signoff_0058c35 |
| clk_fab skew over the whole block | at most 100 ps | 71.6 ps at SS, 43.8 ps at FF, flat | signoff_0058c35 |
| clk_core insertion and skew in a partition | at most 350 ps, 80 ps | 308.0 ps and 52.0 ps at SS, 175.6 ps and 32.9 ps at FF, flat, worst partition | signoff_0058c35 |
| idle power ratio | at most 15% | 8.02% at TT (10.256 mW idle of 127.963 mW sustained), SRAMs excluded, estimate from RTL activity | signoff_0058c35 (`make check-flat`) |
| partition utilization | 58% | 58.9% at placement, 65.3% routed | signoff_0058c35 (the placement stage's utilization script; sign-off's `utilisation_pct` routed) |
| top utilization | 52% | 52.5% at placement, 53.1% routed | signoff_0058c35 |
| outline | about 6:1, long side south, 142,300 to 148,000 um2 | 945.054 x 156.330 um, 147,742 um2, 6.05:1 | signoff_0058c35 (`make check-targets`) |
| channels between partitions | at most 12 um | 4.194 um (partition pitch of 104.256 um in the routed top, less the 100.062 um width); the floorplan check passes | signoff_0058c35 |
| SLVT share | at most 35% of cells | 3.6% partition (879 of 24,164 cells), 13.5% top (9,545 of 70,747), routed | signoff_0058c35 (`make check-targets`) |
| bank cycles per halo row | at most 66, the largest figure over the banks | 64.48 at FIFO_DEPTH 7 (sign-off's goal); 75.30 at FIFO_DEPTH 4 (miss) | signoff_0058c35 (bench, test=workload); `make bench-depth BENCH_DEPTH=4` |
| link beat lands in its bank | within 4 clk_fab cycles | the top RTL's link landing assertion holds for every beat in test=link: 32-beat bursts, rows of 1 to 16 beats back to back, single beats and bursts into closed bank gates, on both links | signoff_0058c35 (bench, test=link) |
| scan chains | every chain shifts | 18 chains of 2,516 to 3,373 bits in 3,437 cycles; the partition alone 2 chains of 2,516 to 2,546 bits in 2,610 cycles; the four-state reset check passes (220 samples) | signoff_0058c35 (`make scan-shift-top scan-shift-port reset-x`) |
| placed cells | 22,000 a partition, 17,000 top planned | partition 21,474 at placement, 24,895 routed; top 79,230 at placement, 85,840 routed, by purpose in the specification (taps included, fill and decap left out) | signoff_0058c35 |

## State

RTL freeze was declared at commit 38b4ec0. Three RTL changes followed it, each with its reason in its commit: registered cluster-link boundaries (the 27 link-input setup misses of an earlier whole run, review RV-3), a bank arbiter that applies the two-in-three link limit only under contention (review CR-7), and the core side's synchronized entry into a fab reset (review RV-7). Four repairs came later and were laid out together once: `in_ready` rises after every flush and the credit at that edge counts exactly the discarded sets (bf50fc6), a completed row enters the ring tables at the edge of its last beat, so that a link streams across row boundaries (b666858), shorter FIFO credit loops (1649b8b), and Gray pointer crossings bounded by the launching clock's period less its skew (c2cb19e). Their failing cases, the tests that failed before and pass after, and the figures are in the run record RTL repairs: credit base after a flush, row boundaries, FIFO credit loops, pointer bounds ([runs/rtl_repairs_base_rows.rst](runs/rtl_repairs_base_rows.rst)).

The partition is signed off: SIGNOFF PASS with 27 checks in the clean `make signoff` at commit 0058c35, with the same figures as the layout of c6b1aa9 (its sources did not change). The first layout with the repairs missed two core output budgets by 1.3 and 0.9 ps, so the partition's clock tree gives the leaves that launch the core outputs low-threshold buffers ([runs/port_launch_leaves.rst](runs/port_launch_leaves.rst)). The top is signed off in the same run: SIGNOFF PASS with 29 checks, with every timing item of its slack check. Its clock trunk, column buffers and partition pin drivers are now LVT, which brought the flat clk_fab insertion from 617.3 ps to 569.9 ps at SS, and the leaves that launch late link outputs are LVT too ([runs/top_trunk_lvt.rst](runs/top_trunk_lvt.rst)). No ECO patch or metal change was made for this layout, and every ECO stage of the flow still runs in it. The protocol models (`make model`) report no error at commit 5674cd4 (run model_5674cd4). The message model now takes the end of a core reset's flush and the core's base as two steps with the grant hold between them, and it still leaves out `rst_fab_n` (Muskoka-HXU protocol models, Left out). CI (`make ci`) passed on a clean clone of 0ecd8d0 with an empty HOME at 6 threads, exit 0 (run ci_0ecd8d0). The commits after it change only the README, runs/ and one comment of the testbench. The sign-off bench and gate-level runs, with the reset gap cases of the late synchronizer record as a run of their own, pass at both levels on the netlists of run signoff_0058c35 (run gatesim_e3295e1). The commits after 0058c35 change only documents, the message model, the testbench (test=gates, test=reset_gap and the late synchronizer model), the sign-off bench list and runs/, none of which is an input of the layout.

Open, each check that misses also in [signoff/pending](signoff/pending):

- At FIFO_DEPTH 4 the bank throughput target is missed: 75.30 clk_fab cycles per row against 66 (64.48 at the design's depth of 7). The egress credit loop through its two synchronizers takes about 6.8 clk_fab cycles, so four credits allow about 0.59 reads a cycle, and a bank loses cycles in the phases of a set in which only reads are left. Fifteen probe attempts (arbiters, a credit check without the room register, an egress pointer ahead of its data, a grant one set ahead) reached 69.93 at best and were not kept ([runs/bank_depth4_credit.rst](runs/bank_depth4_credit.rst) and the run record of the RTL repairs).
- With a testbench model of the synchronizer that resolves one clk_core edge late (`make bench-late`), the RTL's assertion "ingress FIFO written while full" fires at the third clk_core edge after `rst_fab_n` asserts when the core side's reset synchronizer is late and the freed pointer's is not: 7 of 12 runs fail at 25 percent and 10 at 50 in Verilator. No port check fails, and the beat stored there is one that the interface discards ([runs/late_sync.rst](runs/late_sync.rst), run late_sync_038ff17). Review finding CR-3 is covered at the ports by the same runs.
- Review finding CR-5 (a `rst_fab_n` pulse shorter than the slowest clk_core period) is not fixed. The interface requires the pulse to last 5 cycles of every clk_core.
- One top mutant survives in run mutants_6ca5c93 (30 of 30 drawn mutants and 19 of 20 control mutants caught): `u_east_skid.spare_packet_q` stuck at 0, since the spare entry never holds a packet within the interface, and no test reaches it. The other survivor of every earlier draw, the inverted test enable of partition 1's regional gate, is now caught by test=gates, which compares a beat's way into a closed and an open partition gate.
- Not done: one shared clock-tree, global-route and finish script for both levels, and a full read of every file against the team's style.

## Releases

Release 1.1 is the commit tagged `v1.1`, whose message begins "Release 1.1". It hands off the layout of run signoff_0058c35, which signs off at both levels, and the commits after 0058c35 up to the release change no input of the flow, so every stage stamp at the release equals that run's and `make handoff` builds the views from its databases (Muskoka-HXU integration notes, section Hand-off views). `signoff run --release` on that layout gives SIGNOFF PASS at both levels, 28 checks for the partition and 30 for the top, with every figure as recorded (runs release_1_1_port and release_1_1_top, record [runs/release_1_1.rst](runs/release_1_1.rst)). The release bars do not judge the throughput target at FIFO_DEPTH 4, which stays open in signoff/pending.

Release 1.0 is commit 5edbd7f, tagged `v1.0`. It handed off the routed databases of an earlier clean `make signoff` run and their views. At that release the block was not signed off: the partition gave SIGNOFF FAIL and the top's run was stopped without a verdict, so `signoff run --release` was not made.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout and Python 3 with pytest, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`. Build outputs go to `build/`. A stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp under `build/stamps/` that holds the hash of its input files and settings (`flow/stamps.mk`). A recipe's own options are part of those settings.

| command | what it does |
|---|---|
| `make ci` | the test command: every check that CI runs (see below) |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make bench`, `make bench-sim` | the twelve testbench runs of `tb/bench_runs.txt` in Verilator and in the simulator |
| `make bench-late BENCH_LATE_PERCENT=50`, `make bench-late-sim`, `make bench-late-one ARGS=...` | the fab reset runs of `tb/bench_runs_late.txt` with a model of the synchronizer whose first stage resolves one edge late at the given chance |
| `make bench-late-edit BENCH_EDIT_FILE=F BENCH_EDIT=SED ARGS=...` | the late bench on a copy of one RTL file with a sed edit, in the build folder, to see a check fail on a faulty design |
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
