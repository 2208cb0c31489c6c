# port strip
# Every top port whose net meets a pin on a partition's south edge gets a buffer of the top in the strip rows
# below the partition row. The buffers follow the pins from west to east and take the strip rows in turn, so
# each stands under its own pin and partition pin, and both of its wires run straight up.
set strip_rows_found {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($strip_top * $dbu)} {
        lappend strip_rows_found [list [$box yMin] $row]
    }
}
set strip_rows_found [lmap item [lsort -integer -index 0 $strip_rows_found] {lindex $item 1}]
if {[llength $strip_rows_found] != $strip_rows} {
    error "the port strip holds [llength $strip_rows_found] rows, not $strip_rows"
}

# sites already taken in the strip, by taps and end caps
set strip_site [[[lindex $strip_rows_found 0] getSite] getWidth]
array set strip_taken {}
set strip_levels [lmap row $strip_rows_found {[$row getBBox] yMin}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || [$box yMin] >= round($strip_top * $dbu)} {
        continue
    }
    set index [lsearch -exact $strip_levels [$box yMin]]
    if {$index < 0} {
        continue
    }
    for {set site [expr {[$box xMin] / $strip_site}]} {$site * $strip_site < [$box xMax]} {incr site} {
        set strip_taken($index,$site) 1
    }
}

proc place_in_strip {inst x level} {
    global strip_rows_found strip_site strip_taken
    set row [lindex $strip_rows_found $level]
    set box [$row getBBox]
    set sites [expr {[[$inst getMaster] getWidth] / $strip_site}]
    set start [expr {round($x * $::dbu / $strip_site - $sites / 2.0)}]
    for {set step 0} {$step < 400} {incr step} {
        foreach first [list [expr {$start + $step}] [expr {$start - $step}]] {
            if {$first * $strip_site < [$box xMin] || ($first + $sites) * $strip_site > [$box xMax]} {
                continue
            }
            set free 1
            for {set site $first} {$site < $first + $sites} {incr site} {
                if {[info exists strip_taken($level,$site)]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                for {set site $first} {$site < $first + $sites} {incr site} {
                    set strip_taken($level,$site) 1
                }
                $inst setOrient [$row getOrient]
                $inst setLocation [expr {$first * $strip_site}] [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no room in strip row $level near $x um for [$inst getName]"
}

# the strip ports, by query
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set strip_ports {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "hxu_port" && [[$iterm getBBox] yMin] == [[$inst getBBox] yMin]} {
            lappend strip_ports [list [[$port getBBox] xCenter] $port]
            break
        }
    }
}
set strip_ports [lmap item [lsort -integer -index 0 $strip_ports] {lindex $item 1}]

# buffers
# An input drives its partition pin through the buffer, and a partition output drives its port through it. The
# buffers and both wires stay as placed, because no repair can improve on a buffer under its own pin.
set index 0
set clock_count 0
foreach port $strip_ports {
    set name [$port getName]
    if {$name in $clock_ports} {
        set master $strip_clock_buffer
        incr clock_count
    } elseif {[$port getIoType] eq "OUTPUT"} {
        set master $strip_output_buffer
    } else {
        set master $port_buffer
    }
    set net [$port getNet]
    $net setDoNotTouch 0
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] strip_buffer$index]
    set wire [odb::dbNet_create $block strip_wire$index]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $wire
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $wire
    } else {
        $port disconnect
        $port connect $wire
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $wire
    }
    $wire setSigType [$net getSigType]
    $wire setDoNotTouch 1
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    place_in_strip $inst [expr {double([[$port getBBox] xCenter]) / $dbu}] [expr {$index % $strip_rows}]
    incr index
}
# Under the partition row the strip holds its buffers and taps alone. Logic that the placer put between them
# routed along the strip, below the partitions, and overflowed it. The blockage is soft, because the placement
# check counts fixed cells under a hard one as misplaced.
set blockage_left [expr {round(($row_left - $halo_x) * $dbu)}]
set blockage_right [expr {round(($row_left + $row_width + $halo_x) * $dbu)}]
set blockage [odb::dbBlockage_create $block $blockage_left [[[lindex $strip_rows_found 0] getBBox] yMin] \
    $blockage_right [expr {round($strip_top * $dbu)}]]
$blockage setSoft

puts [format "port strip: %d buffers, %d of them %s, in %d rows from %.3f to %.3f um" $index $clock_count \
    $strip_clock_buffer $strip_rows $margin_bottom $strip_top]

# fab clock root
# The clk_fab pin drives the fab clock mux through a clock buffer beside the pin, in the top row east of the
# mux cells.
set fab_port [$block findBTerm clk_fab]
set fab_net [$fab_port getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $strip_clock_buffer] fab_clock_root]
set root_net [odb::dbNet_create $block fab_clock_root]
foreach iterm [$fab_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $fab_net
[$root findITerm Y] connect $root_net
$root_net setSigType CLOCK
set top_y [lindex [$top_row getOrigin] 1]
set root_width [[$root getMaster] getWidth]
set root_x [expr {round($die_width * $dbu / 2) / $site_width * $site_width}]
set top_cells [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] ne "NONE" && [[$inst getBBox] yMin] == $top_y ? [$inst getBBox] : [continue]}
}]
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $top_cells] {
    if {[$box xMax] > $root_x && [$box xMin] < $root_x + $root_width} {
        set root_x [expr {([$box xMax] + $site_width - 1) / $site_width * $site_width}]
    }
}
$root setOrient [$top_row getOrient]
$root setLocation $root_x $top_y
$root setPlacementStatus FIRM
$root setDoNotTouch 1
puts "fab clock root [$root getName] at [ord::dbu_to_microns $root_x] um"
