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
    check_routed_wires
    # extraction drops the router's patches, so the database is written first
    write_db $build/$stage.odb
    write_def $build/$stage.def
    extract_for_timer
    constraints_on_wires
    report_clock_slack $build/$report.rpt
}

# The constraints take the reference pin of each port budget at the mean clock arrival (at_mean_arrival) from
# the wires known when they are read. A stage reads them with its database, before the extracted wires, and the
# pin then lies off the mean on them: on the layout of c016722 the ECO stage's pin stood 10.8 ps after the mean
# at SS and 7.8 ps after it at FF, so that it read the link inputs' setup 10.8 ps worse and their hold 7.8 ps
# better than sign-off. Read again on the extracted wires, the stage read the link paths within 0.1 ps of
# sign-off at SS. So a stage reads the constraints again whenever it has read or made an extraction.
proc constraints_on_wires {} {
    read_constraints
    set_propagated_clock [all_clocks]
}
