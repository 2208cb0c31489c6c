set ::clock_tree_built 1
source flow/read.tcl
read_stage 7_groute
set_propagated_clock [all_clocks]

# No repair follows on extracted wires: the setup misses left after global routing cross the die in one
# cycle, which no repair closes, and every round would route the whole top again.
detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_routed_wires

# extraction drops the router's patches, so the database is written first
write_db $build/8_route.odb
write_def $build/8_route.def

extract_for_timer
report_clock_slack $build/8_route_timing.rpt
source scripts/utilization.tcl
