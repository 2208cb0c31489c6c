set ::clock_tree_built 1
source flow/read.tcl
read_stage 6_cts
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build/7_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_slack $build/7_groute_before.rpt

# repair on the global routes
# Hold was repaired at the clock tree stage on estimated wires and clocks, and the routed partition read the
# core input paths with 50 ps and more of hold to spare at the fast corner behind a setup miss.
global_route -start_incremental
remove_hold_on_setup_misses $hold_margin
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
# The nets of ports under case analysis were buffered at placement, and no timing repair sees them after it.
# On the routed partition of commit e9c53f2 one INVx4 of scan_en's tree drove 33 loads at 334 ps of slew at SS
# (limit 320 ps), which the estimate on global routes read at 184 ps (144 ps in another build); an INVx8 there
# read 228 ps.
size_held_drivers $held_ports $held_slew_aim $held_buffer $held_inverter
buffer_bare_ports $port_buffer
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_slack $build/7_groute_timing.rpt
source scripts/utilization.tcl

write_db $build/7_groute.odb
