source flow/read.tcl
read_stage 5_place

# ports that meet logic get a buffer of their own, which repairs keep
set_opt_config -keep_port_buffers 1
buffer_bare_ports $port_buffer

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

source flow/$design/clock_tree.tcl

# reset gating at the core outputs
# The core reset's net feeds the output gates and much of the core side, and its buffer tree lay on the output
# paths. Every load of a net on those paths that is not on one of them is moved behind a buffer, which stays.
# The sixteen worst paths to each output are taken, so that every register gating it counts: with four, the
# root gate's enable flop was left out once the reset synchronizer got faster, and its buffer came to lie on
# the in_ready path (-8.4 ps).
set on_reset_paths {}
set reset_nets {}
foreach port [get_ports $reset_gated_outputs] {
    foreach path [find_timing_paths -path_delay max -to $port -group_path_count 16 -endpoint_path_count 16 -unique_paths_to_endpoint] {
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [get_property $path startpoint]]]
        foreach pin [lrange $pins [expr {$start + 1}] end] {
            if {[get_property $pin is_port]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                dict set on_reset_paths [get_full_name $pin] 1
            } else {
                dict set reset_nets [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
    }
}
set split_count 0
foreach net [dict keys $reset_nets] {
    set others {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {![dict exists $on_reset_paths [get_full_name $pin]]} {
            lappend others $pin
        }
    }
    if {[llength $others]} {
        insert_buffer -buffer_cell $reset_split_buffer -load_pins $others -buffer_name reset_split -net_name reset_split
        incr split_count
    }
}
set_dont_touch [get_cells -quiet reset_split*]
puts "reset gating: $split_count nets split"
estimate_parasitics -placement

# timing repair at both corners
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $setup_margin

# the data inputs named in the settings get their hold delay at the port, ahead of the logic they enter, so
# that it does not lengthen the paths from registers into the same logic
set data_inputs [get_ports $hold_delay_inputs]
set round 0
while {[incr round] <= $hold_rounds} {
    set short {}
    foreach port $data_inputs {
        foreach scene {ss ff} {
            set paths [find_timing_paths -path_delay min -from $port -scenes $scene]
            if {[llength $paths] && [$paths slack] * 1e12 < $hold_margin} {
                lappend short $port
                break
            }
        }
    }
    if {![llength $short]} {
        break
    }
    foreach port $short {
        insert_buffer -buffer_cell $hold_delay_cell -net [get_nets -of_objects $port] -buffer_name input_delay -net_name input_delay
    }
    estimate_parasitics -placement
    puts "input hold round $round: [llength $short] inputs short"
}

# hold buffers on an input stem shared by short and long paths lengthen the long ones too, so setup is
# repaired once more behind them, keeping every hold buffer, and hold after that
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# shift-mode hold at the core outputs
# The shift constraints give the core outputs a hold budget of their own, and no later stage reads them. The
# shift mode is loaded beside the functional one, with its hold left to those outputs. The first mode named takes
# the place of the default one and drops its constraints, so the functional ones are read again.
if {[info exists ::env(SHIFT_SDC_FILES)]} {
    set_mode func
    read_constraints
    set_propagated_clock [all_clocks]
    set_mode shift
    define_scene shift_ss -mode shift -liberty $::env(LIB_FILES)
    define_scene shift_ff -mode shift -liberty $::env(LIB_FAST_FILES)
    foreach sdc $::env(SHIFT_SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    set held_outputs [get_ports $core_port_outputs]
    set other_outputs [lmap port [all_outputs] {expr {$port in $held_outputs ? [continue] : $port}}]
    set_false_path -hold -from [all_inputs]
    set_false_path -hold -to [all_registers -data_pins]
    set_false_path -hold -to $other_outputs

    # A repair free to size cells slowed the clk_scan input and the core tree, which moved the mean arrival with
    # the outputs. Every cell is held, so that the repair only adds delay cells, and those stay for the later
    # stages, which time the functional mode alone.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set cells_before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $shift_hold_margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    puts "shift hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] delay cells at the core outputs"
    report_checks -path_delay min -to $held_outputs -scenes {shift_ss shift_ff} -format end -group_path_count 5
    set_mode func
}
set_dont_use $dont_use_cells
buffer_bare_ports $port_buffer
detailed_placement
check_placement

estimate_parasitics -placement
file delete $build/6_cts_tree.rpt
dict for {clock groups} $clock_groups {
    report_clock_groups $build/6_cts_tree.rpt [get_clocks $clock] $groups
}
foreach clock [all_clocks] {
    report_clock_groups $build/6_cts_tree.rpt $clock [dict create all [all_registers -clock $clock -edge_triggered -clock_pins]]
}
report_clock_slack $build/6_cts_timing.rpt
source scripts/utilization.tcl

write_db $build/6_cts.odb
