set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# core clock buffer, mux and root gate at the clk_core pin
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {double([$pin_box xMin]) / $dbu}]
set row_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set gate [$block findInst [get_full_name [get_property [get_pins u_core_root_gate/*/GCLK] instance]]]
set gated_net [[$gate findITerm GCLK] getNet]
set mux_net [[$gate findITerm CLK] getNet]
set mux [[$mux_net getFirstOutput] getInst]
insert_buffer -buffer_cell $clock_input_buffer -net [get_nets -of_objects [get_ports clk_core]] -buffer_name core_clock_input \
    -net_name core_clock_input -location [list [expr {$pin_x - 0.5}] [expr {$row_y + 0.27}]]
set mux [$block findInst [clock_mux_to_and_or [$mux getName] \
    [$block findNet [get_full_name [get_nets -of_objects [get_pins core_clock_input*/Y]]]] $clock_mux_cell]]
place_inst -name [$mux getName] -location [list [expr {$pin_x - 1.5}] $row_y]
place_inst -name [$gate getName] -location [list [expr {$pin_x - 3.5}] $row_y]

# the scan clock runs from its pin at the north edge to the mux at the south-east corner, so the buffer at
# its pin is a clock buffer
foreach iterm [[[$block findBTerm clk_scan] getNet] getITerms] {
    replace_cell [get_cells [[$iterm getInst] getName]] $clock_root_buffer
}

# core data output registers
foreach pin [get_fanin -to [get_ports $sized_output_ports] -startpoints_only] {
    if {[get_property $pin is_port]} {
        continue
    }
    set cell [get_property $pin instance]
    if {[string match SDFH* [get_property [get_property $cell liberty_cell] name]]} {
        replace_cell $cell $output_register_cell
    }
}

# The reset synchronizers whose second stage gates the core outputs stand at the south edge, midway between
# the outermost of those pins, because their wire to the gates lay on the output paths.
set gated_x {}
foreach port [get_ports $reset_gated_outputs] {
    lappend gated_x [expr {double([[[$block findBTerm [get_full_name $port]] getBBox] xCenter]) / $dbu}]
}
set reset_x [expr {([tcl::mathfunc::min {*}$gated_x] + [tcl::mathfunc::max {*}$gated_x]) / 2}]
# the second stage of the core reset synchronizer launches the reset gating of those outputs, and the kit's
# only flop with an asynchronous reset took 90 ps from clock to output there in the regular threshold
replace_cell [get_cells -of_objects [get_pins u_core_reset_sync.second_stage*/CLK]] $reset_sync_output_cell
foreach sync {u_core_reset_sync u_core_fab_reset_sync} {
    foreach stage {first_stage second_stage} {
        place_inst -name [get_full_name [get_cells -of_objects [get_pins $sync.$stage*/CLK]]] -location [list $reset_x $row_y]
        set reset_x [expr {$reset_x + 1.0}]
    }
}

# the root gate is copied, and the copy clocks the core-port registers on a tree of their own. The core-port
# budgets count from the clk_core pin, so these registers are clocked early to keep their hold delay short.
set port_gate [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_port"]
foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
        [$port_gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
}
set port_net [odb::dbNet_create $block core_port_clock]
[$port_gate findITerm GCLK] connect $port_net
place_inst -name [$port_gate getName] -location [list [expr {$pin_x - 5.5}] $row_y]

set gated_port_pins {}
foreach name [port_registers $core_port_inputs $core_port_outputs] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {[$clock_pin getNet] eq $gated_net} {
        $clock_pin disconnect
        $clock_pin connect $port_net
        lappend gated_port_pins [get_pins $name/CLK]
    }
}

# ungated core registers on a root buffer of their own
set ungated_pins {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$gate getMaster]} {
        lappend ungated_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
insert_buffer -buffer_cell $clock_root_buffer -load_pins $ungated_pins -buffer_name core_ungated_root \
    -net_name core_ungated_clock -location [list [expr {$pin_x - 3.5}] [expr {$row_y + 0.27}]]
global_connect
detailed_placement

set gated_pins {}
foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend gated_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}

# trees
set tree_nets [list [get_nets -of_objects [get_ports clk_fab]] [get_nets [$gated_net getName]] [get_nets core_port_clock] \
    [get_nets -of_objects [get_pins core_ungated_root*/Y]]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -clk_nets $tree_nets

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch delays are matched at the slow corner by buffers ahead of each branch root
proc mean_arrival {pins} {
    lindex [dict get [clock_arrivals [get_clocks clk_core] $pins] ss] 2
}

proc branch_root {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}

proc pad_branch {root pins target name {cell {}}} {
    if {$cell eq ""} {
        set cell $::clock_pad_buffer
    }
    set count 0
    while {$target - [mean_arrival $pins] > $::clock_pad_step / 2} {
        incr count
        insert_buffer -buffer_cell $cell -load_pins [list $root] -buffer_name ${name}_pad -net_name ${name}_pad
        estimate_parasitics -placement
    }
    puts [format "clock branch %s: %d pad buffers, mean arrival %.1f ps against %.1f ps" $name $count [mean_arrival $pins] $target]
}

set port_target [expr {[mean_arrival $gated_pins] - $port_offset}]
pad_branch [branch_root [[$port_gate findITerm GCLK] getNet]] $gated_port_pins $port_target port
# the ungated branch holds the reset synchronizers that gate the core outputs, so it takes the earliest place
# that the port registers' window about the mean arrival allows
pad_branch [branch_root $mux_net] $ungated_pins [expr {[mean_arrival $gated_pins] - $ungated_offset}] ungated \
    $ungated_pad_buffer
detailed_placement
estimate_parasitics -placement

# The leaf buffers that clock the launch registers of the core outputs take the low threshold, which brings
# those registers about 8 ps earlier. The output budgets leave the regular tree no margin: out_valid and
# in_ready missed by 1.3 and 0.9 ps at sign-off, from registers on leaves 12 to 18 ps after their tree's mean.
# The leaves of the input registers keep the regular threshold, since their budgets run the other way.
set launch_leaves {}
foreach path [find_timing_paths -path_delay max -to [get_ports $core_port_outputs] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $output_leaf_slack] {
    set launch [$block findInst [get_full_name [get_property [get_property $path startpoint] instance]]]
    set driver [[[[$launch findITerm CLK] getNet] getFirstOutput] getInst]
    if {[string match BUF*_R [[$driver getMaster] getName]]} {
        dict set launch_leaves [$driver getName] [[$driver getMaster] getName]
    }
}
dict for {name master} $launch_leaves {
    replace_cell [get_cells $name] [regsub {_R$} $master _L]
}
estimate_parasitics -placement
puts "core output launch leaves: [dict size $launch_leaves] to the low threshold"

set clock_groups [dict create clk_core [dict create internal $gated_pins ports $gated_port_pins ungated $ungated_pins]]
