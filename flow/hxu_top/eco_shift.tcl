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
constraints_on_wires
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

# Shift mode gives every functional path ten times its period, so a repair free to size cells or to split a
# driver's net slows functional paths at will: the timer's hold repair resized 106 cells here even with every
# cell held, and after the two rounds functional setup at SS read -28.9 ps against -14.5 ps before them (run
# signoff_0950a58). So every short scan input, of the top's registers and of the partitions, takes delay cells
# that drive it alone.
set scan_inputs [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] {get_full_name $pin}] */SI]
foreach pin [get_pins -quiet u_port*/scan_in*] {
    lappend scan_inputs [get_full_name $pin]
}
unset_dont_use [get_lib_cells $hold_cells]
set delay_cells [delay_short_pins [get_pins $scan_inputs] $shift_hold_margin $hold_delay_cell $shift_hold_rounds]
set_dont_use $dont_use_cells
puts "eco shift $eco_out: $delay_cells delay cells at scan inputs"
refill_regions
detailed_placement
check_placement

set stale [destroy_stale_wires $shapes_before]
puts "eco shift $eco_out: $stale nets routed anew"
# under the exceptions above, the report's figures are those of the chain links alone
route_eco_stage $eco_out ${eco_out}_chain_links
source scripts/utilization.tcl
