set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$design/settings.tcl

# the slow corner alone, or with LIB_FAST_FILES the slow and the fast corner
proc read_libraries {} {
    if {![info exists ::env(LIB_FAST_FILES)]} {
        foreach lib $::env(LIB_FILES) {
            read_liberty $lib
        }
        return
    }
    define_corners ss ff
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(LIB_FAST_FILES) {
        read_liberty -corner ff $lib
    }
}

proc read_constraints {} {
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# The wire settings give each cut layer's resistance in kohm, which the database takes as ohm, so the cut
# layers get the kit's values again before any extraction.
proc kit_cut_resistance {} {
    set file [open $::platform/setRC.tcl]
    set settings [read $file]
    close $file
    set tech [ord::get_db_tech]
    foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings] {
        [$tech findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    }
}

# the place-and-route tool's own steps
source tools/router_steps.tcl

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
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach scene $scenes {
        foreach {side label} {max setup min hold} {
            foreach group [concat $groups {{path delay} asynchronous}] {
                if {[catch {find_timing_paths -path_delay $side -path_group [list $group] -scenes [list $scene] -group_path_count 100000 -endpoint_path_count 1} ends]} {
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
                if {[llength $scenes] > 1} {
                    set line "$scene $line"
                }
                puts $line
                puts $report $line
            }
        }
    }
    close $report
}

# registers that take an input port or drive an output port of the given patterns
proc port_registers {inputs outputs} {
    set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only] [get_fanin -to [get_ports $outputs] -startpoints_only]]
    set registers {}
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_property $pin instance]] 1
        }
    }
    return [dict keys $registers]
}

# clock arrival at register clock pins per corner in ps, as {earliest latest mean skew count}, where the mean
# and the skew take each pin midway between its early and late arrival
proc clock_arrivals {clock pins} {
    set head "([get_full_name $clock] ^) r "
    set figures {}
    foreach scene [sta::scenes] {
        set early_times {}
        set late_times {}
        set mid_times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                lappend early_times $early
                lappend late_times $late
                lappend mid_times [expr {($early + $late) / 2}]
            }
        }
        if {[llength $mid_times]} {
            dict set figures [$scene name] [list [tcl::mathfunc::min {*}$early_times] [tcl::mathfunc::max {*}$late_times] \
                [expr {[tcl::mathop::+ {*}$mid_times] / [llength $mid_times]}] \
                [expr {[tcl::mathfunc::max {*}$mid_times] - [tcl::mathfunc::min {*}$mid_times]}] [llength $mid_times]]
        }
    }
    return $figures
}

# one line per clock group and corner
proc report_clock_groups {file clock groups} {
    set report [open $file a]
    dict for {label pins} $groups {
        dict for {scene figures} [clock_arrivals $clock $pins] {
            set line [format "%s %-12s %-9s earliest_ps %6.1f latest_ps %6.1f mean_ps %6.1f skew_ps %5.1f registers %d" \
                $scene [get_full_name $clock] $label {*}$figures]
            puts $line
            puts $report $line
        }
    }
    close $report
}

# every port that switches meets a buffer or an inverter alone, an input through all its loads and an output
# through its driver. Clock inputs keep their own trees.
proc buffer_bare_ports {buffer} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
                if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                    set bare 1
                }
            }
        }
        if {!$bare} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
        } else {
            insert_buffer -buffer_cell $buffer -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer -net_name port_buffer
        }
        incr count
    }
    puts "port buffers: $count ports"
}

# hold buffers on slow-corner setup misses
# Each hold buffer on a setup miss is removed while the hold slack through it, less its own delay at the fast
# corner, keeps the margin. Timing is updated after every removal, so buffers in series are judged in turn.
# A guard (ps) counts paths with less setup slack than it as misses, and the pattern names the cells that hold
# repair and the port delays made.
proc remove_hold_on_setup_misses {margin {guard 0} {pattern {(^|/)hold[0-9]+$}}} {
    set removed 0
    for {set round 1} {$round <= 4} {incr round} {
        set candidates [dict create]
        foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 -slack_max $guard] {
            set slack [$end slack]
            foreach pin [[$end path] pins] {
                set inst [get_cells -quiet -of_objects $pin]
                if {![llength $inst] || ![regexp $pattern [get_full_name $inst]]} {
                    continue
                }
                set name [get_full_name $inst]
                if {![dict exists $candidates $name] || [dict get $candidates $name] > $slack} {
                    dict set candidates $name $slack
                }
            }
        }
        set count 0
        foreach {name slack} [lsort -real -stride 2 -index 1 $candidates] {
            set input [get_pins -quiet $name/A]
            set output [get_pins -quiet $name/Y]
            if {![llength $input] || ![llength $output]} {
                continue
            }
            set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
            if {[get_property $output slack_min] - $delay < $margin} {
                continue
            }
            remove_buffers $name
            incr count
        }
        puts "hold removal round $round: [dict size $candidates] hold buffers on setup misses, $count removed"
        incr removed $count
        if {!$count} {
            break
        }
    }
    return $removed
}

# A clock mux of static select, as synthesis maps it: one OA222 whose inputs are the select, its inverse
# and the two clocks, each clock on two of them. The clock then passes a stack of three, which took 45 to
# 50 ps at SS; an AO22 of the same function, (not select and clock A) or (select and clock B), took 35 ps.
# The select is the net whose inverse, by an inverter, is another input. Returns the new instance's name.
proc clock_mux_to_and_or {mux_name clock_a_net cell} {
    set block [ord::get_db_block]
    set mux [$block findInst $mux_name]
    set nets {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    set select ""
    set select_inverse ""
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            set inverted_input [[[$driver getInst] findITerm A] getNet]
            if {$inverted_input in $nets} {
                set select_inverse $net
                set select $inverted_input
            }
        }
    }
    set clocks [lsort -unique [lmap net $nets {expr {$net ne $select && $net ne $select_inverse ? [$net getName] : [continue]}}]]
    if {$select eq "" || [llength $clocks] != 2 || [$clock_a_net getName] ni $clocks} {
        error "clock mux $mux_name: no select with its inverse and two clocks among its inputs"
    }
    set clock_b [$block findNet [lindex [lsearch -all -inline -not -exact $clocks [$clock_a_net getName]] 0]]
    set output [[$mux findITerm Y] getNet]
    set location [$mux getLocation]
    set status [$mux getPlacementStatus]
    set region [$mux getRegion]
    set name [$mux getName]
    odb::dbInst_destroy $mux
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    foreach {pin net} [list A1 $select_inverse A2 $clock_a_net B1 $select B2 $clock_b Y $output] {
        [$new findITerm $pin] connect $net
    }
    $new setLocation {*}$location
    $new setPlacementStatus [expr {$status eq "NONE" ? "PLACED" : $status}]
    if {$region ne "NULL"} {
        $region addInst $new
    }
    return $name
}

# Buffers and inverters in the trees of the given ports under case analysis, whose loads' worst slew on the
# current estimate lies above the aim (ps), take the given strong buffer or inverter where they are smaller.
# The deepest drivers go first, so that each driver is judged with the inputs of its loads as they end.
# Returns the count.
proc size_held_drivers {ports slew_aim buffer inverter} {
    set block [ord::get_db_block]
    set drivers {}
    foreach port $ports {
        set queue [list [list [[$block findBTerm $port] getNet] 0]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net depth
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
                if {![get_property $cell is_inverter] && ![get_property $cell is_buffer]} {
                    continue
                }
                lappend drivers [list [$inst getName] [get_property $cell is_inverter] [expr {$depth + 1}]]
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
    }
    set sized 0
    foreach driver [lsort -integer -decreasing -index 2 $drivers] {
        lassign $driver name inverts depth
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set strong [expr {$inverts ? $inverter : $buffer}]
        set area [get_property [lindex [get_lib_cells */[get_property [get_cells $name] ref_name]] 0] area]
        if {$worst > $slew_aim && $area < [get_property [lindex [get_lib_cells */$strong] 0] area]} {
            replace_cell [get_cells $name] $strong
            incr sized
        }
    }
    puts "held nets: [llength $drivers] drivers, $sized sized up"
    return $sized
}

# One clock group of a clock tree report, as report_clock_groups writes it: {earliest latest mean} in ps for
# each corner.
proc tree_report_figures {file clock group} {
    set figures [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp "^(\\S+)\\s+$clock\\s+$group\\s+earliest_ps\\s+(\\S+)\\s+latest_ps\\s+(\\S+)\\s+mean_ps\\s+(\\S+)" $line -> scene early late mean]} {
            dict set figures $scene [list $early $late $mean]
        }
    }
    close $channel
    if {![dict exists $figures ss]} {
        error "$file gives no slow-corner line for $clock $group"
    }
    return $figures
}
