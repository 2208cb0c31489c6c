# New buffers join no region, and the legalizer would carry those that a repair puts inside an exclusive
# region out of it, tens of microns from their nets. Each one that stands in a region's box joins it.
proc refill_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach item $boxes {
            lassign $item region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    puts "region refill: $count cells"
}

# Hold repair puts each delay cell at the driver of the net that it splits, so where the loads lie far away
# the weak delay cell drives the long wire and breaks the slew and load limits (u_bank0, 52 um behind a hold
# cell at 660 ps of slew). A hold cell whose loads' centre lies more than max_wire um away moves to that centre,
# and the driver ahead of it, sized for the wire, takes the long wire again. Cells in series move in turn. The
# cell leaves its region and joins the one around its new place at the next refill. Returns the count.
proc hold_cells_to_loads {masters max_wire} {
    set block [ord::get_db_block]
    set limit [expr {$max_wire * [$block getDbUnitsPerMicron]}]
    set moved 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ni $masters || [$inst isFixed]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                    lassign [$iterm getAvgXY] ok x y
                    if {$ok} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {![llength $xs]} {
                continue
            }
            set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            lassign [$inst getLocation] x y
            if {abs($cx - $x) + abs($cy - $y) <= $limit} {
                continue
            }
            if {[$inst getRegion] ne "NULL"} {
                [$inst getRegion] removeInst $inst
            }
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            incr count
        }
        incr moved $count
        if {!$count} {
            break
        }
    }
    puts "hold cells moved to their loads: $moved"
    return $moved
}

# worst hold slack over all corners, in ps
proc worst_hold_slack {} {
    set worst 1e6
    foreach scene [sta::scenes] {
        set paths [find_timing_paths -path_delay min -scenes [list [$scene name]] -group_path_count 1]
        if {[llength $paths]} {
            set worst [expr {min($worst, [[lindex $paths 0] slack] * 1e12)}]
        }
    }
    return $worst
}

# Hold repair, the hold cells moved beside their loads, and hold repair once more only where the moves took
# away more than the margin; the repair pads narrow endpoints at every call, so it is not called without
# need. The given command refreshes the parasitics after a move, where the stage estimates them; a stage on
# extracted wires passes none. The repair keeps the given setup margin where a path has it.
proc repair_hold_beside_loads {margin {estimate {}} {setup_margin 0}} {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    for {set round 1} {$round <= 2} {incr round} {
        if {![hold_cells_to_loads $::hold_cells $::hold_cell_max_wire]} {
            break
        }
        if {[llength $estimate]} {
            {*}$estimate
        }
        set worst [worst_hold_slack]
        puts [format "hold after the moves: %.1f ps" $worst]
        if {$round == 2 || $worst >= $margin} {
            break
        }
        repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    }
}

# Nets over a slew or load limit, as the timer reports them. Where the limit breaks at loads far from the
# driver (a scan enable branch of 120 um behind a BUFx3), one buffer midway to the far loads takes them over.
# Where it breaks at the driver alone, one buffer beside the driver takes all its loads. Returns the count.
proc repair_limit_violators {buffer max_wire} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "limit repair: no pin or port $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            # the timer escapes brackets in instance names, the database does not
            dict lappend nets [get_full_name $net] [string map {\\ {}} $name]
        }
    }
    set block [ord::get_db_block]
    set limit [expr {$max_wire * [$block getDbUnitsPerMicron]}]
    set count 0
    dict for {name pins} $nets {
        set dbnet [$block findNet [string map {\\ {}} $name]]
        if {$dbnet eq "NULL"} {
            error "limit repair: no net $name in the database"
        }
        set driver {}
        foreach iterm [$dbnet getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [$dbnet getSigType] eq "CLOCK"} {
            puts "limit repair: $name left, no signal driver"
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        # the loads named as violators that lie far from the driver
        set far {}
        set xs {}
        set ys {}
        foreach iterm [$dbnet getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lassign [$iterm getAvgXY] ok x y
            if {$pin_name in $pins && abs($x - $dx) + abs($y - $dy) > $limit} {
                lappend far $pin_name
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $far]} {
            set x [expr {($dx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
            set y [expr {($dy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
            insert_buffer -buffer_cell $buffer -load_pins [get_pins $far] -buffer_name limit_buffer -net_name limit_buffer
            set first [lindex $far 0]
            set cut [string last / $first]
            set load [[$block findInst [string range $first 0 [expr {$cut - 1}]]] findITerm [string range $first [expr {$cut + 1}] end]]
            set inst [[[$load getNet] getFirstOutput] getInst]
            puts "limit repair: $name, [llength $far] far loads behind [$inst getName] midway"
        } else {
            set x $dx
            set y $dy
            insert_buffer -buffer_cell $buffer -net [get_nets $name] -buffer_name limit_buffer -net_name limit_buffer
            foreach iterm [[$driver getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set inst [$iterm getInst]
                }
            }
            puts "limit repair: $name, all loads behind [$inst getName] at the driver"
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        incr count
    }
    puts "limit repair: $count nets"
    return $count
}

# Hold delay at the given input pins alone: in each round, every pin whose hold slack at any corner lies under
# the margin (ps) gets one delay cell of its own, which drives that pin and nothing else, so no other load of
# the driver is delayed and no cell is resized. The cells then move beside their loads. Returns the count.
proc delay_short_pins {pins margin cell rounds} {
    set wanted [dict create]
    foreach pin $pins {
        dict set wanted [get_full_name $pin] 1
    }
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set short [dict create]
        foreach scene [sta::scenes] {
            foreach path [find_timing_paths -path_delay min -scenes [list [$scene name]] -slack_max $margin \
                -group_path_count 1000000 -endpoint_path_count 1] {
                set name [get_full_name [get_property $path endpoint]]
                if {[dict exists $wanted $name]} {
                    dict set short $name 1
                }
            }
        }
        if {![dict size $short]} {
            break
        }
        foreach name [dict keys $short] {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name delay_pin -net_name delay_pin
        }
        incr count [dict size $short]
        hold_cells_to_loads [list $cell] $::hold_cell_max_wire
        puts [format "pin delay round %d: %d pins short, worst hold now %.1f ps" $round [dict size $short] [worst_hold_slack]]
    }
    return $count
}
