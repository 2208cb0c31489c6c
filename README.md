# Muskoka-HXU

Muskoka-HXU is the halo-exchange unit that sits beside the core row of one NPU cluster. Each of the cluster's eight cores streams the new edge rows of its feature-map strip into the unit after every fused layer. The unit writes each row into the ring banks of both neighbor cores, counts rows per core and layer, and gives a core the credit for its next layer once both neighbors' rows are in its bank, then returns those halo rows to it. The two end cores also trade rows with the adjacent clusters over 256-bit west and east links, which also carry the configuration packets.

The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as eight copies of one hardened port partition (`hxu_port`, clk_core at 1.1 GHz and clk_fab) under a top (`hxu_top`) that holds 16 SRAMs in eight ring banks, the bank arbiters, the dependency tracker, the configuration decoder, the link logic and the clk_fab trunk with 16 regional clock gates.

![Routed top, first pass](runs/top_place.png)

The picture is the top after its first pass through the clock trunk and routing (928.9 x 154.2 um): the eight partitions along the south edge and the sixteen upright SRAMs above them, two to a bank. Its timing is far from closed. The routed partition is in [runs/hxu_port_route.png](runs/hxu_port_route.png).

## Targets and results

Figures come from the runs named in the last column, recorded in [runs/](runs/). The partition's sign-off figures come from commit 84330bc (run port_signoff), the top's from the layout that the top flow of commit dc53206 builds (runs top_relay_place, top_clock_trunk and top_route), and the bench figures from commit d351a61. Flat timing, the trunk report and the idle power ratio (run flat_timing) were measured on copies of those earlier layouts, by the scripts of the flat-timing branch before they were committed. "Estimate" marks a figure that rests on an unrouted layout, on ideal clocks or on the SRAM's typical-only timing view.

| target | specification | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS with ten bench runs, figures in runs/signoff.csv; bench and mutants OPEN since test=protocol (DR-19) | port_signoff |
| partition setup, all modes and corners | 0 ps or better | +22.8 ps | port_signoff |
| partition hold, SS and FF | 0 ps or better | +15.2 ps | port_signoff |
| clk_core insertion and skew in a partition | at most 350 ps, 80 ps | 307 ps latest at SS (278 mean), 46 ps | port_route |
| clk_fab insertion inside the partition | part of the block's 595 ps | 191 ps latest at SS, skew 5 ps | port_route |
| clk_fab insertion over the whole block | at most 595 ps, skew 100 ps | 689.5 ps at SS, 394.5 ps at FF, skew 82.4 and 48.7 ps, flat (insertion missed) | flat_timing |
| top clk_fab setup at placement | -50 ps or better | -406 ps (miss) | top_relay_place |
| top clk_fab setup, routed and extracted | 0 ps or better | -398 ps at SS, -69 ps at FF (miss); hold +31 and +8 ps | top_route |
| flat setup and hold, both levels, func and shift | 0 ps or better | func setup -392.3 ps at SS and -31.9 ps at FF on clk_fab (miss), func hold +19.9 and +6.0 ps; shift hold -559.3 ps at SS on input ports (miss) | flat_timing |
| top core ports, routed | 0 ps or better | +20.5 ps worst at SS | top_route |
| partition utilization | 58% | 58.1% at placement, 63.7% routed | port_first_place, port_signoff_scratch |
| top utilization | 52% | 52.0% at placement | top_place |
| outline | about 6:1, long side south | 928.9 x 154.2 um, 6.03:1 | top_place |
| channels between partitions | at most 12 um | 4.19 um | top_place |
| SLVT share | at most 35% of cells | 2.4% partition routed, 22.8% top placed | scripts/check_targets.py |
| partition static IR drop | at most 1.0% (the partition's share) | 0.40% at 9.95 mW (passes in port_signoff at 9.97 mW) | port_signoff_scratch |
| bank cycles per halo row | at most 66 | 65.04 | bench, test=workload |
| link beat lands in its bank | within 4 clk_fab cycles | within the bench's port-level bound (core answers 7.3 ns after the last link beat) | bench, test=link |
| placed cells per partition | 22,000 planned | 21,308 at placement, 23,662 routed | port_first_place |
| idle power ratio | at most 15% | 6.7% at TT (8.2 of 122.7 mW), 10.1% at SS, estimate from RTL activity | flat_timing |
| top sign-off (IR drop, DRC, LVS, equivalence and the rest) | SIGNOFF PASS | router DRC 0 on the routed top; the whole run was stopped before a verdict and not repeated on the rebuilt layout | top_signoff |

## State

Closed: the specification, the interface document, the review table, the Murphi protocol models (`make model`, both pass), the Python reference model, the RTL of both levels, the self-checking testbench (eleven runs, of which test=protocol fails on the open DR-19 fault; 65.04 bank cycles per row; mutants 27 of 30 at the top and 28 of 30 in the partition with the ten passing runs; coverage 100% of lines at both levels), the FIFO unit test at depths 4 to 7, the four-state reset check, the scan shift check through all 18 chains, and the partition from synthesis to GDS with its views. The partition's whole sign-off run gave SIGNOFF PASS with the ten bench runs of that time, and its figures are recorded in runs/signoff.csv (run record port_signoff). The bench has since gained test=protocol, which reproduces the open fault DR-19 and fails, so the partition's bench and mutants checks now stand OPEN on that row of signoff/pending, and the partition is not signed off until DR-19 is fixed. CI passed on a clean clone with an empty HOME (run ci_trial) before that run was added; the partition's bench and mutants then gave SIGNOFF PARTIAL with both items open, as CI accepts.

Open, each with its figure in [signoff/pending](signoff/pending):

- The routed top misses clk_fab by 398 ps at SS. Five paths still cross the die in one cycle (the west link ready from east_out_ready, the waiting-packet term, the configuration apply, the forward relay and the ring bases to bank 0) and need registers in the RTL.
- The clk_fab trunk gives 667.5 ps of insertion at SS against 595 ps, because every partition pin sits behind about eight cell stages at 0.63 V.
- The top's whole sign-off run was stopped before a verdict on the first routed layout and has not been repeated. Its gate-level runs meet the partition RTL's pointer assertions firing from random start states.
- A core reset can drop a completed row and deadlock the cluster (design review DR-19, found by the protocol model). The bench's test=protocol reproduces it and fails; it stays in as a listed miss, and while it fails the mutants cannot be judged in the sign-off runs.
- Flat timing across both levels misses setup on clk_fab at SS and FF and hold in shift mode at the input ports, and the flat clk_fab insertion is 689.5 ps at SS (run record flat_timing, `make check-flat`).
- RTL freeze is not declared.

The block as a whole is not signed off: the top level and flat timing are open.

## Building and testing

The project needs the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and Python 3 with pytest, and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`. Build outputs go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: every check that CI runs (see below) |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make bench`, `make bench-sim` | the ten testbench runs in Verilator and in the simulator |
| `make place-port`, `make route-port`, `make gds-port`, `make handoff-port` | the partition through placement, routing, GDS and its views |
| `make place-top`, `make route-top`, `make gds-top` | the top through placement, routing and GDS |
| `make spef-port`, `make spef-top` | each level's extracted parasitics, `final_ss.spef` and `final_ff.spef` |
| `make flat-timing`, `make trunk-report`, `make idle-power`, `make check-flat` | flat timing of both levels per corner and mode, the trunk report, the idle power ratio, and the check of their targets |
| `signoff run signoff/hxu_port.toml` | the partition's sign-off (then `signoff/hxu_top.toml` for the top) |

`make ci` runs the reference model's tests, the check of the stage stamps, the FIFO unit test at depths 4 to 7, the four-state reset check, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement with its checks (no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected), the equivalence proof of that netlist against the RTL, the placement of both levels with the floorplan and scan check, and `signoff run --early` at both levels. The scan shift check (`make scan-shift-port`) and the whole sign-off runs (`make signoff-port`, `make signoff-top`) run outside CI.

A stage of the flow reruns when the content of what it reads changes, not its date. This holds for synthesis, every layout stage, the views, the GDS, the SPEF, flat timing, the power sessions, the equivalence check and the bench builds. Each has a stamp under `build/stamps/` that holds a hash of its input files and of the variables that its recipe passes (the thread count excepted), and the stage depends on that stamp. A checkout or a `touch` therefore reruns nothing, and a stage that writes the same bytes again does not rerun the next one. Note that the databases of two identical runs can still differ in their bytes. The stamp does not see the text of a recipe, so after an edit to a rule's own options the stage's stamp is removed by hand (for example `build/stamps/hxu_top/6_cts`). Because `make -n` hashes as well, it lists the stages whose inputs have changed, while the later stages are decided once the earlier ones have written their outputs. A build folder made before the stamps is taken over without reruns by `make -t` for its targets, followed by a `touch` of every file under `build/` outside `build/stamps/`. The check of the stamps (`make ci-stamps`, `tests/stamps/run.sh`, about half a minute) asks make what it would rerun on a copy of the sources with empty outputs in a scratch folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the block's specification, with the floorplan, clocking, power and scan plans and the derived sizes
- [doc/interface.rst](doc/interface.rst): what is seen at every port and register, the reference for the testbench and the reference model
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each
- [runs/](runs/): the table of runs and a record of each run that decided something
