set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no view of $name was read"
    }
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

lassign [master_size hxu_port] partition_width partition_height
lassign [master_size fakeram_256x128] sram_width sram_height
lassign $core_margin margin_bottom margin_top margin_left margin_right
lassign $partition_grid grid_x grid_y
lassign $sram_grid sram_grid_x sram_grid_y
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_height [ord::dbu_to_microns [[$lib findSite $site] getHeight]]
    }
}

# area to fill
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / ($target_utilization / 100)}]

# outline
# The partitions stand on the port strip along the south edge of the core, clear of it by their halo, and the
# banks above them. The partition row is centred,
# with a link region at each end, and its origins fall on the partition grid.
set strip_top [expr {$margin_bottom + $strip_rows * $row_height}]
set partition_bottom [snap_up [expr {$strip_top + $macro_halo}] $grid_y]
set strip_height [expr {$partition_bottom - [snap_up $margin_bottom $grid_y]}]
set partition_top [expr {$partition_bottom + $partition_height}]
set sram_bottom [snap_up [expr {$partition_top + $bank_channel}] $sram_grid_y]
set sram_top [expr {$sram_bottom + $sram_height}]
set core_height [snap_up [expr {$sram_top + $macro_halo + $spine_height - $margin_bottom}] $row_height]
set partition_pitch [snap_up [expr {$partition_width + $partition_channel}] $grid_x]
set row_width [expr {7 * $partition_pitch + $partition_width}]
# The port strip takes no share of the utilization target, so the width is set by the core height without it.
set link_width [expr {max($link_width_min, ($core_area / ($core_height - $strip_height) - $row_width) / 2)}]
set die_height [expr {$margin_bottom + $core_height + $margin_top}]

# The outline is a goal of its own, so the link regions give way where the estimate asks for a larger die, and
# the utilization then comes out above its target.
set link_width_max [expr {(($die_area_max / $die_height) - $row_width) / 2 - $margin_left - $grid_x}]
set link_width [expr {min($link_width, $link_width_max)}]
set row_left [snap_up [expr {$margin_left + $link_width}] $grid_x]
set die_width [expr {2 * $row_left + $row_width}]
set core_left $margin_left
set core_bottom $margin_bottom
set core_right [expr {$die_width - $margin_right}]
set core_top [expr {$die_height - $margin_top}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
    -core_area "$core_left $core_bottom $core_right $core_top"
source $platform/openRoad/make_tracks.tcl
puts [format "outline: cells %.0f um2 grown to %.0f, macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area [expr {$cell_area * $cell_growth}] $macro_area $core_area $target_utilization]
puts [format "outline: die %.3f x %.3f um (%.2f to 1), core %.3f x %.3f um, link regions %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$core_right - $core_left}] $core_height \
    [expr {$row_left - $core_left}] [expr {$partition_pitch - $partition_width}]]

source flow/hxu_top/macros.tcl

# keep-outs
# Rows are cut around every macro by the halo, which also empties the channels between partitions.
set halo_x [expr {($partition_pitch - $partition_width) / 2 + 0.01}]
set halo_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# trunk spine
# The strip between the banks and the north edge is kept for the clock trunk, which a later stage places by
# script before clock tree synthesis. Its region has no movable members, so no other cell is placed there.
set spine_bottom [expr {$sram_top + $halo_y}]
if {$core_top - $spine_bottom < $spine_height} {
    error [format "the trunk spine is %.3f um high, under %.3f um" [expr {$core_top - $spine_bottom}] $spine_height]
}

# regional gates
# Each column's two gates stand in the top row of its bank's logic gap, where the trunk tap will come down
# from the spine, and each gate's enable flop stands beside its gate.
proc place_in_row {inst x y} {
    set width [[$inst getMaster] getWidth]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        if {[$box yMin] == $y && [$box xMin] <= $left && $left + $width <= [$box xMax]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            return [expr {$left + $width}]
        }
    }
    error "no row at y [ord::dbu_to_microns $y] takes [$inst getName]"
}

proc gate_and_enable {name} {
    set cells [lmap inst [[ord::get_db_block] getInsts] {expr {[string match "$name/*" [$inst getName]] ? $inst : [continue]}}]
    if {[llength $cells] != 1} {
        error "$name holds [llength $cells] cells, not one clock gate"
    }
    set gate [lindex $cells 0]
    # synthesis may leave an inverter between the flop and the gate
    set net [[$gate findITerm ENA] getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $drivers] != 1} {
            break
        }
        set driver [lindex $drivers 0]
        if {[[$driver getMaster] isSequential]} {
            return [list $gate $driver]
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "the enable of $name comes from no single flop"
}

set row_dbu [expr {round($row_height * $dbu)}]
set gate_y [expr {round($core_bottom * $dbu) + (round(($sram_top - $core_bottom) * $dbu) / $row_dbu - 1) * $row_dbu}]
dict for {column centre} $column_centres {
    set x [expr {round(($centre - 4.0) * $dbu)}]
    foreach name [list u_gate_port$column u_gate_bank$column] {
        lassign [gate_and_enable $name] gate enable
        # the enable flop keeps this place through the scan swap, so room is left for its wider scan twin
        set x [place_in_row $enable $x $gate_y]
        set twin [dict get $scan_masters [[$enable getMaster] getName]]
        set x [expr {$x - [[$enable getMaster] getWidth] + [[[ord::get_db] findMaster $twin] getWidth]}]
        set x [place_in_row $gate $x $gate_y]
        puts "[$gate getName] and [$enable getName] at [ord::dbu_to_microns $gate_y] um in column $column"
    }
}

source flow/hxu_top/regions.tcl

source flow/hxu_top/pins.tcl
source flow/hxu_top/strip.tcl
