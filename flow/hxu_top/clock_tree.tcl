set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/hxu_top/trunk.tcl

proc um {value} {
    expr {double($value) / $::dbu}
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

proc inst_x {inst} {
    um [[$inst getBBox] xCenter]
}

# spine rows
# Trunk buffers stand in the spine, which takes no other cell, and join its region.
set spine [$block findRegion spine]
set spine_box [lindex [$spine getBoundaries] 0]
set spine_rows {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= [$spine_box yMin] && $y + [[$row getSite] getHeight] <= [$spine_box yMax]} {
        lappend spine_rows [list $y $row]
    }
}
set spine_rows [lmap item [lsort -integer -index 0 $spine_rows] {lindex $item 1}]
if {[llength $spine_rows] < 4} {
    error "the spine holds [llength $spine_rows] rows, too few for the trunk"
}

# fixed cells already in the spine, the taps among them, keep their sites
set taken [dict create]
set row_level [dict create]
foreach row $spine_rows {
    dict set row_level [lindex [$row getOrigin] 1] [lsearch -exact $spine_rows $row]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED} && [dict exists $row_level [$box yMin]]} {
        dict lappend taken [dict get $row_level [$box yMin]] [$box xMin] [$box xMax]
    }
}

proc place_in_spine {inst x level} {
    global spine_rows taken spine
    set row [lindex $spine_rows $level]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set box [$row getBBox]
    set left [expr {round($x * $::dbu - $width / 2) / $site * $site}]
    set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$left + $step * $site}] [expr {$left - $step * $site}]] {
            set free 1
            foreach {from to} [expr {[dict exists $taken $level] ? [dict get $taken $level] : {}}] {
                if {$candidate < $to && $from < $candidate + $width} {
                    set free 0
                    break
                }
            }
            if {$free && $candidate >= [$box xMin] && $candidate + $width <= [$box xMax]} {
                dict lappend taken $level $candidate [expr {$candidate + $width}]
                $inst setOrient [$row getOrient]
                $inst setLocation $candidate [lindex [$row getOrigin] 1]
                $inst setPlacementStatus FIRM
                $spine addInst $inst
                return
            }
        }
    }
    error "no room in spine row $level for [$inst getName]"
}

proc new_buffer {name master input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# regional gates and columns
# Gates, their enable flops and every trunk buffer stand fixed, so repairs must neither size nor move them.
set columns {}
for {set column 0} {$column < 8} {incr column} {
    set port_gate [$block findInst u_gate_port$column/u_cell]
    set bank_gate [$block findInst u_gate_bank$column/u_cell]
    if {$port_gate eq "NULL" || $bank_gate eq "NULL"} {
        error "column $column lacks a regional gate"
    }
    set tap_x [expr {([inst_x $port_gate] + [inst_x $bank_gate]) / 2}]
    dict set columns $column [dict create port $port_gate bank $bank_gate x $tap_x]
}
set root_net [[[dict get $columns 0 port] findITerm CLK] getNet]
foreach column [dict keys $columns] {
    foreach side {port bank} {
        if {[[[dict get $columns $column $side] findITerm CLK] getNet] ne $root_net} {
            error "u_gate_$side$column is not on the fab clock root"
        }
    }
}

# fab clock mux
# Every clk_fab register's insertion delay passes the mux, so synthesis's OA222 becomes an AO22 of the low
# threshold, whose clock input is the clk_fab pin's root buffer.
set mux_name [[[$root_net getFirstOutput] getInst] getName]
set fab_root_net [[[$block findInst fab_clock_root] findITerm Y] getNet]
clock_mux_to_and_or $mux_name $fab_root_net $clock_mux_cell
puts "fab clock mux $mux_name: $clock_mux_cell"

# srams leave the bank trees until the register trees are built
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set clock_pin [$inst findITerm clk]
        regexp {u_bank(\d+)} [$inst getName] -> bank
        dict lappend srams $bank $clock_pin
        $clock_pin disconnect
    }
}

# trunk taps by zero-skew merging
proc layer_rc {layer} {
    set file [open $::platform/setRC.tcl]
    set text [read $file]
    close $file
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
        error "no wire values for $layer"
    }
    list $resistance $capacitance
}
lassign [layer_rc $trunk_layer] wire_r wire_c
set buffer_cap [get_property [lindex [get_lib_pins */$trunk_buffer/A] 0] capacitance]
set gate_cap [get_property [lindex [get_lib_pins */ICGx2_ASAP7_75t_R/CLK] 0] capacitance]
set always_cap [get_property [lindex [get_lib_pins */$always_on_buffer/A] 0] capacitance]
set trunk_y [um [lindex [[lindex $spine_rows 1] getOrigin] 1]]
set leaves [lmap column [dict keys $columns] {
    format {{"name": "column%d", "x": %.4f, "y": %.4f, "t": 0, "cap": %.4f}} $column [dict get $columns $column x] $trunk_y \
        [expr {2 * $gate_cap + $always_cap}]
}]
set merge [exec python3 scripts/zero_skew.py --leaves "\[[join $leaves ,]\]" --r $wire_r --c $wire_c \
    --buffer-cap $buffer_cap --buffer-delay 25]
puts $merge

# trunk buffers
# Each merge of two taps gets a buffer that drives the wires to both. A column tap is a plain branch of its
# quarter's wire to the two regional gates and to an always-on buffer for the column's ungated registers,
# because a buffer there would only add to the insertion delay.
set inputs [dict create]
foreach column [dict keys $columns] {
    set always_net [odb::dbNet_create $block always_on$column]
    set always [new_buffer trunk_always$column $always_on_buffer [odb::dbNet_create $block trunk_column${column}_clock] $always_net]
    place_in_spine $always [dict get $columns $column x] 2
    dict set columns $column always $always
    dict set inputs column$column [list [[dict get $columns $column port] findITerm CLK] \
        [[dict get $columns $column bank] findITerm CLK] [$always findITerm A]]
}
set trunk [dict create]
set root_tap ""
foreach line [split $merge \n] {
    if {![regexp {^tap (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)} $line -> name level x y left right]} {
        continue
    }
    set net [odb::dbNet_create $block trunk_${name}_clock]
    set master [expr {$level == 3 ? $trunk_root_buffer : $trunk_buffer}]
    set inst [new_buffer trunk_$name $master [odb::dbNet_create $block trunk_${name}_input] $net]
    place_in_spine $inst $x [expr {$level == 3 ? 2 : 1}]
    foreach child [list $left $right] {
        foreach input [dict get $inputs $child] {
            set old [$input getNet]
            $input disconnect
            if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
            $input connect $net
        }
    }
    dict set inputs $name [list [$inst findITerm A]]
    dict set trunk $name $inst
    set root_tap $name
}

# repeaters
# Trunk wires longer than the repeater step are cut into equal segments by repeaters of the trunk buffer.
# Both wires of a tap are equally long, so the segments keep the branches equal.
set repeaters 0
dict for {name inst} $trunk {
    set net [[$inst findITerm Y] getNet]
    lassign [pin_xy [$inst findITerm Y]] from_x
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![string match trunk_* [[$load getInst] getName]] || [string match trunk_always* [[$load getInst] getName]]} {
            continue
        }
        lassign [pin_xy $load] to_x
        set segments [expr {int(ceil(abs($to_x - $from_x) / $trunk_repeat_step))}]
        set upstream $net
        for {set index 1} {$index < $segments} {incr index} {
            set next [odb::dbNet_create $block trunk_${name}_[[$load getInst] getName]_${index}_clock]
            set repeater [new_buffer trunk_${name}_[[$load getInst] getName]_$index $trunk_buffer $upstream $next]
            place_in_spine $repeater [expr {$from_x + ($to_x - $from_x) * $index / $segments}] 1
            set upstream $next
            incr repeaters
        }
        if {$upstream ne $net} {
            $load disconnect
            $load connect $upstream
        }
    }
}
puts "clock trunk: $repeaters repeaters"

set root_input [[dict get $trunk $root_tap] findITerm A]
set old [$root_input getNet]
$root_input disconnect
odb::dbNet_destroy $old
$root_input connect $root_net

# ungated registers by column
set ungated 0
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq [dict get $trunk $root_tap]} {
        continue
    }
    set x [inst_x [$iterm getInst]]
    set nearest [lindex [lsort -real -index 0 [lmap column [dict keys $columns] {
        list [expr {abs($x - [dict get $columns $column x])}] $column
    }]] 0 1]
    $iterm disconnect
    $iterm connect [$block findNet always_on$nearest]
    incr ungated
}
global_connect
puts "clock trunk: [dict size $trunk] buffers, $ungated ungated clock pins on the column branches"
set fixed_cells {}
foreach inst [$block getInsts] {
    if {[$inst getRegion] eq $spine || [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        lappend fixed_cells $inst
    }
}

# partition branches
# A port gate's only sink is its partition's clk_fab pin, about 90 um south of the spine. One buffer beside the
# gate drives that wire, where the tree builder would put two levels ahead of the partition's own tree.
foreach column [dict keys $columns] {
    set gate [dict get $columns $column port]
    set gated_net [[$gate findITerm GCLK] getNet]
    set pin_net [odb::dbNet_create $block port${column}_fab_clock]
    set partition_pin [[$block findInst u_port$column] findITerm clk_fab]
    $partition_pin disconnect
    $partition_pin connect $pin_net
    set driver [new_buffer port${column}_fab_driver $partition_clock_buffer $gated_net $pin_net]
    place_in_spine $driver [inst_x $gate] 3
}
global_connect

# leaf trees
set leaf_nets {}
foreach column [dict keys $columns] {
    lappend leaf_nets [get_nets [[[[dict get $columns $column bank] findITerm GCLK] getNet] getName]]
    lappend leaf_nets [get_nets always_on$column]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -clk_nets $leaf_nets

# leaf buffers in their sinks' regions
# The tree builder puts no cell into an exclusive region, so the legalizer carried the leaf buffers of each bank
# out of its fence, up to 30 um from their registers. A sink whose region differs from the rest of its leaf
# moves to the nearest leaf of its own region in the same tree, if one lies within reach, and every leaf
# buffer then stands at the centre of its sinks, in their region.
proc region_name {inst} {
    set region [$inst getRegion]
    expr {$region eq "NULL" ? "" : [$region getName]}
}

proc sink_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc leaf_region {net} {
    set counts [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict incr counts [region_name [$iterm getInst]]
        }
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

set tree_leaves {}
set leaf_regions [dict create]
set leaf_trees [dict create]
foreach net $leaf_nets {
    foreach leaf [lindex [branch [$block findNet [get_full_name $net]]] 1] {
        lappend tree_leaves $leaf
        dict set leaf_regions $leaf [leaf_region $leaf]
        dict set leaf_trees $leaf $net
    }
}
set moved 0
foreach net $tree_leaves {
    foreach iterm [$net getITerms] {
        set region [region_name [$iterm getInst]]
        if {![$iterm isInputSignal] || $region eq [dict get $leaf_regions $net]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set best ""
        set distance [expr {$clock_leaf_reach * $dbu}]
        foreach other $tree_leaves {
            if {[dict get $leaf_regions $other] ne $region || [dict get $leaf_trees $other] ne [dict get $leaf_trees $net]} {
                continue
            }
            lassign [sink_centre [lmap load [$other getITerms] {if {[$load isInputSignal]} {set load} else continue}]] x y
            set far [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$far < $distance} {
                set distance $far
                set best $other
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
set joined 0
foreach net $tree_leaves {
    set sinks [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set driver [[$net getFirstOutput] getInst]
    lassign [sink_centre $sinks] x y
    set width [[$driver getMaster] getWidth]
    $driver setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
    set region [$block findRegion [dict get $leaf_regions $net]]
    if {[dict get $leaf_regions $net] ne "" && [$driver getRegion] eq "NULL"} {
        $region addInst $driver
        incr joined
    }
}
detailed_placement
puts "clock leaves: $moved sinks moved to a leaf of their region, $joined leaf buffers joined a region"

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# srams on the register trees
# Each SRAM clock pin gets a buffer of its own beside it, in parallel with the leaf buffer of its bank tree
# that stands nearest. Hung on that leaf's net, its pin and 60 um of wire had slowed the leaf's registers.
dict for {bank pins} $srams {
    set leaves [lindex [branch [[[dict get $columns $bank bank] findITerm GCLK] getNet]] 1]
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set best ""
        set distance 1e9
        foreach net $leaves {
            lassign [pin_xy [$net getFirstOutput]] x0 y0
            set far [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$far < $distance} {
                set distance $far
                set best $net
            }
        }
        set leaf_buffer [[$best getFirstOutput] getInst]
        set name [[$pin getInst] getName]_clock
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] [string map {. _ / _} $name]]
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        [$buffer findITerm Y] connect [odb::dbNet_create $block [string map {. _ / _} $name]_net]
        $pin connect [[$buffer findITerm Y] getNet]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$block findRegion bank$bank] addInst $buffer
        puts [format "sram %s beside %s, %.1f um from it" [[$pin getInst] getName] [$leaf_buffer getName] $distance]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# branch balance
# Every branch is matched at the slow corner to the latest one by buffers ahead of its root. A partition pin
# counts with the partition's own fab tree, so that its registers meet the top's.
proc sample {pins} {
    set step [expr {max(1, [llength $pins] / 60)}]
    set picked {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend picked [lindex $pins $index]
    }
    return $picked
}

proc mean_arrival {group} {
    global groups partition_tree
    branch_mean $group [sample [dict get $groups $group pins]] $partition_tree
}

set partition_tree [partition_tree]
set groups [trunk_groups]
set means [dict map {group info} $groups {mean_arrival $group}]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "clock branches before balance: %s" [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] ", "]]

dict for {group info} $groups {
    set count 0
    set column [string index $group end]
    while {$target - [dict get $means $group] > $clock_pad_step / 2 && $count < 12} {
        set root [dict get $info root]
        set buffer [odb::dbInst_create $block [$db findMaster $clock_pad_buffer] ${group}_pad$count]
        set net [odb::dbNet_create $block ${group}_pad${count}_clock]
        set upstream [$root getNet]
        $root disconnect
        $root connect $net
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        place_in_spine $buffer [dict get $columns $column x] 3
        global_connect
        estimate_parasitics -placement
        dict set means $group [mean_arrival $group]
        incr count
    }
    puts [format "clock branch %s: %d pad buffers, mean arrival %.1f ps against %.1f ps" $group $count [dict get $means $group] $target]
}
estimate_parasitics -placement

# link output launch leaves
# The registers that launch the link outputs hang on late leaves of their column's always-on tree. A leaf that
# launches a path under the slack limit takes the low-threshold twin of its buffer, so that they launch earlier.
set launch_leaves {}
foreach path [find_timing_paths -path_delay max -to [get_ports {west_out_* east_out_*}] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $link_leaf_slack] {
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
puts "link output launch leaves: [dict size $launch_leaves] to the low threshold"

foreach inst $fixed_cells {
    $inst setDoNotTouch 1
}

# Repairs after this stage would size the leaf trees for setup and area, past the slew that they were built to.
foreach net $leaf_nets {
    set queue [list [$block findNet [get_full_name $net]]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
}

set clock_groups [dict create clk_fab [dict map {group info} $groups {dict get $info pins}]]
report_trunk $build/6_cts_trunk.rpt
