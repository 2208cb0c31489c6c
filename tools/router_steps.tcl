# steps of the flow that use the place-and-route tool's own commands

# wiring check of the routed nets (opens, loops, dangling wires)
proc check_routed_wires {} {
    check_wiring
}

# setup and hold repair on extracted wires, each round routed again
proc repair_on_extracted_wires {setup_margin hold_margin} {
    kit_cut_resistance
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}

# extraction handed to the session's timer without a SPEF file
proc extract_for_timer {} {
    kit_cut_resistance
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}
