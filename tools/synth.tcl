set top $::env(TOP)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# libraries, rvt first for units, flops and clock cells
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# flops stay rvt and scan-free until the scan swap, and DFFHQx4 has no scan twin
set_dont_use $::env(DONT_USE_CELLS)

read_rtl -top $top {*}$::env(RTL_FILES)

# registers pair by name with the rtl for equivalence and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gate and clock mux wrappers stay as written
set_keep_hierarchy {*}$::env(KEEP_MODULES)

foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

set wrappers {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1"] {
    if {[get_property $cell ref_name] in $::env(KEEP_MODULES)} {
        lappend wrappers $cell
    }
}
set_dont_touch $wrappers
puts "kept wrappers: [llength $wrappers]"

synthesize -stages $out/synth_stages

report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v

# cell count by threshold flavour
array set count {R 0 L 0 SL 0 other 0}
set flops 0
set area 0.0
set cells [get_cells *]
foreach cell $cells {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
        incr count($vt)
    } else {
        incr count(other)
    }
    if {[string match DFF* $ref]} {
        incr flops
    }
    set area [expr {$area + [get_property $cell area]}]
}
set total [llength $cells]
set report [open $out/synth_count.rpt w]
puts $report [format "cells %d" $total]
puts $report [format "area_um2 %.1f" $area]
puts $report [format "flops %d" $flops]
foreach vt {R L SL other} {
    puts $report [format "vt_%s %d %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
close $report
