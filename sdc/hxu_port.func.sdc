set_units -time ps -capacitance fF

# clocks
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# test controls
# scan_mode is 0 in functional mode and selects clk_core at the core clock mux
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in functional mode, selects D at every flop and leaves the core root gate to its enable
set_case_analysis 0 [get_ports scan_en]
# the core clock mux passes only clk_core, so clk_scan is taken as stopped
set_case_analysis 0 [get_ports clk_scan]

# ocv
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 4 [all_outputs]

# core port, from the partition's clk_core pin
# The top keeps 400 ps of each core port from its own clk_core pin, and its port strip delays both the data and
# this partition's clk_core pin. Each budget is therefore 400 ps plus the strip's latest delay in that direction,
# less the earliest clock delay for inputs and plus the latest for outputs, whose launch it delays. An input may
# change 6 ps ahead of the clk_core pin, because the strip's clock buffer can be slower than its fastest data buffer.
set core_inputs [get_ports {in_data[*] in_tag[*] in_valid out_ready}]
set core_outputs [get_ports {in_ready out_data[*] out_tag[*] out_valid credit[*] in_error}]
set_input_delay -clock clk_core -max 410 $core_inputs
set_input_delay -clock clk_core -min -6 $core_inputs
set_output_delay -clock clk_core -max 471 $core_outputs
set_output_delay -clock clk_core -min 0 $core_outputs

# fab ports, from the mean clock arrival at the fab registers
source /opt/signoff/sdc.tcl
set fab_clock [at_mean_arrival clk_fab]

# read buses into the top's bank arbiters and the sram pins
set bus_outputs [get_ports {to_west_data[*] to_west_tag[*] to_west_valid to_east_data[*] to_east_tag[*] to_east_valid}]
set_output_delay {*}$fab_clock -max 550 $bus_outputs
set_output_delay {*}$fab_clock -min 0 $bus_outputs

# write grants from the top's combinational arbiters
set grant_inputs [get_ports {to_west_ready to_east_ready}]
set_input_delay {*}$fab_clock -max 600 $grant_inputs
set_input_delay {*}$fab_clock -min 0 $grant_inputs

# sram read data, 218 ps clock to output and the wire down
set_input_delay {*}$fab_clock -max 450 [get_ports {from_bank_data[*]}]
set_input_delay {*}$fab_clock -min 0 [get_ports {from_bank_data[*]}]

# top registers
set register_inputs [get_ports {from_bank_valid from_bank_fill from_bank_tag[*] grant_gray[*] cfg_*}]
set_input_delay {*}$fab_clock -max 300 $register_inputs
set_input_delay {*}$fab_clock -min 0 $register_inputs

# top synchronizers and tracker
set tracker_outputs [get_ports {wake fab_busy core_reset grant_hold from_bank_freed[*]}]
set_output_delay {*}$fab_clock -max 500 $tracker_outputs
set_output_delay {*}$fab_clock -min 0 $tracker_outputs

# crossings
# clk_core to clk_fab carries the ingress write pointer and fifo words, the egress read pointer, wake and the base flag into two-flop synchronizers, so it is bounded instead of timed.
# The bits of one gray code must all arrive within the clk_core period that launches them, less the 80 ps clk_core skew among the pointer flops, or two steps overlap and a code that was never written is sampled: 909 - 80 = 829 ps.
set_max_delay 829 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# the hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# clk_fab to clk_core carries the egress write pointer and fifo words, the ingress freed pointer, the grant count and the configuration strobe into two-flop synchronizers.
# By the same rule the gray codes are bounded to the clk_fab period less the 100 ps clk_fab skew: 1000 - 100 = 900 ps.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# the hold check between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# resets
# both resets assert asynchronously and release through reset synchronizers, and rst_fab_n also reaches the core side, so they are bounded to the shorter period
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# scan ports
# scan data moves only in shift mode, but each chain end keeps the port budget of its functional clock so that no endpoint is left untimed
set_input_delay -clock clk_core -max 400 [get_ports {scan_in[0]}]
set_input_delay -clock clk_core -min 0 [get_ports {scan_in[0]}]
set_output_delay -clock clk_core -max 400 [get_ports {scan_out[0]}]
set_output_delay -clock clk_core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$fab_clock -max 500 [get_ports {scan_in[1]}]
set_input_delay {*}$fab_clock -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$fab_clock -max 500 [get_ports {scan_out[1]}]
set_output_delay {*}$fab_clock -min 0 [get_ports {scan_out[1]}]
