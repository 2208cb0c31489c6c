foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(TIMING_DEF)
sta::set_path_divider |
read_spef $::env(TIMING_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# worst and total negative slack of each path group, then the ten worst endpoints, in ps
set report [open $::env(TIMING_REPORT) w]
set groups [concat [lmap clock [all_clocks] {get_full_name $clock}] {{path delay} asynchronous}]
foreach {side label} {max setup min hold} {
    foreach group $groups {
        set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set slacks [lmap end $ends {expr {[$end slack] * 1e12}}]
        set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]]
        puts $report [format "%-6s %-12s wns_ps %8.1f tns_ps %10.1f endpoints %d" $label [string map {{ } _} $group] \
            [tcl::mathfunc::min {*}$slacks] $total [llength $ends]]
    }
}
foreach {side label} {max setup min hold} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        lappend worst [list [get_full_name [[$end path] pin]] [expr {[$end slack] * 1e12}]]
    }
    foreach end [lrange [lsort -real -index 1 $worst] 0 9] {
        puts $report [format "worst_%s %-60s %8.1f" $label {*}$end]
    }
}
close $report
