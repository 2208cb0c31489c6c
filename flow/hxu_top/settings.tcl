# floorplan
# The core height is the stack of partition, channel, bank, halo and trunk spine. The width gives the target
# utilization, with the synthesized cells grown by the taps and the repair buffers of placement, which came
# to 2.1 times the synthesized area at the first placements.
set target_utilization 52.0
set cell_growth 2.1
# the outline's goal, less one partition grid step for snapping (um2)
set die_area_max 147800
set core_margin {0.54 0.54 0.432 0.432}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# macro placement, in microns
set partition_channel 4.0
set link_width_min 30.0
set bank_gap 20.0
set bank_channel 8.0
set macro_halo 1.0

# port strip below the partition row, one top buffer for each core port and a root buffer for clk_fab
# Outputs take a strong buffer, because the strip's output delay is taken from the partition's core-output
# budget. A larger clock buffer than BUFx4f was slower behind the port's BUFx2 driver.
set strip_rows 4
set strip_clock_buffer BUFx4f_ASAP7_75t_R
set strip_output_buffer BUFx6f_ASAP7_75t_R

# link regions, above a strip along the south edge for the logic next to the link pins
set link_pin_strip 12.0
# The region reaches the trunk spine, so that the link's wires to its bank cross over the SRAM on M6 along its
# whole height, because the channel under the SRAM, 8 um high, is also the only way to the partition's pins and
# overflowed at the first link column once the link registers stood in the region.
set link_height 140.0

# region of the middle stages, above the partition row between banks 3 and 4 and a strip for the cells at
# the partition pins below it
set middle_width 24.0
set middle_height 40.0
set middle_pin_strip 8.0

# The partition origins sit on the common multiple of the M3, M5 and M7 pitches (0.576 um) in x and of the
# M4 and M6 pitches (0.192 um) in y, so that its pins and straps land on the top's tracks. The SRAM pins need
# their origin on the M4 pitch.
set partition_grid {0.576 0.192}
set sram_grid {0.054 0.048}

# clock trunk strip along the north edge
set spine_height 2.7

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}

# scan
set scan_masters {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_chains {16 clk_fab 17 clk_fab}
set scan_end_near_pin 1

# placement
set place_density 0.60
set max_fanout 24

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_straps {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
set sram_m5_straps {-width 0.12 -pitch 2.88 -number_of_straps 5}
set sram_pin_clearance 2.3

# pins
set pin_layers {M3 M5}
set pin_corner_space 1.0

# scan enable tree, ahead of the clock tree
set scan_enable_leaf_size 16
set scan_enable_branches 6
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_enable_buffer BUFx8_ASAP7_75t_R
set scan_enable_repeater BUFx12f_ASAP7_75t_R
set scan_enable_step 100.0

# clock tree
# The trunk is a binary tree of buffers in the spine, one tap per column, built by script before the leaf
# trees. Clock wires are estimated on M5, where the leaf trees will be routed.
set clock_wire_layer M5
set trunk_layer M6
# Trunk buffers, column buffers and partition pin drivers are of the low threshold, because with the regular one
# the partitions' registers stood 617 ps from the clk_fab pin at SS in flat timing, over the 595 ps limit.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_root_buffer BUFx24_ASAP7_75t_L
set trunk_repeat_step 120.0
set always_on_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 30
set clock_max_slew 65
set clock_leaf_reach 20.0
# Link output paths whose slack after the tree lies below this (ps) have their launch leaves swapped to the low
# threshold. The placement estimate reads these long wires from the link fence to the south edge optimistic:
# east_out_data[186] read 55 ps after the tree and -0.2 ps in flat timing of the routed layout.
set link_leaf_slack 60
# the fab clock mux, as in the partition (its settings give the reason)
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_pad_buffer BUFx4f_ASAP7_75t_R
set partition_clock_buffer BUFx24_ASAP7_75t_L
set clock_pad_step 20

# timing repair
set port_buffer BUFx2_ASAP7_75t_R
# the one driver of a scan input's wire through a channel to its partition
set port_chain_buffer BUFx12f_ASAP7_75t_R
set setup_margin 10
set hold_margin 15
# shift mode, repaired after the functional ECO on extracted wires
set shift_hold_margin 10
# rounds of delay cells at the short scan inputs in each shift-mode ECO round
set shift_hold_rounds 4
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_delay_cell HB4xp67_ASAP7_75t_R
# a hold cell whose loads lie further away than this (um) moves beside them
set hold_cell_max_wire 15.0
set hold_rounds 8
set hold_delay_inputs {west_in_data[*] west_in_tag[*] east_in_data[*] east_in_tag[*]}

# global routing
set route_adjustment 0.25
set route_setup_margin 0
# setup margin of the ECO stage's repair. Its repair met 0 ps on its own reading, and the same layout read
# 17 ps worse at sign-off once the changed nets were routed; but a margin of 10 ps had 747 nets routed anew,
# against 481, and left 42 router violations (shorts on M2, M4 and M6), and one of 20 ps with the hold buffers
# under it removed too took 2,640 buffers out and read -45.6 ps against -27.5 with none. With the hold repair
# and removal of commit e9c53f2 the routed ECO left no router violation, and sign-off read -16.6 ps on the link
# ready paths where the stage read -9.4 ps, so the margin is 10 ps; a rebuild with it read 5 endpoints under 0 ps
# (worst -4.4 ps) on the extracted wires as sign-off times them, against 196 (-16.6 ps).
set eco_setup_margin 10
# hold margin of the ECO stage's removal of hold cells from setup misses and of its hold repair, which read the
# extracted wires of the routed layout: with the 15 ps of the stages on estimated wires, 4 endpoints at 14.7 ps
# took 1,015 delay cells and 448 resized cells, and their new wires left shorts in the channel under bank 0 (run
# signoff_0950a58)
set eco_hold_margin 10
# The removal counts paths under this setup slack (ps) as misses, and takes the link inputs' port delay cells
# too. On the routed top of commit f4e53c7, west_in_data[0] read -10.3 ps of setup at SS on sign-off's
# extraction behind two port delay cells and two hold cells (350 ps at SS), with +68.3 ps of hold at FF, and
# the stage had left them in place.
set eco_hold_removal_guard 20
set eco_hold_removal_cells {(^|/)(hold|input_delay)[0-9]+$}
# the buffer that the ECO stage puts at the driver of a net over its slew or load limit
set slew_buffer BUFx6f_ASAP7_75t_R

# finishing
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
