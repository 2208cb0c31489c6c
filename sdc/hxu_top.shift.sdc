set_units -time ps -capacitance fF

# clocks
# In shift mode the fab clock mux selects clk_scan, which then clocks every top register and every
# partition's fab side through the open regional gates.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Each partition's core side shifts on the scan clock through its own clock mux. The partition's timing
# view clocks that side at its clk_core pin, so the shift clock of core i is defined on clk_core i.
for {set core 0} {$core < 8} {incr core} {
    create_clock -name clk_scan_core$core -period 10000 [get_ports clk_core$core]
    set_clock_uncertainty -setup 30 [get_clocks clk_scan_core$core]
    set_clock_uncertainty -hold 10 [get_clocks clk_scan_core$core]
}

# only the port strip's clock buffer lies ahead of the partitions' clk_core pins, as in functional mode
set_propagated_clock [get_clocks clk_scan_core*]

# test controls
# scan_mode selects clk_scan at every clock mux and holds the regional and root gates open
set_case_analysis 1 [get_ports scan_mode]
# clk_fab is held low in shift, so that the fab clock mux passes clk_scan alone
set_case_analysis 0 [get_ports clk_fab]
# scan_en selects the scan input of every flop for the whole shift
set_case_analysis 1 [get_ports scan_en]

# ocv
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the srams have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 15 [get_ports {west_* east_*} -filter "direction == output"]

# core ports and the partitions' core chains
for {set core 0} {$core < 8} {incr core} {
    set chain [expr {2 * $core}]
    set inputs [get_ports [list core${core}_in_data[*] core${core}_in_tag[*] core${core}_in_valid \
        core${core}_out_ready rst_core${core}_n "scan_in\[$chain\]"]]
    set outputs [get_ports [list core${core}_in_ready core${core}_out_data[*] core${core}_out_tag[*] \
        core${core}_out_valid core${core}_credit[*] core${core}_in_error "scan_out\[$chain\]"]]
    set_input_delay -clock clk_scan_core$core -max 2000 $inputs
    set_input_delay -clock clk_scan_core$core -min 0 $inputs
    set_output_delay -clock clk_scan_core$core -max 2000 $outputs
    set_output_delay -clock clk_scan_core$core -min 0 $outputs
}

# links, the fab reset and the fab chains
set fab_chains {1 3 5 7 9 11 13 15 16 17}
set fab_inputs [get_ports [concat {west_* east_* rst_fab_n} [lmap chain $fab_chains {format "scan_in\[%d\]" $chain}]] \
    -filter "direction == input"]
set fab_outputs [get_ports [concat {west_* east_*} [lmap chain $fab_chains {format "scan_out\[%d\]" $chain}]] \
    -filter "direction == output"]
# these budgets count from the mean arrival of clk_scan at the top's registers, as the link budgets do from
# clk_fab in functional mode, because the shift clock reaches them through the whole trunk
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 2000 $fab_inputs
set_input_delay {*}$scan_clock -min 0 $fab_inputs
set_output_delay {*}$scan_clock -max 2000 $fab_outputs
set_output_delay {*}$scan_clock -min 0 $fab_outputs

# functional paths between the scan clocks
# Chain 2i holds only core-side flops of partition i and chain 2i+1 only its fab-side flops, and scan_en
# selects the scan input of every flop, so each path between clk_scan and a core's scan clock ends at a D pin
# that is never loaded in shift. These paths are bounded to one shift period instead of timed.
for {set core 0} {$core < 8} {incr core} {
    # fab side into the core side of partition i, never captured in shift
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_scan_core$core]
    # the hold check of a path that is never captured has no meaning
    set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_scan_core$core]
    # core side of partition i into fab-side registers, never captured in shift
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_scan_core$core] -to [get_clocks clk_scan]
    # the hold check of a path that is never captured has no meaning
    set_false_path -hold -from [get_clocks clk_scan_core$core] -to [get_clocks clk_scan]
}

# resets
# every reset asserts asynchronously and releases through reset synchronizers, as in functional mode, so all are
# bounded to one shift period instead of timed
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_fab_n rst_core*_n}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_fab_n rst_core*_n}]
