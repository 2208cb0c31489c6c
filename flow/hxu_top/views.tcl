set platform $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set corner $::env(CORNER)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PARTITION_DB)

# The model is written from the partition's own constraints without its port drivers, because a driving
# cell would be counted into every arc.
foreach sdc $::env(PARTITION_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hxu_port_$corner -cell_name hxu_port $views/hxu_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hxu_port.lef
}
