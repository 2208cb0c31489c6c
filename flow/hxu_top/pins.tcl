set pin_file [open flow/hxu_top/pin_order.cfg]
set south_pins {}
foreach line [split [read $pin_file] \n] {
    if {[regexp {^south\s+(\S+)$} $line -> pin]} {
        lappend south_pins $pin
    }
}
close $pin_file

# track grid of each pin layer, in microns
foreach layer $pin_layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set xs [$grid getGridX]
    set track_origin($layer) [expr {double([lindex $xs 0]) / $dbu}]
    set track_pitch($layer) [expr {double([lindex $xs 1] - [lindex $xs 0]) / $dbu}]
}

# M5 pins keep clear of the M5 supply straps of the link regions
set strap_span [expr {2 * [dict get $m5_straps -width] + [dict get $m5_straps -spacing]}]
proc on_strap {x} {
    set from [expr {$::core_left + [dict get $::m5_straps -offset] - 0.1}]
    set phase [expr {fmod($x - $from, [dict get $::m5_straps -pitch])}]
    expr {$x >= $from && $phase < $::strap_span + 0.2}
}

# Each pin takes the nearest free track of its layer, searching east first. Pins under a partition have no
# top strap to avoid, because the top grid leaves the partitions to their own.
set taken [dict create]
proc place_on_edge {pin layer x edge {avoid_straps 1}} {
    global track_origin track_pitch taken die_height
    set track [expr {round(($x - $track_origin($layer)) / $track_pitch($layer))}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            set at [expr {$track_origin($layer) + $candidate * $track_pitch($layer)}]
            if {![dict exists $taken $edge,$layer,$candidate] && !($avoid_straps && $layer eq "M5" && [on_strap $at])} {
                dict set taken $edge,$layer,$candidate 1
                set y [expr {$edge eq "south" ? 0.0 : $die_height}]
                place_pin -pin_name $pin -layer $layer -location [list $at $y] -force_to_die_boundary
                return
            }
        }
    }
    error "no free $layer track near $x um on the $edge edge for $pin"
}

proc spread {pins from to edge} {
    set step [expr {($to - $from) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        place_on_edge $pin [lindex $::pin_layers [expr {$index % 2}]] [expr {$from + ($index + 0.5) * $step}] $edge
        incr index
    }
}

proc partition_pin {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster hxu_port]} {
            return $iterm
        }
    }
    return NULL
}

# core ports
# Each pin stands under the partition pin that it feeds, on the same layer and track, in the order that
# pin_order.cfg gives.
foreach pin $south_pins {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} {
        error "pin_order.cfg names $pin, which the netlist lacks"
    }
    set iterm [partition_pin $port]
    if {$iterm eq "NULL"} {
        error "$pin reaches no partition pin"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
    place_on_edge $pin [[$shape getTechLayer] getName] $x south 0
    # The wire runs straight up to the partition pin, but the estimate leads it round the partition, so
    # repairs would buffer it through distant rows.
    [$port getNet] setDoNotTouch 1
}

# link ports
# Each link stream runs data, tag, then handshake, as at the core ports, with the input stream first.
set stream_order {in_data in_tag in_valid in_ready out_data out_tag out_valid out_ready in_error cfg_reject}
proc link_pins {side} {
    set keyed {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp "^${side}_(\[a-z_\]+?)(?:\\\[(\\d+)\\\])?\$" [$port getName] -> field bit]} {
            set rank [lsearch -exact $::stream_order $field]
            if {$rank < 0} {
                error "link port [$port getName] has no place in the stream order"
            }
            lappend keyed [list $rank [expr {$bit eq "" ? 0 : $bit}] [$port getName]]
        }
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}
set first_partition [lindex $partitions 0]
set last_partition [lindex $partitions end]
set west_end [expr {double([[$first_partition getBBox] xMin]) / $dbu - $halo_x}]
set east_end [expr {double([[$last_partition getBBox] xMax]) / $dbu + $halo_x}]
spread [link_pins west] [expr {$core_left + $pin_corner_space}] $west_end south
spread [link_pins east] $east_end [expr {$core_right - $pin_corner_space}] south

# clock pins
# clk_fab stands at the middle of the north edge beside the fab clock mux, and clk_scan, its other input,
# next to it.
set middle [expr {$die_width / 2}]
place_on_edge clk_fab M5 $middle north
place_on_edge clk_scan M5 [expr {$middle + 1.0}] north

# test and reset pins
# They enter through the channels between partitions, so that nothing but the clock trunk needs the strip
# along the north edge. Each partition's two chains use the channel on the side nearer the middle, and the
# test inputs common to all partitions and the top's own chains use the middle channel.
proc channel {west east} {
    list [expr {double([[$west getBBox] xMax]) / $::dbu + 0.3}] [expr {double([[$east getBBox] xMin]) / $::dbu - 0.3}]
}
set middle_pins {rst_fab_n scan_mode scan_en scan_in[16] scan_in[17] scan_out[16] scan_out[17]}
for {set core 0} {$core < 8} {incr core} {
    set chains [list [expr {2 * $core}] [expr {2 * $core + 1}]]
    set pins [concat [lmap chain $chains {format "scan_in\[%d\]" $chain}] \
        [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
    if {$core == 3 || $core == 4} {
        lappend middle_pins {*}$pins
    } elseif {$core < 3} {
        spread $pins {*}[channel [lindex $partitions $core] [lindex $partitions [expr {$core + 1}]]] south
    } else {
        spread $pins {*}[channel [lindex $partitions [expr {$core - 1}]] [lindex $partitions $core]] south
    }
}
spread $middle_pins {*}[channel [lindex $partitions 3] [lindex $partitions 4]] south

# every port placed
set loose {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && ![llength [$port getBPins]]} {
        lappend loose [$port getName]
    }
}
if {[llength $loose]} {
    error "ports without a place: [lrange $loose 0 20]"
}
