source flow/read.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set partitions $::env(PARTITIONS)
set start [clock seconds]

# both levels, linked with the partitions kept as instances
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hxu_top

read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PORT_SPEF)
}

# The port budgets of the constraints count from the mean register arrival, which the sign-off procedures
# measure only once the tree is marked as built.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# port budgets of the top's own registers
# The constraints count the link and fab-side budgets from the mean clock arrival at the top's registers, as
# sign-off sees them with the partitions as macros. Read flat, that mean would take in every partition register
# too, so the budgets are set again here against the top register nearest the top's own mean.
proc top_reference_pin {clock} {
    set head "($clock ^) r "
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {^u_port[0-9]+/} $name] || [get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $name]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend times [list [expr {($early + $late) / 2}] $name]
        }
    }
    if {![llength $times]} {
        error "no top register is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
    set best [lindex [lsort -real -index 0 [lmap entry $times {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
    puts "$clock: mean arrival [format %.1f $mean] ps over [llength $times] top registers, reference [lindex $best 1]"
    get_pins [lindex $best 1]
}

if {$mode eq "func"} {
    set top_clock clk_fab
    set fab_inputs [get_ports {west_* east_*} -filter "direction == input"]
    set fab_outputs [get_ports {west_* east_*} -filter "direction == output"]
    set fab_budget 500
} else {
    set top_clock clk_scan
    set fab_chains {1 3 5 7 9 11 13 15 16 17}
    set fab_inputs [get_ports [concat {west_* east_* rst_fab_n} [lmap chain $fab_chains {format "scan_in\[%d\]" $chain}]] \
        -filter "direction == input"]
    set fab_outputs [get_ports [concat {west_* east_*} [lmap chain $fab_chains {format "scan_out\[%d\]" $chain}]] \
        -filter "direction == output"]
    set fab_budget 2000
}
set reference [top_reference_pin $top_clock]
unset_input_delay $fab_inputs
unset_output_delay $fab_outputs
set_input_delay -clock $top_clock -reference_pin $reference -max $fab_budget $fab_inputs
set_input_delay -clock $top_clock -reference_pin $reference -min 0 $fab_inputs
set_output_delay -clock $top_clock -reference_pin $reference -max $fab_budget $fab_outputs
set_output_delay -clock $top_clock -reference_pin $reference -min 0 $fab_outputs

# shift clocks of the partitions' core sides
# The top's shift constraints put each core's scan clock on its clk_core pin, where the partition's timing view
# clocks that side. In the flat netlist the core side shifts on clk_scan through the partition's own clock mux,
# so that clock is named again at the mux output, with the same exceptions and its port budgets counted from
# its mean arrival.
if {$mode eq "shift"} {
    foreach instance $partitions {
        set core [string range $instance [string length u_port] end]
        set pin [get_pins $instance/u_core_root_gate/u_cell/CLK]
        for {set stage 0} {$stage < 20} {incr stage} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[string match */u_core_clock_mux/* [get_full_name $driver]]} {
                break
            }
            set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
        if {![string match */u_core_clock_mux/* [get_full_name $driver]]} {
            error "no core clock mux found ahead of $instance/u_core_root_gate"
        }

        set clock clk_scan_core${core}_mux
        create_generated_clock -name $clock -source [get_ports clk_scan] -combinational $driver
        set_propagated_clock [get_clocks $clock]
        set_clock_uncertainty -setup 30 [get_clocks $clock]
        set_clock_uncertainty -hold 10 [get_clocks $clock]

        # fab side and core side of one partition, never captured in shift because scan_en selects every scan input
        set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks $clock]
        set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks $clock]
        set_max_delay 10000 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks clk_scan]
        set_false_path -hold -from [get_clocks $clock] -to [get_clocks clk_scan]

        set chain [expr {2 * $core}]
        set inputs [get_ports [list core${core}_in_data[*] core${core}_in_tag[*] core${core}_in_valid \
            core${core}_out_ready rst_core${core}_n "scan_in\[$chain\]"]]
        set outputs [get_ports [list core${core}_in_ready core${core}_out_data[*] core${core}_out_tag[*] \
            core${core}_out_valid core${core}_credit[*] core${core}_in_error "scan_out\[$chain\]"]]
        unset_input_delay $inputs
        unset_output_delay $outputs
        set scan_core_clock [at_mean_arrival $clock]
        set_input_delay {*}$scan_core_clock -max 2000 $inputs
        set_input_delay {*}$scan_core_clock -min 0 $inputs
        set_output_delay {*}$scan_core_clock -max 2000 $outputs
        set_output_delay {*}$scan_core_clock -min 0 $outputs
    }
}

# slack by path group
report_clock_slack $build/${corner}_${mode}_slack.rpt

# worst paths
set paths $build/${corner}_${mode}_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
puts "flat timing $corner $mode: [expr {[clock seconds] - $start}] s"

# rising clock arrival at a pin in ps, as {early late}, or empty where the clock does not reach it
proc rise_arrival {clock pin} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return {}
    }
    list $early $late
}

# latest arrival, earliest arrival and skew of the midway arrivals, over a set of clock pins
proc spread {clock pins} {
    set late_times {}
    set early_times {}
    set mid_times {}
    foreach pin $pins {
        set times [rise_arrival $clock [get_full_name $pin]]
        if {![llength $times]} {
            error "$clock does not rise at [get_full_name $pin]"
        }
        lassign $times early late
        lappend early_times $early
        lappend late_times $late
        lappend mid_times [expr {($early + $late) / 2}]
    }
    if {![llength $mid_times]} {
        error "no clock pins of $clock"
    }
    list [format %.1f [tcl::mathfunc::max {*}$late_times]] [format %.1f [tcl::mathfunc::min {*}$early_times]] \
        [format %.1f [expr {[tcl::mathfunc::max {*}$mid_times] - [tcl::mathfunc::min {*}$mid_times]}]] [llength $mid_times]
}

# trunk, from the functional mode alone
if {$mode eq "func"} {
    set table [open $build/${corner}_trunk.tsv w]
    puts $table "corner\tquantity\tobject\tvalue_ps\tsinks"

    # regional gates and partition pins
    for {set column 0} {$column < 8} {incr column} {
        foreach pin [list u_gate_port$column/u_cell/CLK u_gate_bank$column/u_cell/CLK [lindex $partitions $column]/clk_fab] {
            set times [rise_arrival clk_fab $pin]
            if {![llength $times]} {
                error "clk_fab does not reach $pin"
            }
            puts $table [format "%s\tarrival_early\t%s\t%.1f\t1" $corner $pin [lindex $times 0]]
            puts $table [format "%s\tarrival_late\t%s\t%.1f\t1" $corner $pin [lindex $times 1]]
        }
    }

    # every flop and SRAM clock pin of clk_fab, partitions included
    set fab_pins [all_registers -clock clk_fab -edge_triggered -clock_pins]
    foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
        set pin [get_pins [get_full_name $sram]/clk]
        if {$pin ni $fab_pins} {
            lappend fab_pins $pin
        }
    }
    lassign [spread clk_fab $fab_pins] latest earliest skew count
    puts $table "$corner\tclk_fab_insertion\tblock\t$latest\t$count"
    puts $table "$corner\tclk_fab_earliest\tblock\t$earliest\t$count"
    puts $table "$corner\tclk_fab_skew\tblock\t$skew\t$count"

    # clk_core of each partition, from its block pin
    for {set core 0} {$core < 8} {incr core} {
        set instance [lindex $partitions $core]
        lassign [spread clk_core$core [all_registers -clock clk_core$core -edge_triggered -clock_pins]] latest earliest skew count
        puts $table "$corner\tclk_core_insertion\t$instance\t$latest\t$count"
        puts $table "$corner\tclk_core_earliest\t$instance\t$earliest\t$count"
        puts $table "$corner\tclk_core_skew\t$instance\t$skew\t$count"
    }
    close $table
    puts "trunk $corner: [expr {[clock seconds] - $start}] s"
}
