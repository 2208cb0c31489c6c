set view $::env(VIEW)
set ::clock_tree_built 1
source flow/read.tcl

if {$view eq "lef"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
    # one corner in the session, as a model written with several gets the slow clock-to-output at every corner
    read_stage final
    set_propagated_clock [all_clocks]
    read_spef $build/final_flat.spef
    write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
}
