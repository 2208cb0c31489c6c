# A core port meets its partition's pin, behind which the partition keeps a port buffer of its own, and no
# row lies between the two for a buffer of the top's. Only ports that meet the top's own cells get one.
proc buffer_bare_ports {buffer} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        set bare 0
        set partition 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set partition 1
            } elseif {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
                if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                    set bare 1
                }
            }
        }
        if {!$bare || $partition} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
        } else {
            insert_buffer -buffer_cell $buffer -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer -net_name port_buffer
        }
        incr count
    }
    puts "port buffers: $count ports"
}

# The scan inputs of the partitions' chains enter through the channels between partitions, where no row lies,
# and run some 110 um to the partition's pin on its north edge, through a chain of small buffers that the
# wire-length repair left at the channel's mouth and on the way (117 ps from scan_in[8] to partition 4, 7.8 ps
# over its functional budget at sign-off). For every input that reaches one partition pin alone through
# buffers, the first buffer of its chain takes the given strong cell and the rest of the chain goes, so that
# one driver takes the whole wire to the pin.
proc strengthen_port_chains {buffer} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set chain {}
        set reaches 0
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {[[$inst getMaster] isBlock]} {
                set reaches 1
                break
            }
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {![get_property $cell is_buffer] || [$inst isDoNotTouch]} {
                break
            }
            lappend chain [$inst getName]
            set net [[$inst findITerm Y] getNet]
        }
        if {!$reaches || ![llength $chain]} {
            continue
        }
        replace_cell [get_cells [lindex $chain 0]] [lindex [get_lib_cells */$buffer] 0]
        set rest [lrange $chain 1 end]
        if {[llength $rest]} {
            remove_buffers {*}$rest
        }
        puts "port chain [$bterm getName]: [lindex $chain 0] takes $buffer, [llength $rest] buffers removed"
        incr count
    }
    return $count
}

# The partitions' chain outputs leave on their north edge, and the top's pins lie on the south edge, in the
# channels between partitions, where no row lies. The wire-length repair of placement left their buffers where
# rows are, so that scan_out[0] ran from partition 0's pin west round the partition and back east along the
# south strip, some 215 um through three buffers (123 ps at SS, 3.9 ps over its functional budget at sign-off
# on the layout of c016722). For every output that one partition pin drives through three buffers or more, the
# first buffer stays beside the partition's pin and the last one beside the port, and the buffers between them
# go, so that the router takes the wire between the two the short way. A chain whose port would keep less than
# the given hold margin without the delay between its first and its last buffer stays: the fab chains' outputs
# count from the mean clock arrival, and shortened in the first round of the ECO they took hold cells again in
# the second.
proc shorten_port_output_chains {hold_margin} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set chain {}
        set reaches 0
        while {[llength [$net getITerms]] == 2 || ([llength [$net getITerms]] == 1 && ![llength $chain])} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock]} {
                set reaches 1
                break
            }
            set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            if {![get_property $cell is_buffer] || [$inst isDoNotTouch]} {
                break
            }
            set chain [linsert $chain 0 [$inst getName]]
            set net [[$inst findITerm A] getNet]
        }
        if {!$reaches || [llength $chain] < 3} {
            continue
        }
        set first [get_pins [lindex $chain 0]/Y]
        set last [get_pins [lindex $chain end]/A]
        set saved [expr {[get_property $last arrival_min] - [get_property $first arrival_min]}]
        set hold [get_property [get_ports [$bterm getName]] slack_min]
        if {$hold - $saved < $hold_margin} {
            puts [format "port output chain %s: kept, %.1f ps of hold against %.1f ps between its ends" \
                [$bterm getName] $hold $saved]
            continue
        }
        remove_buffers {*}[lrange $chain 1 end-1]
        puts "port output chain [$bterm getName]: [expr {[llength $chain] - 2}] of [llength $chain] buffers removed"
        incr count
    }
    return $count
}
