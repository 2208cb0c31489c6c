proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# partitions
# All eight stand R0 in core order, so that the pin order repeats along the south edge.
set partitions [instances_of hxu_port]
if {[llength $partitions] != 8} {
    error "expected 8 partitions, found [llength $partitions]"
}
set column_centres {}
foreach inst $partitions {
    if {![regexp {u_port(\d+)$} [$inst getName] -> core]} {
        error "partition [$inst getName] has no core number"
    }
    set x [expr {$row_left + $core * $partition_pitch}]
    place_fixed $inst $x $partition_bottom R0
    dict set column_centres $core [expr {$x + $partition_width / 2}]
}

# ring banks
# Each bank stands above its partition. The west SRAM is MY and the east one R0, so the pin edges face the
# bank logic between them, and neither is turned by 90 degrees.
set banks [dict create]
foreach inst [instances_of fakeram_256x128] {
    if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] belongs to no bank"
    }
    dict lappend banks $bank $inst
}
if {[dict size $banks] != 8} {
    error "expected 8 banks, found [dict size $banks]"
}
dict for {bank srams} $banks {
    if {[llength $srams] != 2} {
        error "bank $bank has [llength $srams] SRAMs"
    }
    set centre [dict get $column_centres $bank]
    set west_x [snap_down [expr {$centre - $bank_gap / 2 - $sram_width}] $sram_grid_x]
    set east_x [snap_up [expr {$centre + $bank_gap / 2}] $sram_grid_x]
    place_fixed [lindex $srams 0] $west_x $sram_bottom MY
    place_fixed [lindex $srams 1] $east_x $sram_bottom R0
}

# fab clock mux
# Its cells stand in the top row at the middle of the north edge, beside the clk_fab pin.
set clock_net [[$block findBTerm clk_fab] getNet]
set mux_cells [lsort -unique [lmap iterm [$clock_net getITerms] {[$iterm getInst] getName}]]
if {[llength $mux_cells] != 1 || [string first / [lindex $mux_cells 0]] < 0} {
    error "clk_fab reaches {$mux_cells}, not one cell of the fab clock mux"
}
set mux_prefix [string range [lindex $mux_cells 0] 0 [string last / [lindex $mux_cells 0]]]
set top_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] $row
}]] end 1]
set site_width [[$top_row getSite] getWidth]
set mux_x [expr {round($die_width * $dbu / 2) / $site_width * $site_width}]
foreach inst [$block getInsts] {
    if {[string first $mux_prefix [$inst getName]] != 0} {
        continue
    }
    set mux_x [expr {$mux_x - [[$inst getMaster] getWidth]}]
    $inst setOrient [$top_row getOrient]
    $inst setLocation $mux_x [lindex [$top_row getOrigin] 1]
    $inst setPlacementStatus FIRM
    puts "fab clock mux cell [$inst getName] at [ord::dbu_to_microns $mux_x] um"
}
