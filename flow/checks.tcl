source flow/read.tcl
set stage $::env(CHECK_STAGE)
read_libraries
read_db $build/$stage.odb

set faults {}

# constraints that match nothing
foreach sdc $::env(SDC_FILES) {
    tee -variable text -quiet [list read_sdc $sdc]
    foreach line [split $text \n] {
        if {[string match "*not found*" $line] || [string match "*matches nothing*" $line]} {
            lappend faults "sdc $sdc: $line"
        }
    }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and unclocked registers
tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
foreach line [split [string trim $text] \n] {
    if {[string trim $line] ne ""} {
        lappend faults "timing: $line"
    }
}
report_checks -unconstrained -format end -group_path_count 1

# macros inside the core, on the grid, placed and apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend faults "macro $name: not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name: outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name: off the manufacturing grid"
    }
    foreach other $macros {
        set far [$other getBBox]
        if {[$other getName] > $name && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend faults "macro $name: overlaps [$other getName]"
        }
    }
}

# every supply pin on a supply net, and each grid whole; cells reach the rails only once legalized
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply: $net: $message"
    }
}

set report_file $build/[lindex [split $stage _] 0]_checks.rpt
set report [open $report_file w]
puts $report "checks of $stage: [llength $faults] faults"
foreach fault $faults {
    puts $fault
    puts $report $fault
}
close $report
if {[llength $faults]} {
    error "[llength $faults] faults in $stage, see $report_file"
}
