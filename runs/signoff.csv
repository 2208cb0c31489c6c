name,figure,value
hxu_port,bench_bank_cycles_per_row,64.48
hxu_port,bench_cycles,34107
hxu_port,bench_idle_end_ns,33503.5
hxu_port,bench_idle_start_ns,33203.5
hxu_port,cell_area_um2,3617.18
hxu_port,core_area_um2,5570.96
hxu_port,die_area_um2,5727.55
hxu_port,excepted_endpoints,3516
hxu_port,exceptions,18
hxu_port,hold_slack_ns,0.014909
hxu_port,max_delays_ns,12.638
hxu_port,period_ns,1
hxu_port,power_mw,11.3723
hxu_port,setup_slack_ns,0.008586
hxu_port,synth_cells,18852
hxu_port,timed_endpoints,21934
hxu_port,wire_length_um,142686
hxu_top,bench_bank_cycles_per_row,64.48
hxu_top,bench_cycles,34107
hxu_top,bench_idle_end_ns,33503.5
hxu_top,bench_idle_start_ns,33203.5
hxu_top,cell_area_um2,9123.45
hxu_top,core_area_um2,146585
hxu_top,die_area_um2,147740
hxu_top,excepted_endpoints,7242
hxu_top,exceptions,19
hxu_top,hold_slack_ns,0.010016
hxu_top,max_delays_ns,12.638
hxu_top,period_ns,1
hxu_top,power_mw,225.466
hxu_top,setup_slack_ns,0.017403
hxu_top,synth_cells,29920
hxu_top,timed_endpoints,39172
hxu_top,wire_length_um,1.58217e+06
