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
