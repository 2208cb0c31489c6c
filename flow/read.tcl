set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$design/settings.tcl

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc read_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# worst and total negative slack of each clock, and of the bounded crossings and resets, in ps
proc report_clock_slack {file} {
    set report [open $file w]
    set groups [lmap clock [all_clocks] {get_full_name $clock}]
    foreach {side label} {max setup min hold} {
        foreach group [concat $groups {{path delay} asynchronous}] {
            if {[catch {find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1} ends]} {
                set ends {}
            }
            set worst {}
            set total 0.0
            foreach end $ends {
                set slack [expr {[$end slack] * 1e12}]
                lappend worst $slack
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            if {![llength $ends]} {
                continue
            }
            set line [format "%-6s %-12s wns_ps %8.1f tns_ps %10.1f endpoints %d" $label [string map {{ } _} $group] \
                [tcl::mathfunc::min {*}$worst] $total [llength $ends]]
            puts $line
            puts $report $line
        }
    }
    close $report
}
