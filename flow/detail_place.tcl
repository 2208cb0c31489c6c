source flow/read.tcl
read_stage 4_gpl

estimate_parasitics -placement

# scan_en reaches every flop and is held by case analysis, which would else keep its net unbuffered
set_max_fanout $max_fanout [current_design]
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slack $build/5_place_timing.rpt
source scripts/utilization.tcl

write_db $build/5_place.odb
write_def $build/5_place.def
