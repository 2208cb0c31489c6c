set ::clock_tree_built 1
source flow/read.tcl
read_stage 7_groute
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# repair on extracted wires, each round routed again
unset_dont_use [get_lib_cells $hold_cells]
repair_on_extracted_wires $routed_setup_margin $hold_margin
set_dont_use $dont_use_cells
check_routed_wires

# extraction drops the router's patches, so the database is written first
write_db $build/8_route.odb

extract_for_timer
report_clock_slack $build/8_route_timing.rpt
source scripts/utilization.tcl
