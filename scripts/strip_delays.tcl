source flow/read.tcl
read_stage $::env(STAGE)
estimate_parasitics -placement

# earliest and latest arrival of a pin's rising and falling edges from the given clock's rising edge, in ps
proc edge_arrivals {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first "($clock ^) " $text]
    if {$at < 0} {
        error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    set line [lindex [split [string range $text $at end] \n] 0]
    set early {}
    set late {}
    foreach pair [regexp -all -inline {\S+:\S+} $line] {
        lassign [split $pair :] low high
        if {[string is double -strict $low]} {
            lappend early $low
        }
        if {[string is double -strict $high]} {
            lappend late $high
        }
    }
    if {![llength $late]} {
        error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    # a port without a hold relation (the core resets) has no early arrival
    if {![llength $early]} {
        return [list {} [tcl::mathfunc::max {*}$late]]
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# each strip buffer with its port and its partition pin
set block [ord::get_db_block]
set report [open $build/strip_delays.rpt w]
set worst [dict create]
foreach inst [$block getInsts] {
    if {![string match strip_buffer* [$inst getName]]} {
        continue
    }
    set port ""
    set partition_pin ""
    foreach side {A Y} {
        set net [[$inst findITerm $side] getNet]
        foreach bterm [$net getBTerms] {
            set port [get_ports [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set partition_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    if {$port eq "" || $partition_pin eq ""} {
        error "[$inst getName] joins no port to a partition pin"
    }
    if {![regexp {core(\d)} [get_full_name $port] -> core]} {
        error "[get_full_name $port] belongs to no core"
    }
    set clock clk_core$core
    if {[get_full_name $port] eq $clock} {
        set kind clock
        set from $port
        set to $partition_pin
    } elseif {[string match rst_core* [get_full_name $port]]} {
        # the core resets are bounded as crossings, outside the core-port budgets
        set kind reset
        set from $port
        set to $partition_pin
    } elseif {[get_property $port direction] eq "input"} {
        set kind input
        set from $port
        set to $partition_pin
    } else {
        set kind output
        set from $partition_pin
        set to $port
    }
    foreach scene {ss ff} {
        lassign [edge_arrivals $from $clock $scene] from_early from_late
        lassign [edge_arrivals $to $clock $scene] to_early to_late
        set late [expr {$to_late - $from_late}]
        set pairs [list $kind,$scene,late $late max]
        if {$from_early eq "" || $to_early eq ""} {
            puts $report [format "%-24s %-6s %s early_ps      - late_ps %6.1f" [get_full_name $port] $kind $scene $late]
        } else {
            set early [expr {$to_early - $from_early}]
            lappend pairs $kind,$scene,early $early min
            puts $report [format "%-24s %-6s %s early_ps %6.1f late_ps %6.1f" [get_full_name $port] $kind $scene $early $late]
        }
        foreach {key value pick} $pairs {
            if {![dict exists $worst $key]} {
                dict set worst $key [list $value [get_full_name $port]]
            } elseif {$pick eq "min" ? $value < [lindex [dict get $worst $key] 0] : $value > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $value [get_full_name $port]]
            }
        }
    }
}
close $report

# earliest and latest of each kind and corner
set summary [open $build/strip_delays.txt w]
foreach kind {input output clock} {
    foreach scene {ss ff} {
        lassign [dict get $worst $kind,$scene,early] early early_port
        lassign [dict get $worst $kind,$scene,late] late late_port
        set line [format "%-6s %s earliest_ps %6.1f (%s) latest_ps %6.1f (%s)" $kind $scene $early $early_port $late $late_port]
        puts $line
        puts $summary $line
    }
}
foreach scene {ss ff} {
    lassign [dict get $worst reset,$scene,late] late late_port
    set line [format "%-6s %s latest_ps %6.1f (%s)" reset $scene $late $late_port]
    puts $line
    puts $summary $line
}
close $summary
