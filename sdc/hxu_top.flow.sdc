# Constraints that the top's layout stages add to hxu_top.func.sdc. Sign-off and flat timing read
# hxu_top.func.sdc alone.
#
# The partition's timing view counts its own clk_core tree into each input's setup arc, since the arc runs
# from the pin to a register whose clock comes that much later. The crossings from clk_fab into a partition are
# bounded with -ignore_clock_latency, so at this level the tree inside the partition drops out of the bound
# and the top reads each such path earlier than it is by that tree. Flat timing reads the whole path, and
# found the configuration strobe 40.7 ps over its bound into partition 7 (run signoff_0950a58). The layout
# stages bound these crossings by the bound less the earliest clk_core arrival inside the partition at SS,
# from the partition's clock tree report, so that the repairs work to the flat path. The bound is the 900 ps
# of hxu_top.func.sdc. This is tighter than the sign-off constraint, never looser.
set earliest [lindex [dict get [tree_report_figures $::env(PARTITION_TREE) clk_core all] ss] 0]
for {set core 0} {$core < 8} {incr core} {
    set_max_delay [expr {900 - $earliest}] -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core$core]
}
