source flow/read.tcl
read_stage 1_floorplan

source flow/$design/pdn.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build/2_pdn.odb
