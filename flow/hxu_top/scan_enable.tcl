# scan_en and scan_mode are held by case analysis in both modes, so no repair sees their nets. The buffers
# that placement left on each are replaced by a tree with one branch per region and per column, whose cells
# the later repairs and legalisation then work around. An inverter on such a net belongs to the logic and is
# one of its loads.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

# clusters by halving the longer side until each holds at most size points
proc halve {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    concat [halve [lrange $points 0 [expr {$half - 1}]] $size] [halve [lrange $points $half end] $size]
}

set scan_buffers 0
proc scan_buffer {master x y region} {
    global block db dbu scan_buffers scan_prefix
    set name ${scan_prefix}_[incr scan_buffers]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    return $inst
}

# A load further than the repeater step from its driver gets repeaters on the straight line between them.
proc drive {inst loads} {
    global scan_enable_step scan_enable_repeater
    lassign [iterm_xy [$inst findITerm Y]] x0 y0
    set net [[$inst findITerm Y] getNet]
    foreach load $loads {
        lassign [iterm_xy $load] x1 y1
        set segments [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $scan_enable_step))}]
        set upstream $net
        for {set index 1} {$index < $segments} {incr index} {
            set repeater [scan_buffer $scan_enable_repeater [expr {$x0 + ($x1 - $x0) * $index / $segments}] \
                [expr {$y0 + ($y1 - $y0) * $index / $segments}] NULL]
            [$repeater findITerm A] connect $upstream
            set upstream [[$repeater findITerm Y] getNet]
        }
        $load connect $upstream
    }
}

proc average {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    expr {$total / [llength $values]}
}

# one level of buffers over clusters of points, each point a list of x, y and its input
proc buffer_level {points size master region} {
    set level {}
    foreach cluster [halve $points $size] {
        set x [average [lmap point $cluster {lindex $point 0}]]
        set y [average [lmap point $cluster {lindex $point 1}]]
        set inst [scan_buffer $master $x $y $region]
        drive $inst [lmap point $cluster {lindex $point 2}]
        lappend level [list $x $y [$inst findITerm A]]
    }
    return $level
}

# the tree's cells are named after the port: scan_enable_N for scan_en, scan_mode_tree_N for scan_mode
foreach {scan_port scan_prefix} {scan_en scan_enable scan_mode scan_mode_tree} {
    set scan_root [[$block findBTerm $scan_port] getNet]
    set scan_buffers 0
    # sinks behind the buffers of placement
    set scan_sinks {}
    set old_buffers {}
    set queue [list $scan_root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [expr {[$master isBlock] ? "" : [lindex [get_lib_cells */[$master getName]] 0]}]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                lappend old_buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend scan_sinks $iterm
            }
        }
    }
    foreach iterm $scan_sinks {
        $iterm disconnect
    }
    foreach inst $old_buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    puts "$scan_port: [llength $old_buffers] buffers of placement removed, [llength $scan_sinks] sinks"

    # groups by region, and by nearest column outside the regions
    set column_x {}
    for {set column 0} {$column < 8} {incr column} {
        set box [[$block findInst u_port$column] getBBox]
        lappend column_x [expr {[$box xCenter] / double($dbu)}]
    }

    set groups [dict create]
    foreach iterm $scan_sinks {
        lassign [iterm_xy $iterm] x y
        set region [[$iterm getInst] getRegion]
        if {$region ne "NULL"} {
            set group [$region getName]
        } else {
            set distances [lmap column_centre $column_x {expr {abs($x - $column_centre)}}]
            set group column[lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        }
        dict lappend groups $group [list $x $y $iterm]
    }

    # leaves and branches of each group, then the groups up to one root beside the pin
    set roots {}
    dict for {group points} $groups {
        set region [$block findRegion $group]
        set points [buffer_level $points $scan_enable_leaf_size $scan_enable_leaf_buffer $region]
        while {[llength $points] > 1} {
            set points [buffer_level $points $scan_enable_branches $scan_enable_buffer $region]
        }
        lappend roots {*}$points
    }
    while {[llength $roots] > 1} {
        set roots [buffer_level $roots $scan_enable_branches $scan_enable_repeater NULL]
    }
    [lindex $roots 0 2] connect $scan_root
    puts "$scan_port: $scan_buffers buffers in [dict size $groups] groups"
}
global_connect
detailed_placement
