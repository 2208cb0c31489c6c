source flow/read.tcl
source flow/hxu_top/ports.tcl
source flow/hxu_top/refill.tcl
read_stage 5_place

source flow/$design/scan_enable.tcl

# ports that meet logic get a buffer of their own, which repairs keep
set_opt_config -keep_port_buffers 1
buffer_bare_ports $port_buffer

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

source flow/$design/clock_tree.tcl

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
repair_hold_beside_loads $hold_margin {estimate_parasitics -placement}
set_dont_use $dont_use_cells
buffer_bare_ports $port_buffer
refill_regions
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
