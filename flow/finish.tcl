set ::clock_tree_built 1
source flow/read.tcl
read_stage 8_route
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement

# extraction drops the router's patches, so the layout is written first
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

drt::check_drc -output_file $build/final_drc.rpt
check_routed_wires
extract_for_timer
report_clock_slack $build/final_timing.rpt
file delete $build/final_tree.rpt
if {[info exists port_clock]} {
    set port_pins [lmap name [port_registers $core_port_inputs $core_port_outputs] {get_pins $name/CLK}]
    set clock_pins [all_registers -clock [get_clocks $port_clock] -edge_triggered -clock_pins]
    set internal_pins [lmap pin $clock_pins {expr {$pin in $port_pins ? [continue] : $pin}}]
    report_clock_groups $build/final_tree.rpt [get_clocks $port_clock] [dict create ports $port_pins internal $internal_pins]
}
foreach clock [all_clocks] {
    report_clock_groups $build/final_tree.rpt $clock [dict create all [all_registers -clock $clock -edge_triggered -clock_pins]]
}
source scripts/utilization.tcl
