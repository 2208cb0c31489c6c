# Shift-mode hold on the routed top
# The functional constraints false-path every scan input, so the flow repairs no chain link for hold. This
# stage reads the layout of the ECO stage with the shift mode's constraints alone (SDC_FILES), on the extracted
# wires of that layout at the slow and the fast corner, and repairs hold there. In shift mode scan_en selects
# every scan input and the paths between the fab and the core scan clocks are never captured; the repair
# keeps to the chain links (below). Functional timing is read again by the finish.
# The repair times its new wires by estimate, which read up to 14 ps of hold at FF more than the routed
# wires gave, so the stage runs twice, the second time on the extraction of the first (ECO_IN to ECO_OUT).
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1
source flow/read.tcl
source flow/hxu_top/refill.tcl
source flow/hxu_top/wires.tcl
read_stage $eco_in
set_propagated_clock [all_clocks]
read_spef -corner ss $build/${eco_in}_ss.spef
read_spef -corner ff $build/${eco_in}_ff.spef
report_clock_slack $build/${eco_out}_before.rpt

# The repair keeps to the chain links. Hold into every other endpoint is set false for this session only, not
# in the constraints: in shift mode the ports are held to budgets at the mean clock arrival and the D pins,
# macros and outputs end functional paths, and a delay cell on one of them (west_in_valid took them) costs
# functional setup up to 80 ps at SS. The functional ECO owns those paths, and sign-off judges both modes.
set other_ends {}
foreach pin [all_registers -data_pins] {
    if {![string match */SI [get_full_name $pin]]} {
        lappend other_ends $pin
    }
}
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
set_false_path -hold -to $other_ends
puts "eco shift $eco_out: [llength $other_ends] data pins other than scan inputs left out of the repair"

global_route -start_incremental
set shapes_before [net_shapes]

# Shift mode gives every functional path ten times its period, so a hold repair free to size cells slows
# functional paths at will (81 cells resized took functional setup at SS from -13.5 to -81.1 ps). Every cell
# is held for the repair, which then only adds delay cells, and released after it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
unset_dont_use [get_lib_cells $hold_cells]
repair_hold_beside_loads $shift_hold_margin
set_dont_use $dont_use_cells
foreach inst $held {
    $inst setDoNotTouch 0
}
refill_regions
detailed_placement
check_placement

set stale [destroy_stale_wires $shapes_before]
puts "eco shift $eco_out: $stale nets routed anew"
# under the exceptions above, the report's figures are those of the chain links alone
route_eco_stage $eco_out ${eco_out}_chain_links
source scripts/utilization.tcl
