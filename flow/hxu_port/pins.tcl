set pin_file [open flow/hxu_port/pin_order.cfg]
set edge_pins [dict create]
foreach line [split [read $pin_file] \n] {
    if {[regexp {^(south|north)\s+(\S+)$} $line -> edge pin]} {
        dict lappend edge_pins $edge $pin
    }
}
close $pin_file

# track grid of each pin layer, in microns
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer $pin_layers {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set xs [$grid getGridX]
    set track_origin($layer) [expr {double([lindex $xs 0]) / $dbu}]
    set track_pitch($layer) [expr {double([lindex $xs 1] - [lindex $xs 0]) / $dbu}]
}

# M5 pins keep clear of the M5 supply straps, which run to the core edge
set strap_span [expr {2 * [dict get $m5_straps -width] + [dict get $m5_straps -spacing]}]
proc on_strap {x} {
    set from [expr {$::core_left + [dict get $::m5_straps -offset] - 0.1}]
    set phase [expr {fmod($x - $from, [dict get $::m5_straps -pitch])}]
    expr {$x >= $from && $phase < $::strap_span + 0.2}
}

# each pin takes the first track of its layer east of the pin before it, so the order holds. M5 pins
# alternate with M3 pins, and one that would land on a strap goes to M3.
proc place_on_edge {pin layer x edge} {
    global track_origin track_pitch die_height previous
    set x [expr {max($x, $previous($edge) + 0.001)}]
    if {$layer eq "M5" && [on_strap [expr {$track_origin(M5) + ceil(($x - $track_origin(M5)) / $track_pitch(M5)) * $track_pitch(M5)}]]} {
        set layer M3
    }
    set at [expr {$track_origin($layer) + ceil(($x - $track_origin($layer)) / $track_pitch($layer)) * $track_pitch($layer)}]
    set previous($edge) $at
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    place_pin -pin_name $pin -layer $layer -location [list $at $y] -force_to_die_boundary
}

proc spread {pins from to edge} {
    set step [expr {($to - $from) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        place_on_edge $pin [lindex $::pin_layers [expr {$index % 2}]] [expr {$from + ($index + 0.5) * $step}] $edge
        incr index
    }
    if {$::previous($edge) > $to} {
        error [format "pins on the %s edge run to %.3f um, past %.3f um" $edge $::previous($edge) $to]
    }
}

array set previous {south 0.0 north 0.0}
set first [expr {$core_left + $pin_corner_space}]
set last [expr {$core_right - $pin_corner_space}]
spread [dict get $edge_pins south] $first $last south

# north edge by window, in the order of the file
set centre [expr {$die_width / 2}]
set windows [dict create \
    west [list $first [expr {$centre - $bank_gap / 2 - $sram_width - $sram_clearance}]] \
    middle [list [expr {$centre - $bank_gap / 2 + $sram_clearance}] [expr {$centre + $bank_gap / 2 - $sram_clearance}]] \
    east [list [expr {$centre + $bank_gap / 2 + $sram_width + $sram_clearance}] $last]]
set groups [dict create west {} middle {} east {}]
foreach pin [dict get $edge_pins north] {
    if {[string match to_west_* $pin]} {
        dict lappend groups west $pin
    } elseif {[string match to_east_* $pin]} {
        dict lappend groups east $pin
    } else {
        dict lappend groups middle $pin
    }
}
dict for {window pins} $groups {
    spread $pins {*}[dict get $windows $window] north
}
