set ::clock_tree_built 1
source flow/read.tcl
read_stage 9_shift
set_propagated_clock [all_clocks]
source flow/hxu_top/trunk.tcl

# A net that shares its name with a cell takes a suffix, because a netlist reader keeps wires and cells in
# one name space (the clk_fab root buffer drove a net of its own name).
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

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
report_trunk $build/final_trunk.rpt
source scripts/utilization.tcl
