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
