run,commit or state,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
bank_exact,worktree,bank trial,detailed route,,,,0,stopped,2868,853,place_macro -exact off the M4 tracks: 534 SRAM pins without access (DRT-0073)
bank_gap20,worktree,bank trial,detailed route,,,,0,0,2868,853,upright SRAMs MY and R0 with a 20 um logic gap; grid connected; MY straps reach 1.08 um from the pin edge
bank_gap12,worktree,bank trial,detailed route,,,,0,0,2868,853,12 um logic gap
bank_full_m5,worktree,bank trial,detailed route,,,,0,0,2868,853,M5 straps up to the pin edge; first-pass overflow 837 against 279
bank_clear,worktree,bank trial,detailed route,,,,0,0,2868,853,five strap pairs per SRAM: 2.3 um clear of the pin edge on the MY and the R0 SRAM
port_synth_first,worktree,hxu_port,synthesis,,,,,,2400.4,16231,4504 registers; 909 ps met by the estimate; SLVT 0.4%; one inverter per flop from the same-polarity rule
port_place_first,worktree,hxu_port,detailed placement,102.5,0.0,19.5,0,,2869.3,18543,outline 90.072 x 54.27 um from the area after scan swap at 58%; clk_fab wns 102.5 and clk_core wns 158.6 ps at SS with ideal clocks; 60.5% placed; overflow from a global route by hand
port_ci_unconstrained,worktree,hxu_port,ci checks,,,,,,,,func SDC without the output delay of fab_busy: ci-flow fails on 1 unconstrained endpoint
port_ci_sdc_nothing,worktree,hxu_port,ci checks,,,,,,,,func SDC naming from_bank_vaild: ci-flow fails on port not found
port_ci_macro,worktree,hxu_port,ci checks,,,,,,,,fakeram_256x128 across the east core edge: ci-flow fails on macro outside the core
port_ci_supply,worktree,hxu_port,ci checks,,,,,,,,VDD of one flop disconnected: ci-flow fails on the unconnected supply pin
port_equiv_bad,worktree,hxu_port,equivalence,,,,,,,,one NAND2 changed to NOR2 in the netlist: ci-equiv fails NOT-EQUIVALENT
port_equiv,worktree,hxu_port,equivalence,,,,,,,,4_gpl netlist equal to the RTL with scan_en 0 and scan_out removed
port_threads,worktree,hxu_port,detailed placement,,,,,,,,synth.v 4_gpl.odb and 5_place.def the same bytes at 4 and 8 threads
port_early_first,worktree,hxu_port,early sign-off,,,,,,,,FAIL exceptions constrained sdc: scan clocks cut by false paths and resets hold-cut in shift
port_early,worktree,hxu_port,early sign-off,,,,,,,,FAIL sdc only: no [[timing.port]] entry in the partition configuration; PARTIAL with entries added
top_synth,worktree,top,synthesis,-164.6,-24997,,,,50363,19197,ideal clocks and fan-out wires before repair; area and cells include the 16 SRAMs and 8 partitions (top cells 2642 um2); partition by its timing model
top_place_flat,worktree,top,detailed placement,-253.5,-112184,32.7,,,5651,56326,2.5 um router strip and no regions; bank registers pulled to the die centre
top_place_fenced,worktree,top,detailed placement,-349.6,-163891,50.0,GRT-0116: 22% of die over capacity,,6524,68163,bank and link registers and forward registers fenced; regions refilled after the scan swap
top_place_no_forward,worktree,top,detailed placement,-681.7,-328937,50.1,,,6521,66759,as top_place_fenced with the forward registers free; east_out_data worst
top_place_strip8,worktree,top,detailed placement,-561.8,-346029,50.0,GRT-0116: 10% of die over capacity,,7279,66530,8 um router strip; registers fenced
top_place_regions,worktree,top,detailed placement,-368.7,-149312,17.0,0,,5544,57812,intended floorplan: 8 um strip; whole banks and links fenced; regions refilled after the scan swap; 51.97% utilization; floorplan check 35 of 35; on global routes clk_fab -833.4 ps
top_place_make,worktree,top,detailed placement,-393.0,-237878,50.6,,,6092,59778,make place-top as committed: the scan swap drops the region of each swapped flop; 52.36% utilization; floorplan check fails on two buffers in the trunk spine
check_floorplan_bad,worktree,both,floorplan check,,,,,,,,one bank 5 SRAM turned to R90 in a copy of the DEF: 2 items fail and exit 1
top_place_views_make,worktree,top,detailed placement,-422.9,-227269,50.3,,,5791,60364,partition hand-off views; make place-top; clk_core0..7 -235 to -259 ps at every core input; 52.14% utilization; floorplan check 35 of 35
top_place_views_regions,worktree,top,detailed placement,-441.0,-255655,13.9,,,5645,58039,partition hand-off views; regions refilled after the scan swap; clk_core0..7 -220 to -254 ps; 52.04% utilization; floorplan check 35 of 35
top_early_first,worktree,top,signoff early,,,,,,,,on top_place_make: fails sdc (scan port budgets) and exceptions (one short reason) and constrained (clk_fab in shift; unbounded shift crossings; core outputs without the partition's Liberty)
top_early_last,worktree,top,signoff early,,,,,,,,on top_place_views_make: lock placement exceptions constrained pass; sdc fails only on func budgets of scan ports that the limits do not give
scan_shift,worktree,hxu_port and top,scan shift,,,,,,,,routed hxu_port: chains 0 and 1 of 2539 and 2504 flops shift clean; placed top: 18 chains shift clean with chains 16 and 17 of 1928; a moved SI and an added inverter each fail the trace and the simulation
top_views_clock_diag,worktree,top,detailed placement,-190.1,,187.1,,,,,core0_in_data[199] with the partition's views: ideal clocks subtract the view's min clock tree path (208.1 ps) at the clk_core pin; propagated +26.0 setup and +187.1 hold; core clocks propagated in the top SDC
top_synth_relay,worktree,top,synthesis,,,,,,52792,20045,registered configuration checks and cluster idle; relay registers; 3858 flops
top_relay_place,worktree,top,detailed placement,-420.2,-174846,18.3,,,,,first copy fenced west and relay east; core clocks propagated; worst east_out_ready to u_link_west/ready_q over 1028 um
top_relay_checks_west,worktree,top,detailed placement,-460.4,-190572,15.8,,,,,configuration check registers and reject_q fenced west; worse and dropped
top_relay_enable,worktree,top,detailed placement,-406.3,-248096,21.2,0 (global route of the placed design: 21.2% of tracks),,6204,63435,enable flops kept beside their gates through the scan swap; core-chain scan budgets 300 ps; clk_core7 -49.2; floorplan check 34 of 35 (5655 cells in the trunk spine)
scan_swap_partition_identity,worktree,hxu_port,global placement,,,,,,,,partition 4_gpl DEF from its 2_pdn.odb byte-identical with the old and new scan swap; an exact chain-end test moved both partition chain ends and was withdrawn
top_trunk_column_buffers,worktree,top,clock tree (no repair),,,,,,,,buffer per column tap and repeaters every 70 um: partition pins 528 ps mean at SS (701 ps with the partition tree)
top_trunk_wire_taps,worktree,top,clock tree (no repair),,,,,,,,column taps as wire branches and repeaters every 120 um: 502 ps (675 ps)
top_cts_taps,worktree,top,clock tree,,,,,,,,check_placement failed: two trunk buffers on tap cells in the spine
top_cts_port_buffers,worktree,top,clock tree,-792.1,-1309738,-140.2,,,,,4412 port buffers in the channels; core outputs -294.1 at SS; insertion 739.3 ps SS
top_cts_partition_ports,worktree,top,global route,-808.0,-1162736,,GRT-0116: 14% of die over capacity (39.7% of tracks),,,,ports that meet a partition pin unbuffered; 19118 repair and 529 tree buffers outside their regions after legalization
top_cts_refill,worktree,top,clock tree,-449.2,-291156,9.9,,,6936,71479,new cells in a region box join that region; insertion 736.4 ps SS 473.9 ps FF; skew 76.9 ps SS 72.5 ps FF; FF setup -119.0
top_groute_refill,worktree,top,global route,-512.8,-459379,4.0,0 (20.7% of tracks; 49 gcell edges over after adjustment),,8151,74990,repaired on global routes at SS and FF; FF setup -175.5; clk_core7 -276.1 at SS
port_cts_stock,worktree,hxu_port,clock tree,-267.1,-36138.9,-430.3,,,,,stock tree on every clock net: three buffers from clk_core to the mux at the north edge; clk_core 364 to 442 ps at SS; before repair
port_cts_branches,worktree,hxu_port,clock tree,-98.6,-323.1,-293.5,,,,,mux and root gate at the clk_core pin; trees on listed nets; copied gate for the core-port registers 35 ps early; clk_core 216 to 307 ps at SS; before repair
port_hold_repair,worktree,hxu_port,clock tree,0.2,0.0,15.0,,,,,hold by repair alone: 3556 buffers (+10.2% area) or 1952 with HB3 and HB4 (+5.3%); delay behind the input mux left 2 ps on in_ready_register to beat_data
port_route,worktree,hxu_port,finish,20.8,0.0,15.2,0,0,3573.7,24746,timing on the layout tool's extraction; 3 gcell edges over the adjusted capacity with free tracks; clk_core 222 to 321 ps and skew 44 ps at SS; clk_fab 156 to 192 ps
port_signoff_first,worktree,hxu_port,sign-off,29.8,,-121.1,,0,3485.1,,FAIL: bench without the SRAM model; crossings unlisted; shift budgets counted from the pins; 119 ports without a buffer
port_only_timing,worktree,hxu_port,sign-off,30.2,,13.4,,,,,slack and sdc pass with shift budgets at the mean arrival and port buffers; clk_core alone met the mux
top_route_first,worktree,top,detailed route,-458.1,-363469,11.2,0,0,8151,74990,M2 to M7; 0 router violations and check_wiring clean; FF setup -132.6; clk_core7 -258.7 at SS (partition pins buffered by placement repairs through distant rows)
top_final_first,worktree,top,finish,-458.1,-363462,11.2,0,0,8151,74990,fill and extraction; final_drc.rpt empty; insertion 700.1 ps SS 409.3 ps FF; skew 94.9 ps SS 59.6 ps FF; GDS merged with the partition GDS and an empty fakeram cell
top_signoff_partial,worktree,top,signoff,-494.7,,11.0,,,,,one run on top_final_first stopped after 61 minutes in timing; ERROR rtl structure crossings equiv power ir (instance and net bank0_pad0 share a name in final.v); FAIL gatesim; func SS setup -494.7 FF setup -157.3 hold +43.6 and +11.0; shift hold -863.8 SS -308.9 FF; PASS lock size design bench coverage placement mutants grid macros
top_rebuild_place,worktree,top,detailed placement,-637.8,-687773,23.1,,,5987,61895,spine region holds the fab clock mux cells and stays free (floorplan check 35 of 35); core port nets dont_touch
top_rebuild_groute,worktree,top,global route,-461.7,-499364,8.2,0 (20.0% of tracks),,,,trunk and pad nets named apart from their buffers
top_rebuild_final,worktree,top,finish,-398.2,-337836,8.2,0,0,8080,79234,no repair after detailed routing; FF setup -69.3; clk_core7 +20.5; insertion 667.5 ps SS 395.0 ps FF; skew 68.8 ps SS 45.5 ps FF; GDS merged
ci_trial,8ef60c9,both,ci,,,,,,,,"make ci on a clean clone with an empty HOME: every stage passed (mutants at both levels, floorplan check 35 of 35, early sign-off PARTIAL at both levels after the top's scan port budgets were added); about 50 minutes on a loaded machine"
port_signoff_scratch,worktree,hxu_port,sign-off,22.9,,14.1,,0,3547.2,23994,copy of the configuration with the SRAM model and ten crossing entries: 26 passed; record alone fails; clock latency figure 350.1 ps from the shift clock's BUFx2
port_signoff,84330bc,hxu_port,sign-off,22.8,0,15.2,0,0,3552.4,24015,SIGNOFF PASS with --record: 26 checks pass; 9.97 mW; figures in runs/signoff.csv
final_bench_check,d351a61,both,sign-off lock design bench mutants,,,,,,,,with test=protocol added: hxu_port PARTIAL with bench and mutants open (the protocol run fails as DR-19 predicts); hxu_top lock design bench PARTIAL with bench open
flat_timing_func,worktree,both flat,final SPEF,-392.3,-433812.2,6.0,,,,,flat hxu_top with 8 hxu_port at SS and FF in separate sessions; FF setup -31.9; hold +19.9 SS +6.0 FF; clk_core +17.0 SS; clk_fab insertion 689.5 ps SS 394.5 ps FF; skew 82.4 SS 48.7 FF; clk_core 315.1 ps 42.1 ps; earlier layouts
flat_timing_shift,worktree,both flat,final SPEF,6503.8,0,-559.3,,,,,shift mode flat; hold -559.3 SS -319.1 FF at input ports and on fab to core crossings inside the partitions (clk_scan into the partition pins through 11 repair buffers); earlier layouts
idle_power,worktree,both flat,final SPEF,,,,,,,,workload run RTL activity on the routed netlist; standard cells 122.7 mW sustained 8.2 mW idle at TT (ratio 6.7%); 100.6 and 10.2 mW at SS (10.1%); SRAMs apart 47.0 and 2.1 mW
top_pipeline_base,worktree,top,detailed placement,-730.0,-1427853,20.8,,,6291,65506,RTL as committed on the current top flow with 4 threads; clk_core3 -101.6 on the functional scan_in budget; 52.30% utilization
top_pipeline_rtl,worktree,top,detailed placement,-482.1,-95826,30.7,,,6623,68015,die-crossing paths registered (forward relay middle stage; packet_waiting; configuration and apply in stages; link end resets; enable copies); configuration registers drifted to mid-die; clk_core0 -11.1
top_pipeline_regions,worktree,top,detailed placement,-86.8,-327,24.6,,,6467,65902,configuration registers fenced with the west link; middle region under the spine; worst are SI links of the fab chains across the die; functional worst -49.2 middle to relay
top_pipeline_si,worktree,top,detailed placement,-406.3,-21704,25.4,,,6448,66253,SI arcs false in func mode; middle region on the partition row; ring size multiplier of FAx1 cells -406.3 and east_out mux placed outside the link region -214.6; clk_core3 -31.2
top_pipeline_place,worktree,top,detailed placement,-24.8,-95.0,26.1,,,6459,66316,ring size in two register steps; link regions 80 um high above a 12 um pin strip; 9 endpoints miss from partition 7 pins to east_out; clk_core3 +5.7; 51.90% utilization; floorplan check 35 of 35; ci-flow-top 0 faults; early sign-off PARTIAL with 5 of 5 passed
top_pipeline_bench,worktree,top,bench,,,,,,,,RTL of top_pipeline_place: 10 runs pass and test=protocol fails on DR-19 as before; gate strobe assertion fires in test=config with the tracker's apply_due_q removed; relay assertion fires in a harness with the apply ignoring middle_busy_q
top_route_pipeline,915810a,top,final,-138.8,-17316.7,10.0,,0,,74990,pipelined RTL and faster trunk; placed -29.5 ps; global route -275.7 ps after 3500 hold buffers; flat -147.4 ps on the west link inputs
top_route_west_copy,a0ea3fe,top,ECO,-211.8,-23016.8,8.9,,0,,,routed -223.8 ps; ECO removed 971 hold buffers; packet_waiting_q across the die -177 ps
top_route_eco,e7333b2,top,final,-10.6,-126.5,2.1,,0,8326.6,75279,east copy of packet_waiting and chain ends beside their pins (38b4ec0); routed -85.7 ps; ECO removed 5 clock pads and 2013 hold buffers; insertion 541.0 ps and skew 62.6 ps over the top's sinks at SS
port_signoff_dr19,84e3884,hxu_port,sign-off,20.1,0,14.5,0,0,3549.6,24591,SIGNOFF PASS with --record: 26 checks; mutants 30 of 30 and 20 of 20; coverage 100% lines and branches; IR 0.34%; 10.01 mW
ci_trial_2,1a19eb5,both,ci,,,,,,,,make ci on a clean clone with an empty HOME: passed in about 35 minutes (stamps check; partition and top lock design bench mutants coverage PARTIAL as CI allows; flow to placement; equivalence EQUIVALENT; floorplan check 35 of 35; early runs PARTIAL)
top_eco_repair_design,worktree,top,ECO trial,,,,,,,,repair_design after the hold buffer removal and after the hold repair: the incremental global route stopped on congestion near (481 um 56 um) beside the middle fence (GRT-0232); not adopted
top_signoff_final,fb2d3e6,top,sign-off,-7.8,-10.3,-21.3,,0,8326.6,75279,"stopped after 160 minutes with drc and power passed; slack open (2 setup endpoints at SS, 39 shift hold endpoints at FF); electrical fail (167 slew pins); crossings unlisted (now listed); gatesim passes every test"
port_signoff_stale_row,de8bf36,hxu_port,sign-off,20.1,0,14.5,0,0,3549.6,24591,SIGNOFF FAIL only on the stale pending row of the mutants; every other check passed; three mutants survived (root gate test enable; core clock mux scan input; one bit of the open row's beat count)
port_mutants_scan_clock,9bac2d0,hxu_port,sign-off bench mutants coverage,,,,,,,,bench failed one item: the new capture phase applies clk_scan at 10 ns while the design file gave it no period; mutants and coverage passed; design files fixed in 84e3884
top_route_si_hold,8c66e4c,top,ECO,-10.0,-47.6,7.6,,44,,,functional constraints kept hold on every SI pin; global route -127.0 ps; the ECO added 844 hold buffers in the middle fence and left 44 router violations that two more routing passes did not clear (77 23 94 87 59); taken back in fb2d3e6
top_crossings,1a19eb5,top,sign-off crossings,,,,,,,,crossings 8 of 8 pass on the e7333b2 layout with the top's crossing entries
ci_trial_3,ac1e412,both,ci,,,,,,,,make ci on a clean clone failed in ci-signoff-port: the design check found the bench reaching inside the design (dut.u_portN.clk_fab) for the idle-window gate check of 0bf0955; that check is taken out
top_refactor_check,ac1e412,top,final,,,,,,,,clock tree stage to GDS rebuilt after the branch_mean refactor: final.def and final.v identical to e7333b2's
ci_trial_4,2a89fb8,both,ci,,,,,,,,make ci on a clean clone with an empty HOME passed in about 25 minutes (design 14 of 14 at both levels; mutants and coverage pass; equivalence EQUIVALENT; floorplan check; early runs PARTIAL)
port_signoff_rerun,29b08e6,hxu_port,sign-off,20.1,0,14.5,0,0,3549.6,24591,SIGNOFF PASS with signoff 1.6d on the partition rebuilt on this machine (unchanged since 84e3884): 27 checks; electrical 13 of 13 with the port rule; 10.008 mW
top_eco_shift_sizing,worktree,top,final,-81.1,-13400.0,,,,,,shift-mode hold repair free to size cells and to buffer ports (81 cells resized and 130 delay cells in its first run); functional setup from -13.5 on the ECO stage's reading
top_eco_shift_ports,worktree,top,final,-97.8,-22242.2,,,,,,shift-mode hold repair with every cell held but ports included: delay cells on west_in_valid and other link inputs
top_eco_repair_design,worktree,top,ECO,,,,,,,,router's repair_design after the ECO hold repair: 1491 slew violations on its own reading and 13645 buffers in 11973 nets (1449 and 13615 without a margin) where the timer reported 2 nets; stopped
top_shift_eco_first,worktree,top,sign-off slack and electrical,-17.3,-92.0,-0.004,,0,8054.7,75244,chain-link shift repair with cells held; hold cells beside their loads; scan input drivers; slew 5 pins (worst 417 ps on a scan-enable branch); port rule 4433 ports; flow -27.5 ps
top_eco_margin20,worktree,top,final,-45.6,-856.0,-4.5,,0,8790.9,75955,20 ps ECO setup margin with the hold buffers under it removed (2640) and a clk_fab port buffer
top_eco_clock_port,worktree,top,sign-off slack and electrical,-43.3,-314.7,-1.3,,0,8790.7,75953,clk_fab port buffer and a 10 ps ECO setup margin; flow -49.6 ps and FF hold -4.5 ps; slew 10 pins; port rule 4432 ports
top_eco_margin10,worktree,top,ECO,,,,,42,,,10 ps ECO setup margin without the clk_fab port buffer: 747 nets routed anew and 42 router violations (shorts); extraction refused the layout
top_route_shift_eco,0a2efc2,top,final,-27.5,-1768.2,15.4,0,0,8060.3,75314,flow figures; chain links +6.9 ps at FF in shift; 141 and 15 delay cells in the shift rounds; no router violation
ci_trial_5,ec34373,both,ci,,,,,,,,make ci on a clean clone with an empty HOME passed in 15 minutes 21 seconds; 8050244 had failed in the stamp check (the shift ECO stages were not in its expected reruns)
top_signoff_shift_eco,0a2efc2,top,sign-off,-16.6,-70.9,6.4,0,0,7624.3,60362,SIGNOFF FAIL in 98 minutes: 26 passed; clocks fail (31 clock pins over 60 ps at TT); record error (no --record yet); slack open (27 link-input endpoints at SS); electrical open (5 slew pins; port rule 4433 ports of which 4432 on partition pins); IR 0.86%; 206.1 mW; mutants 27 of 30
ci_trial_6,c34f411,both,ci,,,,,,,,make ci on a clean clone with an empty HOME passed in 14 minutes 10 seconds
top_pending_check,60588aa,top,sign-off slack electrical clocks record,-16.6,-70.9,6.4,,,,,slack and electrical OPEN under the rewritten pending rows with the whole run's figures; stopped after 50 minutes before clocks and record reported
corr_slack,dc8083d,top,sign-off slack,-16.6,-70.9,,,,,,"same layout as top_route_shift_eco; the flow finish read -27.5 ps, the router on its own SPEF -9.7, the router with kit via resistances -22.4, OpenROAD on the DEF with the kit via resistances -16.6 (equal to sign-off on 39 of 40 worst endpoints); run record Timer correlation"
top_port_strip_place,7d55788,top,global route,-262.4,-25773.6,17.3,20726,,147022,,port strip without a placement blockage: logic placed between the strip buffers routed along the strip (20726 gcell edges short against 524 on main); strip delays for the partition budgets taken from its placement
port_strip_budgets,7475371,hxu_port,final,-71.8,-5351.0,13.3,0,0,3624.5,25234,core-port budgets 436 ps in (minimum -6 ps) and 492 ps out; out_data misses by 40.8 ps and in_ready by 71.8 ps at SS; 99 delay cells for the 5 ps shift hold budget at the core outputs
top_port_strip,ed6c504,top,ECO,-35.6,-103.7,8.9,29,31,147022,79778,ECO router left 31 violations at the middle fence edges and extraction refused the layout; finish and sign-off not run; flat on the routed layout: core-output shift hold +3.1 ps at FF; clk_core setup -32.8 ps; clk_fab insertion 608.7 ps at SS over 595
top_clock_slew,worktree,top,sign-off slack electrical clocks,-5.8,-75.0,-10.1,,0,,,leaf buffers in their sinks' regions at a 65 ps SS slew aim and a buffer per SRAM: TT clock-pin slew worst 36.3 ps (was 63.9) with none over 60; scan_en tree by script and middle fence 8 um above the row: no slew over 320 ps at SS (was 5 pins); flat clk_fab insertion 554.9 ps and skew 61.6 ps; one new shift hold miss at FF (-10.1 ps)
port_core_reset_copy_root,worktree,hxu_port,final,-44.8,-4800.3,11.1,,,,,reset synchronizer copy gating the core outputs and clocked at the ungated root: credit and in_error off the reset tree; out_valid -44.8 and out_data[99] -20.8 remain; clk_core skew 100.0 ps at SS over the 80 ps limit
port_core_reset_copy,1dfe5d0,hxu_port,final,-69.7,-11694.1,13.8,,,,,reset synchronizer copy on the ungated tree: no gain (credit[2] -69.7); u_egress.read_data[213] D -68.9; sign-off design and bench not run
ci_trial_10,b5b89f5,both,ci,,,,,,,,make ci on a clean clone with an empty HOME passed in 33 minutes 44 seconds at THREADS=3 beside the release sign-off run; ci_trial_9 before it stopped on a full disk
release_signoff,20a546e+03ce88b,both,sign-off,-50.6,,9.9,0,57 shorts,147742,101077,"make signoff from a clean clone: partition SIGNOFF FAIL (slack: -67.5 ps core outputs, -35.6 ps core inputs); top run stopped at 114 minutes without a verdict: electrical pass (port rule), slack fail, LVS 57 shorts, DRC 24 markers; flat clk_fab insertion 658.4 ps; idle ratio 7.96%; run record Release run"
top_link_unfenced,e68f4e1+link RTL,top,global route,,,,3191 nets on 2189 tracks,,149430,,registered link stages outside the link fence: die 969.246 um wide over the outline goal; east output buffer placed under partition 7; GRT-0116 (run record Top link region)
top_link_fenced,728c086,top,global route,,,,2103 nets on 2021 tracks,,149430,,link stages in an 80 um link fence: global routing stopped at the west link column (run record Top link region)
top_integration_1,8c0c78b,top,detailed route,-207.6,,,0,93,147742,,port strip and die cap: 93 router violations in the channel under bank 0 after 25 iterations; stopped; led to link regions up to the spine (run record Top link region)
port_rebuild_6347487,6347487,hxu_port,final,-67.5,-6054.6,39.8,,,,,partition rebuilt from synthesis: the release run's figures to the tenth of a ps (credit[3] -67.5; read_data[49] D -35.6; out_data[99] -31.3); run record Core-port clock tree of hxu_port
port_tree_scripted_both,worktree,hxu_port,clock tree,-125.9,-8732.5,,,,,,both gated core trees built by script with ICGx5 gates: internal mean 313.2 ps and port mean 276.0 ps at SS (tree builder 278.3 and 253.5); not routed
port_tree_scripted_port,9519347,hxu_port,clock tree,-82.6,-7895.8,32.5,,,,,port tree by script and port offset 60 ps: port mean 255.3 ps against internal 292.7 ps at SS; no gain; not routed
top_rebuild_6347487,6347487,top,final,-35.7,-5369.9,,,,,,"top rebuilt to GDS, ECO stages included, on the rebuilt partition (make THREADS=8 gds-top spef-top timing-top): clk_fab setup -35.7 ps and TNS -5,369.9 ps at SS as in the release run; sign-off not run"
ci_trial_11,0aafc83,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME passed in 21 minutes at THREADS=8 (later commits change only runs/ records)"
strip_output_buffers,95aba4e,top,placement,,,,,,,,"make strip-delays with BUFx6f at the strip outputs: outputs 24.8 to 40.1 ps at SS (were 33.3 to 60.8), data inputs 33.9 ps latest, clk_core 24.8 to 30.4 ps; a BUFx12f clock buffer read 28.3 to 36.0 ps"
port_budgets_first,worktree,hxu_port,final,-50.2,-1732.2,,,,,,"410/471 ps budgets, SDFHx4 at every core-output register, reset nets split, out_ready delayed at the port (flow reading)"
port_input_delay_kept,worktree,hxu_port,final,-108.4,-26220.7,,,,,,"port delay cells kept from repair: five HB4 cells of about 110 ps on the out_ready stem at SS"
port_hold_removal,worktree,hxu_port,final,-62.0,-1141.6,,,,,,"hold buffers on setup misses removed at global route (28)"
port_reset_placed,worktree,hxu_port,final,-48.9,-522.7,,,,,,"core reset synchronizers at the south edge between the gated output pins"
port_ungated_two_pads,worktree,hxu_port,final,-26.9,-235.5,,,,,,"ungated branch at two pads: sign-off slack -23.7 ps output, -15.9 ps setup; clocks fail (core_enable 46.8 ps before the mean against 45.5 ps)"
port_sized_data_outputs,80e0d8a,hxu_port,final,-25.1,-183.2,,,,,,"SDFHx4 only at out_data and out_tag: reset-gated outputs -18.9 to -21.0 ps, inputs -2.4 ps (run record Core ports of hxu_port under per-direction budgets)"
signoff_0950a58,0950a58,both,sign-off,-21.0,,2.0,0,11 shorts,147742,,"make signoff in a clean clone: partition SIGNOFF OPEN (slack -21.0 ps output, -2.4 ps setup; clocks port_skew 49.6 ps against 45.5); flat clk_fab -14.1 ps, core ports -1.7 to -24.5 ps, clk_fab insertion 641.8 ps; top as in the record"
ci_trial_12,0950a58,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME passed in 53 minutes at THREADS=3 beside the whole sign-off run"
ci_trial_13,0c2f989,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME passed in 38 minutes at THREADS=8 beside the top's whole sign-off run"
port_faster_core_clock,20611f3,hxu_port,sign-off,12.5,0,3.8,0,0,5727.5,,"AO22 scan clock mux, low-threshold clk_core pin buffer and reset synchronizer stage, BUFx2 pads on the ungated branch: whole partition run SIGNOFF FAIL, 26 pass, electrical fails on scan_en slew 334 ps at 10 pins; slack and clocks pass (layout byte-identical to e9c53f2)"
top_e9c53f2,e9c53f2,hxu_top,sign-off,-16.6,-1289.5,,0,0,147742,,"whole top run stopped at 3 h 10 min without a verdict, DRC and LVS clean; scan_mode tree, pin delay cells in the shift ECO, ECO hold margin 10 ps with a 20 ps setup guard, AO22 fab clock mux, crossing bounds of the layout stages; sign-off reading, 196 endpoints on the link ready paths (run record signoff_e9c53f2)"
flat_e9c53f2,e9c53f2,both,flat timing,-20.0,-1250.2,-1.9,,,,,"make check-flat: 10 misses (clk_fab setup on link paths, shift hold on the core chains, clk_fab insertion 629.0 ps); core ports and bounded paths meet; idle ratio 8.03%"
port_held_nets,1573c5d,hxu_port,sign-off,17.6,0,5.4,0,0,5727.5,,"case-held tree drivers sized at global route, shift hold margin 13 ps: whole partition run SIGNOFF PASS, 27 checks; flat shift hold at FF +0.5 ps under the top of e9c53f2"
top_eco_margin10,ec558ff,hxu_top,final,-4.4,-13.2,,0,0,,,"ECO setup margin 10 ps on the partition of 1573c5d; OpenSTA on the extracted SPEF as sign-off times it, 5 endpoints (4 link ready, scan_out[0]); no sign-off run"
ci_trial_14,1573c5d,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME passed in 56 minutes at THREADS=3 beside the whole sign-off runs"
top_f4e53c7,f4e53c7,hxu_top,final,-28.1,-2001.3,,0,0,,,"scan_mode tree, pin delay cells in the shift ECO, ECO hold margin 10 ps, AO22 fab clock mux: sign-off reading of the functional ECO layout 246 endpoints under 0 ps (west_in_data, west_out_ready, scan_out); the flow's final read -35.7/-4,791 ps; superseded by e9c53f2"
port_held_fanout16,worktree,hxu_port,final,,,,0,0,,,"held-tree drivers of 16 loads or more sized to BUFx8/INVx8 (223 cells): their larger inputs took the upper scan_en nets to 425 ps of slew; not taken"
port_held_repair_design,worktree,hxu_port,final,,,,0,0,,,"repair_design on the case ports at global route, and the routed repair's design step on them: no change, since neither read the held nets over a limit; not taken"
ci_trial_15,c016722,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME passed in 39 minutes at THREADS=8 beside a rebuild of both levels"
rebuild_c016722,c016722,both,final,-4.4,-13.2,,0,0,,,"both levels from synthesis at 6 threads after the review mend: final DEFs byte-identical to the ec558ff layout"
top_head_partial,c016722,hxu_top,signoff --only,-4.364,-9.222,,,,,,"signoff run --only (routing, timing, audits and others) on the layout of c016722, stopped after slack and corners had reported: setup/func/SS -4.364 ps on 4 ends (west_out_ready), output setup -3.86 ps (scan_out[0]); equal to OpenSTA on the extracted SPEF"
eco_trial_A,worktree,hxu_top,9_eco,,,,,stopped,,,"ECO as in eco_trial_B with the chain outputs shortened before the setup repair: 3,265 buffers and 2,198 resized cells; detailed route of 5,458 nets swung between 5 and 29 violations for over 30 iterations; stopped"
eco_trial_B,worktree,hxu_top,final,-4.2,,,0,0,,,"ECO with constraints on the extracted wires and hold repair within the setup margin, one round, no chain shortening; OpenSTA at SS: u_west_skid.spare_data_q[163] -4.2 ps (hold63147 kept), scan_out[0] -3.6 ps"
eco_trial_C,worktree,hxu_top,9_eco,-5.3,-5.3,,0,0,,,"as B with the chain outputs shortened after the repairs; the stage's own reading after routing: clk_core +25.0 ps at SS, clk_fab -5.3 ps on one end"
eco_trial_C2,worktree,hxu_top,9_eco,-3.0,,,0,0,,,"as C with hold cells removed again after the hold repair (22 of 26); OpenSTA on the ECO's layout: u_west_skid.spare_data_q[163] -3.0 ps, the only end under 0"
eco_9fb8261,9fb8261,hxu_top,final,15.6,0,14.0,0,0,,,"two ECO rounds as committed, from the clock tree at 8 threads on the partition of 1573c5d; OpenSTA on the extracted SPEF, one corner a session: no end under +10 ps at SS (clk_fab +15.6, clk_core +24.9), hold +14.0 ps at FF functional, +10.0 ps at FF in shift, no slew or load violator; the stage's own reading +8.7 ps"
signoff_9fb8261,9fb8261,both,make signoff,,,,,,,,"clean make THREADS=8 signoff in a fresh clone from 09:33: partition SIGNOFF PASS (27 checks, setup +17.6 ps, hold +5.4 ps, recorded, figures unchanged); top DEF byte-identical to eco_9fb8261; the top's whole run failed slack only on the stale pending row of the link ready paths (every timing item passes) and had not reported routing, IR, clocks, audits, levels, goals and record when the record was written"
top_eco_partial,9fb8261,hxu_top,signoff --only,,,,,,,,"signoff run --only without the function checks on the eco_9fb8261 layout, -j 6, from 09:33: slack 42 of 43 (the same stale row), electrical, parasitics, corners, macros, DRC, LVS, grid, placement, crossings, power, sdc, structure pass; routing, IR, clocks and audits not reported when the record was written"
ci_trial_16,17bffd6,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4 beside signoff_9fb8261, 09:36 to 10:30; the log ends with the last target's output and no make error; the exit status was not captured"
flat_9fb8261,9fb8261,both,flat,10.4,0,0.5,,,,,"make check-flat slack reports on the eco_9fb8261 layouts: setup and hold meet in both modes at SS and FF; clk_fab insertion 638.1 ps at SS (limit 595), skew 77.5 ps; clk_core 315.1 ps and 52.3 ps at SS"
own_9fb8261,9fb8261,both,own checks,,,,,,,,"make check-targets scan-shift-port scan-shift-top reset-x on the eco_9fb8261 layouts (byte-identical to signoff_9fb8261's): SLVT 3.2% partition and 11.4% top, outline 945.054 x 156.330 um at 6.05:1, 2 partition chains in 2,609 cycles, 18 top chains of 2,513 to 3,381 bits in 3,445 cycles, four-state reset check 220 samples; all pass"
ci_trial_17,451953c,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4: CI EXIT 0"
signoff_c2cb19e,c2cb19e,both,sign-off,-1.3,,,,,,,"clean make signoff with the RTL repairs, stopped after the partition's run: SIGNOFF FAIL on crossings (base_pending unlisted) and slack (out_valid -1.3 ps, in_ready -0.9 ps at SS); the top flow read clk_fab -1.6 ps at SS in its finish stage"
port_leaves_A,worktree,partition,sign-off slack and clocks,10.0,,14.9,,,,,"whole port tree in low-threshold buffers and the reset synchronizers on a padded branch of their own: slack passes, clocks fails (a reset synchronizer 53.1 ps before the port registers' mean, at most 45.45)"
port_leaves_B,worktree,partition,sign-off slack,-14.1,,,,,,,"as A with the branch padded to the ungated tree's mean: six pads put it at 252.9 ps; credit[2] -14.1 ps, in_data[183] -1.0 ps"
port_leaves_C,worktree,partition,sign-off slack,-20.6,,,,,,,"whole port tree in low-threshold buffers, reset synchronizers on the ungated tree's earliest leaf (234.5 ps): in_ready -20.6 ps, in_data[20] -7.1 ps"
port_leaves_D,c1197ba,partition,sign-off slack and clocks,8.6,0,14.9,,,,,"committed: the leaves that launch core outputs with under 30 ps of estimated slack take low-threshold buffers (11 leaves); slack, clocks, crossings and electrical pass"
signoff_237c511,237c511,both,sign-off,,,,,,,,"clean make signoff stopped in the partition's run: CI's design check had found 15 bench runs against at most 12"
signoff_c6b1aa9,c6b1aa9,both,sign-off,9.8,0,10.0,,0,,29920,"clean make signoff: partition SIGNOFF PASS (27 checks, setup +8.6 ps, hold +14.9 ps) and top SIGNOFF PASS (29 checks, setup +9.8 ps, hold +10.0 ps), both recorded; bench_bank_cycles_per_row 64.48; the figures of the row are the top's"
ci_c6b1aa9,c6b1aa9,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4, beside the partition's sign-off: CI EXIT 0"
own_c6b1aa9,c6b1aa9,both,own checks,,,,,,,,"check_targets.py on signoff_c6b1aa9's final DEFs: SLVT 3.6% partition and 14.2% top, outline 945.054 x 156.330 um at 6.05:1; pass"
flat_c6b1aa9,c6b1aa9,both,flat,8.9,0,10.0,,,,,"make check-flat in signoff_c6b1aa9: setup and hold meet in both modes at SS and FF; clk_fab insertion 617.3 ps at SS (limit 595), skew 59.2 ps; clk_core 308.0 ps and 52.0 ps; idle ratio 8.04%"
ci_b333f16,b333f16,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=8, after the landing assertion became one loop: CI EXIT 0"
bank_depth4_probes,probe copies of 0cf504d,top RTL,bench,,,,,,,,"make bench-depth-one BENCH_DEPTH=4 ARGS=+test=workload on nine probe copies of the bank and egress RTL: 66.71 to 75.40 clk_fab cycles per row against 66, best at depth 4 69.93; none kept (run record Bank throughput at FIFO_DEPTH 4)"
trunk_lvt,worktree of 0cf504d,top,flat,-0.2,-0.2,,,,,,"LVT trunk, column and partition pin buffers, top rebuilt from its floorplan on the routed partition of c6b1aa9: flat clk_fab insertion 571.9 ps at SS, skew 72.5 ps; east_out_data[186] -0.2 ps; signoff --only timing passes parasitics, electrical, slack and corners"
trunk_lvt_leaves,worktree with the files of 0058c35,top,flat,10.1,0,19.2,,,,,"as trunk_lvt plus 7 link output launch leaves at LVT: flat clk_fab insertion 569.9 ps at SS and 349.7 ps at FF, skew 71.6 ps, setup +10.1 ps at SS, hold +19.2 ps at FF; make check-flat FLAT CHECK PASS; top timing per mode and corner setup +17.4 ps, hold +10.0 ps"
model_0058c35,0058c35,model,model,,,,,,,,"make model with rumur 2025.02.02: message model 8,042,592 states and bank pipeline model 2,658,720 states, no error in either (the models are unchanged and do not model the base flag or the grant hold)"
signoff_0058c35,0058c35,both,sign-off,17.4,0,10.0,,0,,29920,"clean make signoff: partition SIGNOFF PASS (27 checks, setup +8.6 ps, hold +14.9 ps) and top SIGNOFF PASS (29 checks, setup +17.4 ps, hold +10.0 ps), both recorded; every project check passes; the figures of the row are the top's"
flat_0058c35,0058c35,both,flat,10.1,0,10.0,,,,,"make check-flat in signoff_0058c35: FLAT CHECK PASS; clk_fab insertion 569.9 ps at SS and 349.7 ps at FF, skew 71.6 and 43.8 ps; clk_core 308.0 ps and 52.0 ps; setup +10.1 ps at SS; hold +19.2 ps at FF functional and +10.0 ps in shift; idle ratio 8.02%"
own_0058c35,0058c35,both,own checks,,,,,,,,"check_targets.py on signoff_0058c35's final DEFs: SLVT 3.6% partition and 13.5% top, outline 945.054 x 156.330 um at 6.05:1; scan shift 2 and 18 chains; reset-x 220 samples; pass"
ci_8967818,8967818,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4, beside the top's sign-off run: CI EXIT 0. A first attempt under env -i, which also dropped the machine's FLOW_HOME, failed in the stamp check (no platform files) and was not a fault of the project"
model_5674cd4,5674cd4,model,model,,,,,,,,"make model with rumur 2025.02.02: message model 8,228,556 states (the end of the flush and the base as two steps, with the grant hold) and bank pipeline model 2,658,720 states, no error in either; copies m12 (no grant hold) and m12b fail after 3,997 and 7,615 states"
bank_depth4_ahead,445ea50 (probe copies),hxu_top,bench,,,,,,,,"make bench-depth-one BENCH_DEPTH=4 ARGS=+test=workload on probe copies of the bank: one grant ahead 72.63, with no room register 71.82, and with the read first while at most one credit is out 72.73 (design 75.30); none kept (run record Bank throughput at FIFO_DEPTH 4)"
ci_5dfe7f1,5dfe7f1,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4, beside the sign-off runs with the release bars: exit 0 in 2137 s"
release_1_1_port,0058c35 (clone of 445ea50),hxu_port,sign-off,8.6,0,14.9,0,0,5727.5,24164,"signoff run --release on the layout of signoff_0058c35 at -j 8: SIGNOFF PASS, 28 checks, every figure as recorded, 2961 s"
release_1_1_top,0058c35 (clone of 445ea50),hxu_top,sign-off,17.4,0,10.0,0,0,147740,70747,"signoff run --release on the layout of signoff_0058c35 at -j 8: SIGNOFF PASS, 30 checks, every figure as recorded, 7574 s; make handoff wrote the views from the same databases"
mutants_6ca5c93,6ca5c93,hxu_top,bench,,,,,,,,"signoff run --only lock,design,bench,mutants at -j 4 with the gate latency check of test=gates: bench 24 of 24, mutants 100% (30 of 30) and control 95% (19 of 20); mutant 14 (test enable of u_gate_port1 inverted) caught by test=gates, survivor 97 (u_east_skid.spare_packet_q stuck at 0) left"
ci_4da1e15,4da1e15,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4: exit 0 in 2163 s; the top mutants left one survivor (97, u_east_skid.spare_packet_q stuck at 0)"
ci_226f0fb,226f0fb,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4: exit 0 in 2217 s, with the gate latency check through wait_grants; the top mutants left one survivor (97)"
cells_0058c35,0058c35,both,own checks,,,,,,,85840,"utilization script on the routed databases of signoff_0058c35: partition 65.31% with 24,895 cells and top 53.11% with 85,840 cells, equal to sign-off's utilisation_pct; at placement 58.88% (21,474 cells) and 52.49% (79,230); cell_purpose.py on the routed top DEF gives the specification's table; partitions 4.194 um apart"
late_sync_038ff17,038ff17,hxu_top,bench,,,,,,,,"make bench-late at BENCH_LATE_PERCENT 0, 25, 50 and 100 (12 runs each, Verilator and the simulator) with tb/models/hxu_sync_late.sv: 12, 7, 4 and 12 pass in Verilator, 12, 5, 5 and 12 in the simulator; every failure is the ingress assertion at the third clk_core edge after rst_fab_n (signoff/pending, late_sync_ingress_full), and no port check fails; make bench 12 of 12 in both with the gap checks (run record Late-resolving synchronizers in a fab reset)"
ci_31bae63_fail,e3295e1,hxu_port,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4 with test=reset_gap as a thirteenth bench run: the partition's design check failed (bench/runs: 13 runs, at most 12), exit 2 after 852 s; the reset gap cases then moved into test=fab_reset"
gatesim_e3295e1,e3295e1 on the layout of 0058c35,both,bench,,,,,,,,"signoff run --only bench,gatesim at both levels on the netlists of signoff_0058c35 with test=reset_gap as a run of its own: top bench 25 of 25 and gatesim 26 of 26 (1121 s), partition bench 18 of 18 and gatesim 26 of 26 (4314 s)"
ci_31bae63,31bae63,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=4: exit 0 in 2357 s, with the reset gap cases inside test=fab_reset; the top mutants left one survivor (97)"
gatesim_31bae63,31bae63 on the layout of 0058c35,hxu_top,bench,,,,,,,,"signoff run --only bench,gatesim on the top's netlists of signoff_0058c35 with the reset gap cases inside test=fab_reset (gap cases first): bench 24 of 24, gatesim 24 of 24 in 1255 s; the partition's run was stopped unfinished"
late_sync_final,working tree after 31bae63,hxu_top,bench,,,,,,,,"make bench-late at 0, 25, 50 and 100 percent with the gap cases first in test=fab_reset and every fab reset stepped off clock edges: 12, 5, 2 and 12 of 12 pass in Verilator; every failure is the ingress assertion (signoff/pending late_sync_ingress_full); make bench 12 of 12"
ci_0ecd8d0,0ecd8d0,both,ci,,,,,,,,"make ci through .ci/run on a clean clone with an empty HOME at THREADS=6: exit 0 in 1749 s, with the gap cases first in test=fab_reset and every fab reset stepped off clock edges"
