source flow/read.tcl
read_stage 3_scan

global_placement -timing_driven -density $place_density

# scan chains by location, a clock's flops divided among its chains in the order of a walk over the die
set block [ord::get_db_block]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set top [[$block getCoreArea] yMax]
set walk [dict create]
dict for {chain clock} $scan_chains {
    set members($chain) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clocks [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni [dict values $scan_chains]} {
        error "scan flop [$inst getName] is clocked by {$clocks}, which no chain takes"
    }
    # bands of eight rows from the north, walked east and west in turn
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $band}]
    dict lappend walk [lindex $clocks 0] [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
dict for {clock flops} $walk {
    set chains [lmap {chain name} $scan_chains {expr {$name eq $clock ? $chain : [continue]}}]
    set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]
    set share [expr {([llength $order] + [llength $chains] - 1) / [llength $chains]}]
    foreach chain $chains {
        set members($chain) [lrange $order 0 [expr {$share - 1}]]
        set order [lrange $order $share end]
    }
}

# a flop whose data comes from a port or another clock may be a synchronizer's first stage
proc other_domain_input {inst clock} {
    foreach start [get_fanin -to [sta::find_pin "[$inst getName]/D"] -startpoints_only -flat] {
        set clocks [lmap other [get_property $start clocks] {get_full_name $other}]
        if {$clocks ne [list $clock]} {
            return 1
        }
    }
    return 0
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block $name]
    }
    return [$port getNet]
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName].$pin"]
    }
    return [$iterm getNet]
}

dict for {chain clock} $scan_chains {
    set order $members($chain)

    # scan_out is read outside, so the chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [other_domain_input [lindex $order $last] $clock]} {
        incr last -1
    }
    if {$last < 0} {
        error "chain $chain has no flop that may end it"
    }

    # Where the settings ask for it, the chain ends on the flop nearest its scan_out pin, because a chain end
    # far from the pin is a path across the die in functional mode too.
    if {[info exists scan_end_near_pin] && $scan_end_near_pin} {
        set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set best_distance -1
        for {set index 0} {$index < [llength $order]} {incr index} {
            set inst [lindex $order $index]
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
            if {($best_distance < 0 || $distance < $best_distance) && ![other_domain_input $inst $clock]} {
                set best_distance $distance
                set last $index
            }
        }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst QN]
    }

    # the port's old driver, a tie or a feed-through from scan_in, goes
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts "scan chain $chain: [llength $order] flops on $clock, ends at [[lindex $order end] getName]"
}

write_db $build/4_gpl.odb
