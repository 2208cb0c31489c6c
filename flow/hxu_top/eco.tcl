set ::clock_tree_built 1
source flow/read.tcl
source flow/hxu_top/ports.tcl
source flow/hxu_top/refill.tcl
source flow/hxu_top/wires.tcl
read_stage 8_route
set_propagated_clock [all_clocks]
read_spef -corner ss $build/8_route_ss.spef
read_spef -corner ff $build/8_route_ff.spef
report_clock_slack $build/9_eco_before.rpt

global_route -start_incremental
set shapes_before [net_shapes]

# branch balance on the routed wires
# The clock tree stage matches every branch to the latest one by pad buffers on estimated wires. Read on the
# extracted wires, a branch whose mean arrival at the slow corner lies more than half a pad step above the
# mean of all branches gives up pads, the one nearest its root first, so that no bank or column stands apart.
source flow/hxu_top/trunk.tcl
set tree [partition_tree]
set groups [trunk_groups]
set means [dict map {group info} $groups {branch_mean $group [dict get $info pins] $tree}]
set target [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
set pads_removed 0
dict for {group info} $groups {
    while {[dict get $means $group] - $target > $clock_pad_step / 2} {
        set root [dict get $info root]
        set pad [[[$root getNet] getFirstOutput] getInst]
        if {![string match ${group}_pad* [$pad getName]]} {
            break
        }
        set upstream [[$pad findITerm A] getNet]
        set padded [[$pad findITerm Y] getNet]
        set gate [$root getInst]
        $gate setDoNotTouch 0
        $root disconnect
        $root connect $upstream
        $gate setDoNotTouch 1
        $pad setDoNotTouch 0
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $padded
        incr pads_removed
        dict set means $group [branch_mean $group [dict get $info pins] $tree]
    }
}
puts [format "eco: %d pad buffers removed, branch means now %s against %.1f ps" $pads_removed \
    [join [lmap {group mean} $means {format "%s %.1f" $group $mean}] ", "] $target]

# hold buffers that setup can no longer afford
# Hold was repaired on estimated wires, against which the link registers' clock came later, measured from the
# top's mean arrival, than it does once routed. Buffers of that repair now sit on slow-corner setup misses with
# hold to spare at the fast corner.
set removed [remove_hold_on_setup_misses $eco_hold_margin $eco_hold_removal_guard $eco_hold_removal_cells]

# one driver for each scan input's wire to its partition
strengthen_port_chains $port_chain_buffer

# setup misses left after the removals
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# hold at both corners after the removals
unset_dont_use [get_lib_cells $hold_cells]
repair_hold_beside_loads $eco_hold_margin
set_dont_use $dont_use_cells

# slew and load on the extracted wires: a partition output that drives 90 um of the top's wire to the middle
# fence read 350 ps against the limit of 320. The router's own repair_design, which also buffers for the
# coupling of neighbouring wires that no limit here asks for, put 13,615 buffers into 11,939 nets for two
# violators, so each net that breaks a limit gets one buffer of its own instead.
repair_limit_violators $slew_buffer $hold_cell_max_wire
refill_regions
detailed_placement
check_placement

# new wires for every net whose pins changed or moved
set stale [destroy_stale_wires $shapes_before]
puts "eco: $removed hold buffers removed, $stale nets routed anew"
route_eco_stage 9_eco 9_eco_timing
source scripts/utilization.tcl
