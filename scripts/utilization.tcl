set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# placed cells and taps, no fill or decap, plus macro footprints
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [string match "DECAP*" [$master getName]] || [string match "FILL*" [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts [format "utilization core_um2 %.1f cells %d cell_um2 %.1f macro_um2 %.1f percent %.2f" \
    $core_area $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
