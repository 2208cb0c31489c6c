# Pins and places of every signal net, to find the wires that an ECO's edits make stale.
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Takes the wires off every net whose pins changed or moved since the given shapes, so that the incremental
# global route and the detailed router route it anew. Returns the number of nets.
proc destroy_stale_wires {shapes_before} {
    set stale 0
    set shapes_after [net_shapes]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $shapes_before $name] && [dict exists $shapes_after $name]
            && [dict get $shapes_before $name] eq [dict get $shapes_after $name]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr stale
        }
    }
    return $stale
}

# Ends an ECO stage: routes the nets whose wires its edits took off, writes the stage's database and
# reports timing on the database's extraction (report names the report file's stem).
proc route_eco_stage {stage report} {
    global build platform signal_layers
    global_route -end_incremental
    detailed_route -output_drc $build/${stage}_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
    check_wiring
    # extraction drops the router's patches, so the database is written first
    write_db $build/$stage.odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_clock_slack $build/$report.rpt
}
