source flow/read.tcl
read_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
if {[$scan_port getNet] eq "NULL"} {
    $scan_port connect [odb::dbNet_create $block scan_en]
}
set scan_enable [$scan_port getNet]

# flops take their scan twin under the same name, with SE on scan_en and SI open until stitching
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set region [$inst getRegion]
    set place [expr {[$inst isPlaced] ? [concat [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] : {}}]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] "$name.scan"]
    odb::dbInst_destroy $inst
    $twin rename $name
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    # the twin is a new instance, so it takes the place and the region of the flop it replaces
    if {[llength $place]} {
        lassign $place x y orient status
        $twin setOrient $orient
        $twin setLocation $x $y
        $twin setPlacementStatus $status
    }
    if {$region ne "NULL"} {
        $region addInst $twin
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

write_db $build/3_scan.odb
