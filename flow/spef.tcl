set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_db $::env(FINAL_DB)
source $platform/setRC.tcl

# The kit's rules hold a single process model, so the slow and the fast file carry the same extraction and
# the corners differ in their cell views alone.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stem [expr {[info exists ::env(SPEF_STEM)] ? $::env(SPEF_STEM) : "final"}]
foreach corner $::env(SPEF_CORNERS) {
    write_spef $build/${stem}_$corner.spef
}
