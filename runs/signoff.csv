name,figure,value
hxu_port,bench_bank_cycles_per_row,65.04
hxu_port,bench_cycles,5352
hxu_port,bench_idle_end_ns,4719.5
hxu_port,bench_idle_start_ns,4419.5
hxu_port,cell_area_um2,3552.4
hxu_port,core_area_um2,5570.96
hxu_port,die_area_um2,5727.55
hxu_port,excepted_endpoints,3420
hxu_port,exceptions,18
hxu_port,hold_slack_ns,0.015172
hxu_port,max_delays_ns,11.909
hxu_port,period_ns,1
hxu_port,power_mw,9.97312
hxu_port,setup_slack_ns,0.022844
hxu_port,synth_cells,18760
hxu_port,timed_endpoints,21862
hxu_port,wire_length_um,141860
