set ::clock_tree_built 1
source flow/read.tcl
source flow/hxu_top/wires.tcl
read_stage 9_shift
set_propagated_clock [all_clocks]
source flow/hxu_top/trunk.tcl

# A net that shares its name with a cell, or with a port that it does not reach, is renamed, because a
# netlist keeps wires, ports and cells in one name space. The port strip leaves the partition side of each
# core output under the port's name, which a netlist would join to the port across its buffer, and the
# clk_fab root buffer drove a net of its own name.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {[$block findInst $name] ne "NULL" || ($bterm ne "NULL" && [$bterm getNet] ne $net)} {
        $net rename "[string map {\[ _ \] _} $name]_inner"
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
constraints_on_wires
report_clock_slack $build/final_timing.rpt
report_trunk $build/final_trunk.rpt
source scripts/utilization.tcl
