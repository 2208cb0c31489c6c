# Functional ECO on the routed top, on the extraction of the layout that it reads (ECO_IN to ECO_OUT). Its
# repairs time their new wires by estimate, and routed they read otherwise: built from c016722, the first
# round left one link ready path at -3.0 ps on OpenSTA with the extracted wires. So the stage runs twice, the
# second time on the extraction of the first.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set ::clock_tree_built 1
source flow/read.tcl
source flow/hxu_top/ports.tcl
source flow/hxu_top/refill.tcl
source flow/hxu_top/wires.tcl
read_stage $eco_in
set_propagated_clock [all_clocks]
read_spef -corner ss $build/${eco_in}_ss.spef
read_spef -corner ff $build/${eco_in}_ff.spef
constraints_on_wires
report_clock_slack $build/${eco_out}_before.rpt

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

# hold at both corners after the removals, within the setup margin: with none, the repair put a buffer of 31 ps
# at SS into the west link's ready path on the layout of c016722 (hold88263), which sign-off then read at
# -4.4 ps of setup with +46.8 ps of hold at FF
unset_dont_use [get_lib_cells $hold_cells]
repair_hold_beside_loads $eco_hold_margin {} $eco_setup_margin
set_dont_use $dont_use_cells

# hold cells on setup misses once more, now that hold is repaired: built from c016722 with the steps above,
# the west link's ready path kept hold63147, which the hold repair had sized to a slower cell, and OpenSTA on the
# extracted wires read that path at -4.2 ps of setup at SS; on the layout of c016722 the same cell's paths had
# 36 ps of hold or more at FF
incr removed [remove_hold_on_setup_misses $eco_hold_margin $eco_hold_removal_guard $eco_hold_removal_cells]

# the short way for each chain output's wire to its port, after the repairs, which would read the joined wire
# by the extraction of one of its parts
shorten_port_output_chains $eco_hold_margin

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
route_eco_stage $eco_out ${eco_out}_timing
source scripts/utilization.tcl
