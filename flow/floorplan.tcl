source flow/read.tcl

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

source flow/$design/floorplan.tcl

write_db $build/1_floorplan.odb
