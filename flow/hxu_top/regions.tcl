# The logic of each bank stays in its gap between the SRAMs, and that of each link in its link region; no
# other cell is placed there. The configuration registers and the first copy of a forwarded packet join the
# west link, whose head they read, and the relay joins the east link, where east_out leaves. Each end's copy
# of the fab reset stands with its link.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fence {name box patterns} {
    set block [ord::get_db_block]
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]] && ![$inst isFixed]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells"
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

# bank gaps, between each bank's two SRAMs and under the trunk spine
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
set srams {}
set partitions {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {lappend srams $inst}
        hxu_port {lappend partitions $inst}
    }
}
foreach inst $srams {
    regexp {u_bank(\d+)} [$inst getName] -> bank
    dict lappend bank_srams $bank [box_um $inst]
}
dict for {bank boxes} $bank_srams {
    lassign [lsort -real -index 0 $boxes] west east
    set gap [list [expr {[lindex $west 2] + $macro_halo}] [expr {[lindex $west 1] - $bank_channel + $macro_halo}] \
        [expr {[lindex $east 0] - $macro_halo}] [lindex $west 3]]
    fence bank$bank $gap [list "^u_bank$bank\[./\]"]
}

# link regions, at the ends of the partition row
# Each region stands a strip above the south edge, and holds the link's capture registers and output
# buffers too, whose flops face the pins directly. Gates left between registers and pins (the reset terms
# of the ready and error outputs) are not members, so they are placed in that strip beside the pins rather
# than outside the region far above them. The link columns above the regions stay free.
set row_boxes [lsort -real -index 0 [lmap inst $partitions {box_um $inst}]]
set spine_bottom [expr {[tcl::mathfunc::max {*}[lmap box [dict values $bank_srams] {lindex $box 0 3}]] + $macro_halo}]
set link_bottom [expr {[lindex $core_box 1] + $link_pin_strip}]
set link_top [expr {min($link_bottom + $link_height, $spine_bottom)}]
fence link_west [list [lindex $core_box 0] $link_bottom [expr {[lindex $row_boxes 0 0] - $macro_halo}] $link_top] \
    {{^u_link_west[./]} {^u_west_capture[./]} {^u_west_skid[./]} {^u_config\.(?!middle_|relay_|west_copy_)} \
    {^west_reset_n}}
fence link_east [list [expr {[lindex $row_boxes end 2] + $macro_halo}] $link_bottom [lindex $core_box 2] $link_top] \
    {{^u_link_east[./]} {^u_east_capture[./]} {^u_east_skid[./]} {^u_config\.relay_} {^east_reset_n} \
    {^packet_waiting_east_q}}

# middle stages, in the free column between banks 3 and 4
# Every register stage that carries a packet, the configuration or the apply window across the die stops
# here, so that no stage spans more than half the die. The region stands a strip above the partition row,
# because the east pins of partition 3 and the west pins of partition 4 lie under it. Standing on the row, it
# had kept the cells at those pins out, and their wires detoured round it (13 fF for 6 um).
set middle_west [expr {[tcl::mathfunc::max {*}[lmap box [dict get $bank_srams 3] {lindex $box 2}]] + $macro_halo}]
set middle_east [expr {[tcl::mathfunc::min {*}[lmap box [dict get $bank_srams 4] {lindex $box 0}]] - $macro_halo}]
set middle_centre [expr {($middle_west + $middle_east) / 2}]
set middle_bottom [expr {[lindex $row_boxes 0 3] + $macro_halo + $middle_pin_strip}]
fence middle [list [expr {$middle_centre - $middle_width / 2}] $middle_bottom \
    [expr {$middle_centre + $middle_width / 2}] [expr {$middle_bottom + $middle_height}]] \
    {{^u_config\.middle_} {^packet_waiting_q} {^u_tracker\.apply_due_q}}

# trunk spine, kept empty for the clock trunk
# The placer keeps other cells out of a region only when it has members, so the fixed cells of the fab
# clock mux join it.
fence spine [list [lindex $core_box 0] $spine_bottom [lindex $core_box 2] [lindex $core_box 3]] {}
foreach inst [$block getInsts] {
    if {[string match u_fab_clock_mux/* [$inst getName]] && [$inst getRegion] eq "NULL"} {
        [$block findRegion spine] addInst $inst
    }
}
