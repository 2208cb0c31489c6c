# New buffers join no region, and the legalizer would carry those that a repair puts inside an exclusive
# region out of it, tens of microns from their nets. Each one that stands in a region's box joins it.
proc refill_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach item $boxes {
            lassign $item region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $region addInst $inst
                incr count
                break
            }
        }
    }
    puts "region refill: $count cells"
}
