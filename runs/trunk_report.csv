corner,quantity,object,value,unit,sinks
ss,arrival_early,u_gate_port0/u_cell/CLK,221.6,ps,1
ss,arrival_late,u_gate_port0/u_cell/CLK,254.8,ps,1
ss,arrival_early,u_gate_bank0/u_cell/CLK,253.3,ps,1
ss,arrival_late,u_gate_bank0/u_cell/CLK,292.1,ps,1
ss,arrival_early,u_port0/clk_fab,281.1,ps,1
ss,arrival_late,u_port0/clk_fab,324.8,ps,1
ss,arrival_early,u_gate_port1/u_cell/CLK,222.6,ps,1
ss,arrival_late,u_gate_port1/u_cell/CLK,255.9,ps,1
ss,arrival_early,u_gate_bank1/u_cell/CLK,294.3,ps,1
ss,arrival_late,u_gate_bank1/u_cell/CLK,339.0,ps,1
ss,arrival_early,u_port1/clk_fab,283.3,ps,1
ss,arrival_late,u_port1/clk_fab,327.0,ps,1
ss,arrival_early,u_gate_port2/u_cell/CLK,220.5,ps,1
ss,arrival_late,u_gate_port2/u_cell/CLK,253.7,ps,1
ss,arrival_early,u_gate_bank2/u_cell/CLK,250.8,ps,1
ss,arrival_late,u_gate_bank2/u_cell/CLK,289.6,ps,1
ss,arrival_early,u_port2/clk_fab,279.5,ps,1
ss,arrival_late,u_port2/clk_fab,323.3,ps,1
ss,arrival_early,u_gate_port3/u_cell/CLK,220.1,ps,1
ss,arrival_late,u_gate_port3/u_cell/CLK,253.2,ps,1
ss,arrival_early,u_gate_bank3/u_cell/CLK,270.0,ps,1
ss,arrival_late,u_gate_bank3/u_cell/CLK,311.6,ps,1
ss,arrival_early,u_port3/clk_fab,278.4,ps,1
ss,arrival_late,u_port3/clk_fab,321.9,ps,1
ss,arrival_early,u_gate_port4/u_cell/CLK,216.1,ps,1
ss,arrival_late,u_gate_port4/u_cell/CLK,248.7,ps,1
ss,arrival_early,u_gate_bank4/u_cell/CLK,266.3,ps,1
ss,arrival_late,u_gate_bank4/u_cell/CLK,307.6,ps,1
ss,arrival_early,u_port4/clk_fab,274.6,ps,1
ss,arrival_late,u_port4/clk_fab,317.9,ps,1
ss,arrival_early,u_gate_port5/u_cell/CLK,215.4,ps,1
ss,arrival_late,u_gate_port5/u_cell/CLK,248.0,ps,1
ss,arrival_early,u_gate_bank5/u_cell/CLK,245.7,ps,1
ss,arrival_late,u_gate_bank5/u_cell/CLK,283.9,ps,1
ss,arrival_early,u_port5/clk_fab,274.3,ps,1
ss,arrival_late,u_port5/clk_fab,317.5,ps,1
ss,arrival_early,u_gate_port6/u_cell/CLK,217.6,ps,1
ss,arrival_late,u_gate_port6/u_cell/CLK,250.4,ps,1
ss,arrival_early,u_gate_bank6/u_cell/CLK,268.8,ps,1
ss,arrival_late,u_gate_bank6/u_cell/CLK,310.2,ps,1
ss,arrival_early,u_port6/clk_fab,277.1,ps,1
ss,arrival_late,u_port6/clk_fab,320.3,ps,1
ss,arrival_early,u_gate_port7/u_cell/CLK,216.4,ps,1
ss,arrival_late,u_gate_port7/u_cell/CLK,249.0,ps,1
ss,arrival_early,u_gate_bank7/u_cell/CLK,266.8,ps,1
ss,arrival_late,u_gate_bank7/u_cell/CLK,308.1,ps,1
ss,arrival_early,u_port7/clk_fab,275.6,ps,1
ss,arrival_late,u_port7/clk_fab,318.8,ps,1
ss,clk_fab_insertion,block,569.9,ps,26910
ss,clk_fab_earliest,block,423.7,ps,26910
ss,clk_fab_skew,block,71.6,ps,26910
ss,clk_core_insertion,u_port0,307.8,ps,2548
ss,clk_core_earliest,u_port0,210.2,ps,2548
ss,clk_core_skew,u_port0,52.0,ps,2548
ss,clk_core_insertion,u_port1,307.7,ps,2548
ss,clk_core_earliest,u_port1,210.1,ps,2548
ss,clk_core_skew,u_port1,52.0,ps,2548
ss,clk_core_insertion,u_port2,308.0,ps,2548
ss,clk_core_earliest,u_port2,210.4,ps,2548
ss,clk_core_skew,u_port2,52.0,ps,2548
ss,clk_core_insertion,u_port3,307.8,ps,2548
ss,clk_core_earliest,u_port3,210.3,ps,2548
ss,clk_core_skew,u_port3,52.0,ps,2548
ss,clk_core_insertion,u_port4,307.7,ps,2548
ss,clk_core_earliest,u_port4,210.1,ps,2548
ss,clk_core_skew,u_port4,52.0,ps,2548
ss,clk_core_insertion,u_port5,307.6,ps,2548
ss,clk_core_earliest,u_port5,210.1,ps,2548
ss,clk_core_skew,u_port5,52.0,ps,2548
ss,clk_core_insertion,u_port6,307.9,ps,2548
ss,clk_core_earliest,u_port6,210.3,ps,2548
ss,clk_core_skew,u_port6,52.0,ps,2548
ss,clk_core_insertion,u_port7,308.0,ps,2548
ss,clk_core_earliest,u_port7,210.4,ps,2548
ss,clk_core_skew,u_port7,52.0,ps,2548
ff,arrival_early,u_gate_port0/u_cell/CLK,145.4,ps,1
ff,arrival_late,u_gate_port0/u_cell/CLK,166.8,ps,1
ff,arrival_early,u_gate_bank0/u_cell/CLK,162.3,ps,1
ff,arrival_late,u_gate_bank0/u_cell/CLK,186.6,ps,1
ff,arrival_early,u_port0/clk_fab,177.6,ps,1
ff,arrival_late,u_port0/clk_fab,204.1,ps,1
ff,arrival_early,u_gate_port1/u_cell/CLK,146.5,ps,1
ff,arrival_late,u_gate_port1/u_cell/CLK,167.9,ps,1
ff,arrival_early,u_gate_bank1/u_cell/CLK,184.1,ps,1
ff,arrival_late,u_gate_bank1/u_cell/CLK,211.3,ps,1
ff,arrival_early,u_port1/clk_fab,179.2,ps,1
ff,arrival_late,u_port1/clk_fab,205.8,ps,1
ff,arrival_early,u_gate_port2/u_cell/CLK,144.8,ps,1
ff,arrival_late,u_gate_port2/u_cell/CLK,166.1,ps,1
ff,arrival_early,u_gate_bank2/u_cell/CLK,161.1,ps,1
ff,arrival_late,u_gate_bank2/u_cell/CLK,185.2,ps,1
ff,arrival_early,u_port2/clk_fab,176.8,ps,1
ff,arrival_late,u_port2/clk_fab,203.2,ps,1
ff,arrival_early,u_gate_port3/u_cell/CLK,144.5,ps,1
ff,arrival_late,u_gate_port3/u_cell/CLK,165.6,ps,1
ff,arrival_early,u_gate_bank3/u_cell/CLK,170.8,ps,1
ff,arrival_late,u_gate_bank3/u_cell/CLK,196.2,ps,1
ff,arrival_early,u_port3/clk_fab,176.0,ps,1
ff,arrival_late,u_port3/clk_fab,202.2,ps,1
ff,arrival_early,u_gate_port4/u_cell/CLK,141.2,ps,1
ff,arrival_late,u_gate_port4/u_cell/CLK,162.1,ps,1
ff,arrival_early,u_gate_bank4/u_cell/CLK,167.8,ps,1
ff,arrival_late,u_gate_bank4/u_cell/CLK,192.9,ps,1
ff,arrival_early,u_port4/clk_fab,173.0,ps,1
ff,arrival_late,u_port4/clk_fab,199.0,ps,1
ff,arrival_early,u_gate_port5/u_cell/CLK,140.6,ps,1
ff,arrival_late,u_gate_port5/u_cell/CLK,161.4,ps,1
ff,arrival_early,u_gate_bank5/u_cell/CLK,156.9,ps,1
ff,arrival_late,u_gate_bank5/u_cell/CLK,180.5,ps,1
ff,arrival_early,u_port5/clk_fab,172.5,ps,1
ff,arrival_late,u_port5/clk_fab,198.4,ps,1
ff,arrival_early,u_gate_port6/u_cell/CLK,142.7,ps,1
ff,arrival_late,u_gate_port6/u_cell/CLK,163.7,ps,1
ff,arrival_early,u_gate_bank6/u_cell/CLK,169.7,ps,1
ff,arrival_late,u_gate_bank6/u_cell/CLK,195.1,ps,1
ff,arrival_early,u_port6/clk_fab,174.9,ps,1
ff,arrival_late,u_port6/clk_fab,201.0,ps,1
ff,arrival_early,u_gate_port7/u_cell/CLK,141.4,ps,1
ff,arrival_late,u_gate_port7/u_cell/CLK,162.2,ps,1
ff,arrival_early,u_gate_bank7/u_cell/CLK,168.1,ps,1
ff,arrival_late,u_gate_bank7/u_cell/CLK,193.1,ps,1
ff,arrival_early,u_port7/clk_fab,173.3,ps,1
ff,arrival_late,u_port7/clk_fab,199.2,ps,1
ff,clk_fab_insertion,block,349.7,ps,26910
ff,clk_fab_earliest,block,262.0,ps,26910
ff,clk_fab_skew,block,43.8,ps,26910
ff,clk_core_insertion,u_port0,175.6,ps,2548
ff,clk_core_earliest,u_port0,118.7,ps,2548
ff,clk_core_skew,u_port0,32.9,ps,2548
ff,clk_core_insertion,u_port1,175.5,ps,2548
ff,clk_core_earliest,u_port1,118.7,ps,2548
ff,clk_core_skew,u_port1,32.9,ps,2548
ff,clk_core_insertion,u_port2,175.6,ps,2548
ff,clk_core_earliest,u_port2,118.8,ps,2548
ff,clk_core_skew,u_port2,32.9,ps,2548
ff,clk_core_insertion,u_port3,175.6,ps,2548
ff,clk_core_earliest,u_port3,118.7,ps,2548
ff,clk_core_skew,u_port3,32.9,ps,2548
ff,clk_core_insertion,u_port4,175.5,ps,2548
ff,clk_core_earliest,u_port4,118.7,ps,2548
ff,clk_core_skew,u_port4,32.9,ps,2548
ff,clk_core_insertion,u_port5,175.5,ps,2548
ff,clk_core_earliest,u_port5,118.7,ps,2548
ff,clk_core_skew,u_port5,32.9,ps,2548
ff,clk_core_insertion,u_port6,175.6,ps,2548
ff,clk_core_earliest,u_port6,118.7,ps,2548
ff,clk_core_skew,u_port6,32.9,ps,2548
ff,clk_core_insertion,u_port7,175.6,ps,2548
ff,clk_core_earliest,u_port7,118.8,ps,2548
ff,clk_core_skew,u_port7,32.9,ps,2548
power,sustained_power,standard_cells,127.963,mW,47278
power,idle_power,standard_cells,10.256,mW,47278
power,idle_ratio,standard_cells,0.0802,share,47278
