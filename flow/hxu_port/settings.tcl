# floorplan
# at FIFO_DEPTH 7 the placed cells and taps take 3,232 um2, and 58% of them needs 5,573 um2 of core, which is
# 208 rows of a 99.2 um core width (1,837 sites); eight partitions in a row then take 828 um with 4 um channels
set die_width 100.062
set die_height 57.24
set core_margin {0.54 0.54 0.432 0.432}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}

# scan
set scan_masters {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_chains {0 clk_core 1 clk_fab}

# placement
set place_density 0.70
set max_fanout 24

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_straps {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# pins
set pin_layers {M3 M5}
set pin_corner_space 1.0

# the top stands two SRAMs over each partition, 20 um apart about its centre, and north pins under them
# could not escape, so the north edge has three windows: west of, between and east of the SRAMs
set sram_width 16.72
set bank_gap 20.0
set sram_clearance 1.0

# clock tree
# clock wires are estimated on M5, where they are routed, because the platform's default is far slower
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
# the scan clock mux and the buffer at the clk_core pin come ahead of every clk_core register, and the core
# outputs' budget leaves the clock tree little time: an AO22 mux in place of synthesis's OA222 and a buffer
# of the low threshold took 27 ps off every arrival at SS
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_input_buffer BUFx4f_ASAP7_75t_SL
set clock_max_skew 40
set clock_pad_buffer BUFx4f_ASAP7_75t_R
set clock_pad_step 20
set port_offset 40
# The ungated branch holds registers of the core ports, so it stays inside their window of 5% of the period
# about the mean arrival. Its pads are BUFx2 cells: with two BUFx4f pads at an offset of 65 ps its earliest
# registers stood 49.6 ps before the mean (run signoff_0950a58), and with two BUFx2 pads at 60 ps the routed
# layout's extraction put them 39.0 ps before it.
set ungated_offset 60
set ungated_pad_buffer BUFx2_ASAP7_75t_R
# core output paths whose slack after the clock tree lies below this (ps) have their launch leaves swapped
set output_leaf_slack 30
# the registers of the core data outputs take the strongest scan flop, because clock to output is the largest
# share of their budget after the clock tree, and the larger setup time of that flop is left off the others
set sized_output_ports {out_data[*] out_tag[*]}
set output_register_cell SDFHx4_ASAP7_75t_R
# core outputs gated by the core reset
set reset_gated_outputs {in_ready out_valid credit[*] in_error}
set reset_split_buffer BUFx4f_ASAP7_75t_R
set reset_sync_output_cell DFFASRHQNx1_ASAP7_75t_L
set port_clock clk_core
set core_port_inputs {in_data[*] in_tag[*] in_valid out_ready}
set core_port_outputs {in_ready out_data[*] out_tag[*] out_valid credit[*] in_error}

# timing repair
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 20
set hold_margin 15
# the delay cells serve hold repair alone, and are 6 and 7 sites wide, unlike the xp cells that block pin access
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_delay_cell HB4xp67_ASAP7_75t_R
set hold_rounds 8
# the core data inputs take their hold delay ahead of the input register's load mux
set hold_delay_inputs {in_data[*] in_tag[*]}
# shift-mode hold at the core outputs, repaired at the clock tree stage, where the estimate read them 2.5 ps better
# than the routed partition. Flat timing reads that hold up to 7 ps worse than the partition alone: at FF it read
# -1.9 ps with a margin of 5 ps (top of commit e9c53f2), -0.3 ps with 9 and +0.6 ps with 13.
set shift_hold_margin 13

# global routing
set route_adjustment 0.25
set route_setup_margin 10
# the trees of the ports under case analysis: a driver whose loads' slew on the global routes' estimate lies
# above the aim (ps) takes the strong cells. The routed partition read such nets at up to 2.3 times their
# estimate (334 ps against 144 ps).
set held_ports {scan_en scan_mode}
set held_slew_aim 120
set held_buffer BUFx8_ASAP7_75t_R
set held_inverter INVx8_ASAP7_75t_R

# detailed routing
set routed_setup_margin 20

# finishing
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
