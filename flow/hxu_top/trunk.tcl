# Procedures shared by the clock tree stage and the final report. A branch is a regional gate, or a column's
# always-on buffer, with every sink below it.

# sinks and leaf nets below a net, through the buffers of its tree
proc branch {net} {
    set sinks {}
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    list $sinks $leaves
}

# the partition's own fab tree, from its final report
proc partition_tree {} {
    tree_report_figures $::env(PARTITION_TREE) clk_fab all
}

# mean arrival of a branch's pins at the slow corner; a partition pin counts with the partition's own tree
proc branch_mean {group pins tree} {
    set mean [lindex [dict get [clock_arrivals [get_clocks clk_fab] $pins] ss] 2]
    if {[string match port* $group]} {
        set mean [expr {$mean + [lindex [dict get $tree ss] 2]}]
    }
    return $mean
}

proc sta_pins {iterms} {
    lmap iterm $iterms {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}
}

# the branches of every column, each with its root pin and its sinks
proc trunk_groups {} {
    set block [ord::get_db_block]
    set groups [dict create]
    for {set column 0} {$column < 8} {incr column} {
        set bank [$block findInst u_gate_bank$column/u_cell]
        set port [$block findInst u_gate_port$column/u_cell]
        set always [$block findInst trunk_always$column]
        dict set groups bank$column [dict create root [$bank findITerm CLK] \
            pins [sta_pins [lindex [branch [[$bank findITerm GCLK] getNet]] 0]]]
        dict set groups ungated$column [dict create root [$always findITerm A] \
            pins [sta_pins [lindex [branch [[$always findITerm Y] getNet]] 0]]]
        dict set groups port$column [dict create root [$port findITerm CLK] pins [list [sta::find_pin u_port$column/clk_fab]]]
    }
    return $groups
}

# Insertion delay from the clk_fab pin to every branch at each corner, each sink taken midway between its
# early and late arrival. A partition pin counts with the mean of the partition's own tree.
proc report_trunk {file} {
    set tree [partition_tree]
    set report [open $file w]
    set head "(clk_fab ^) r "
    set all [dict create]
    dict for {group info} [trunk_groups] {
        foreach scene [lmap scene [sta::scenes] {$scene name}] {
            set times {}
            foreach pin [dict get $info pins] {
                with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
                set at [string first $head $text]
                if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                    set time [expr {($early + $late) / 2}]
                    if {[string match port* $group]} {
                        set time [expr {$time + [lindex [dict get $tree $scene] 2]}]
                    }
                    lappend times $time
                }
            }
            if {![llength $times]} {
                continue
            }
            dict lappend all $scene {*}$times
            set line [format "%s clk_fab %-10s earliest_ps %6.1f latest_ps %6.1f mean_ps %6.1f sinks %d" $scene $group \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
            puts $line
            puts $report $line
        }
    }
    dict for {scene times} $all {
        set high [tcl::mathfunc::max {*}$times]
        set line [format "%s clk_fab block      insertion_ps %6.1f skew_ps %6.1f sinks %d" $scene $high \
            [expr {$high - [tcl::mathfunc::min {*}$times]}] [llength $times]]
        puts $line
        puts $report $line
    }
    close $report
}
