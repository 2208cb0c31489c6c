set_units -time ps -capacitance fF

# clocks
# the core clock mux selects clk_scan in shift mode
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# in shift mode the top drives clk_fab from its own clk_scan through the fab trunk
create_clock -name clk_scan_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_scan_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_scan_fab]

# test controls
# scan_mode selects clk_scan at the core clock mux
set_case_analysis 1 [get_ports scan_mode]
# scan_en selects the scan input of every flop and holds the core root gate open for the whole shift
set_case_analysis 1 [get_ports scan_en]
# the core clock mux passes only clk_scan, so clk_core is taken as stopped
set_case_analysis 0 [get_ports clk_core]

# ocv
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 4 [all_outputs]

# ports
# shift budgets count from the mean clock arrival at the registers of each scan clock, as the fab budgets do
# in functional mode
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]
set scan_fab_clock [at_mean_arrival clk_scan_fab]

set core_inputs [get_ports {in_data[*] in_tag[*] in_valid out_ready scan_in[0]}]
set core_outputs [get_ports {in_ready out_data[*] out_tag[*] out_valid credit[*] in_error scan_out[0]}]
set_input_delay {*}$scan_clock -max 2000 $core_inputs
set_input_delay {*}$scan_clock -min 0 $core_inputs
set_output_delay {*}$scan_clock -max 2000 $core_outputs
set_output_delay {*}$scan_clock -min 0 $core_outputs
# The core-port registers take the earliest branch of the core tree, so the core outputs change ahead of the
# mean arrival. Flat timing of the block reads that hold 4.4 ps worse than this partition alone, where the
# clock comes through the top's buffers, so the core outputs hold 5 ps past the mean arrival.
set_output_delay {*}$scan_clock -min -5 [get_ports {in_ready out_data[*] out_tag[*] out_valid credit[*] in_error}]

set fab_inputs [get_ports {to_west_ready to_east_ready from_bank_data[*] from_bank_tag[*] from_bank_valid from_bank_fill grant_gray[*] cfg_* scan_in[1]}]
set fab_outputs [get_ports {to_west_data[*] to_west_tag[*] to_west_valid to_east_data[*] to_east_tag[*] to_east_valid from_bank_freed[*] wake fab_busy core_reset grant_hold scan_out[1]}]
set_input_delay {*}$scan_fab_clock -max 2000 $fab_inputs
set_input_delay {*}$scan_fab_clock -min 0 $fab_inputs
set_output_delay {*}$scan_fab_clock -max 2000 $fab_outputs
set_output_delay {*}$scan_fab_clock -min 0 $fab_outputs

# resets
# both resets assert asynchronously and release through reset synchronizers, so they are bounded to one clk_scan period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# paths between the scan clocks
# chain 0 holds only clk_scan flops and chain 1 only clk_scan_fab flops, and scan_en selects the scan input of
# every flop, so no D pin captures in shift mode and the paths from one scan clock to the other carry nothing;
# they are bounded to one period instead of timed
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_scan_fab]
# see above, in the other direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_scan_fab] -to [get_clocks clk_scan]
# the trees of the two scan clocks are not balanced against each other, and no D pin captures in shift mode
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_scan_fab]
# see above, in the other direction
set_false_path -hold -from [get_clocks clk_scan_fab] -to [get_clocks clk_scan]
