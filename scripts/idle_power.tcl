set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set start [clock seconds]

# both levels, linked with the partitions kept as instances
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hxu_top

read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITIONS) {
    read_spef -path $instance $::env(PORT_SPEF)
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Activities are given per clk_fab period, and the RTL figures are transitions per ns.
set period_ns [expr {[get_property [get_clocks clk_fab] period] / 1000.0}]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# register names keep the RTL's, with the module path joined by dots or slashes and a suffix of the mapping
proc rtl_name {cell} {
    regsub {\$_[A-Za-z0-9_]*$} [get_full_name $cell] {} name
    string map {/ .} $name
}

proc read_activity {file} {
    set activity [dict create]
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] bit rate duty
        dict set activity $bit [list $rate $duty]
    }
    close $handle
    return $activity
}

# total power of each report group in mW, as {internal switching leakage total}
proc power_groups {} {
    with_output_to_variable text {report_power -digits 6}
    set groups [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group [lmap watts [list $internal $switching $leakage $total] {expr {$watts * 1e3}}]
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $groups $group]} {
            error "report_power gives no $group line"
        }
    }
    return $groups
}

set registers [all_registers -cells]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set table [open $build/power_$corner.tsv w]
puts $table "window\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set figures [dict create]

foreach window {sustained idle} {
    set activity [read_activity $build/${window}_activity.tsv]

    # registers on their output pin, and the SRAMs on each read data pin
    set mapped 0
    set missed {}
    set srams 0
    foreach cell $registers {
        set name [rtl_name $cell]
        if {[get_property $cell ref_name] eq "fakeram_256x128"} {
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set bit $name.[get_property $pin name]
                if {![dict exists $activity $bit]} {
                    error "no RTL activity for the SRAM pin [get_full_name $pin] ($bit)"
                }
                lassign [dict get $activity $bit] rate duty
                set_power_activity -pins $pin -activity [expr {$rate * $period_ns}] -duty $duty -clock clk_fab
            }
            incr srams
            continue
        }
        if {![dict exists $activity $name]} {
            lappend missed [get_full_name $cell]
            continue
        }
        lassign [dict get $activity $name] rate duty
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set level [expr {[get_property $pin name] eq "QN" ? 1.0 - $duty : $duty}]
            set_power_activity -pins $pin -activity [expr {$rate * $period_ns}] -duty $level -clock clk_fab
        }
        incr mapped
    }

    # Each gate's output takes the RTL gate's own output, so that a closed gate's tree is quiet. Left to
    # propagation it would follow the enable's probability instead.
    set gated 0
    foreach cell $gates {
        regsub {/u_cell[^/]*$} [get_full_name $cell] {} module
        set name "[string map {/ .} $module].gated_clock"
        if {![dict exists $activity $name]} {
            error "no RTL activity for the clock gate [get_full_name $cell] ($name)"
        }
        lassign [dict get $activity $name] rate duty
        set_power_activity -pins [get_pins [get_full_name $cell]/GCLK] -activity [expr {$rate * $period_ns}] \
            -duty $duty -clock clk_fab
        incr gated
    }

    # inputs other than the clocks, which follow their definitions
    set inputs 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports || ![dict exists $activity $name]} {
            continue
        }
        lassign [dict get $activity $name] rate duty
        set_power_activity -input_ports $port -activity [expr {$rate * $period_ns}] -duty $duty -clock clk_fab
        incr inputs
    }

    puts "$window: $mapped of [expr {[llength $registers] - $srams}] registers annotated, [llength $missed] without an RTL name, $srams SRAMs, $gated clock gates, $inputs inputs"
    foreach name [lrange $missed 0 9] {
        puts "  no RTL activity: $name"
    }
    report_activity_annotation

    # a closed gate must leave its sinks quiet
    foreach cell $gates {
        set clock_pin [get_pins [get_full_name $cell]/GCLK]
        set sink [lindex [get_fanout -from $clock_pin -endpoints_only] end]
        if {$sink eq ""} {
            set sink [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] 0]
        }
        puts [format "  %-36s GCLK %-28s %s %s" [get_full_name $cell] [get_property $clock_pin activity] \
            [get_full_name $sink] [get_property $sink activity]]
    }

    set groups [power_groups]
    dict for {group values} $groups {
        puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $window $group {*}$values]
    }
    set cells [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3]}]
    dict set figures $window [list $cells $mapped]
    puts [format "%s: standard cells %.3f mW, SRAMs %.3f mW" $window $cells [lindex [dict get $groups Macro] 3]]
}
close $table

# figures for the trunk table
set sustained [lindex [dict get $figures sustained] 0]
set idle [lindex [dict get $figures idle] 0]
set table [open $build/power_${corner}_trunk.tsv w]
puts $table "corner\tquantity\tobject\tvalue\tsinks"
puts $table [format "power\tsustained_power\tstandard_cells\t%.3f\t%d" $sustained [lindex [dict get $figures sustained] 1]]
puts $table [format "power\tidle_power\tstandard_cells\t%.3f\t%d" $idle [lindex [dict get $figures idle] 1]]
puts $table [format "power\tidle_ratio\tstandard_cells\t%.4f\t%d" [expr {$idle / $sustained}] [lindex [dict get $figures idle] 1]]
close $table
puts "idle power $corner: [expr {[clock seconds] - $start}] s"
