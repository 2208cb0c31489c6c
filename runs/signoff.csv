name,figure,value
hxu_port,bench_bank_cycles_per_row,65.16
hxu_port,bench_cycles,5363
hxu_port,bench_idle_end_ns,4729.5
hxu_port,bench_idle_start_ns,4429.5
hxu_port,cell_area_um2,3566.76
hxu_port,core_area_um2,5570.96
hxu_port,die_area_um2,5727.55
hxu_port,excepted_endpoints,3480
hxu_port,exceptions,18
hxu_port,hold_slack_ns,0.005441
hxu_port,max_delays_ns,11.909
hxu_port,period_ns,1
hxu_port,power_mw,10.0295
hxu_port,setup_slack_ns,0.017604
hxu_port,synth_cells,18885
hxu_port,timed_endpoints,21916
hxu_port,wire_length_um,144375
