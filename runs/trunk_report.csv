corner,quantity,object,value,unit,sinks
ss,arrival_early,u_gate_port0/u_cell/CLK,212.3,ps,1
ss,arrival_late,u_gate_port0/u_cell/CLK,251.5,ps,1
ss,arrival_early,u_gate_bank0/u_cell/CLK,259.8,ps,1
ss,arrival_late,u_gate_bank0/u_cell/CLK,307.5,ps,1
ss,arrival_early,u_port0/clk_fab,275.1,ps,1
ss,arrival_late,u_port0/clk_fab,325.9,ps,1
ss,arrival_early,u_gate_port1/u_cell/CLK,212.1,ps,1
ss,arrival_late,u_gate_port1/u_cell/CLK,251.3,ps,1
ss,arrival_early,u_gate_bank1/u_cell/CLK,259.8,ps,1
ss,arrival_late,u_gate_bank1/u_cell/CLK,307.5,ps,1
ss,arrival_early,u_port1/clk_fab,275.1,ps,1
ss,arrival_late,u_port1/clk_fab,325.8,ps,1
ss,arrival_early,u_gate_port2/u_cell/CLK,212.8,ps,1
ss,arrival_late,u_gate_port2/u_cell/CLK,252.1,ps,1
ss,arrival_early,u_gate_bank2/u_cell/CLK,240.7,ps,1
ss,arrival_late,u_gate_bank2/u_cell/CLK,285.4,ps,1
ss,arrival_early,u_port2/clk_fab,275.2,ps,1
ss,arrival_late,u_port2/clk_fab,326.0,ps,1
ss,arrival_early,u_gate_port3/u_cell/CLK,212.6,ps,1
ss,arrival_late,u_gate_port3/u_cell/CLK,251.8,ps,1
ss,arrival_early,u_gate_bank3/u_cell/CLK,240.5,ps,1
ss,arrival_late,u_gate_bank3/u_cell/CLK,285.2,ps,1
ss,arrival_early,u_port3/clk_fab,275.3,ps,1
ss,arrival_late,u_port3/clk_fab,326.1,ps,1
ss,arrival_early,u_gate_port4/u_cell/CLK,211.8,ps,1
ss,arrival_late,u_gate_port4/u_cell/CLK,250.9,ps,1
ss,arrival_early,u_gate_bank4/u_cell/CLK,239.7,ps,1
ss,arrival_late,u_gate_bank4/u_cell/CLK,284.3,ps,1
ss,arrival_early,u_port4/clk_fab,274.5,ps,1
ss,arrival_late,u_port4/clk_fab,325.2,ps,1
ss,arrival_early,u_gate_port5/u_cell/CLK,211.7,ps,1
ss,arrival_late,u_gate_port5/u_cell/CLK,250.8,ps,1
ss,arrival_early,u_gate_bank5/u_cell/CLK,259.3,ps,1
ss,arrival_late,u_gate_bank5/u_cell/CLK,306.9,ps,1
ss,arrival_early,u_port5/clk_fab,274.7,ps,1
ss,arrival_late,u_port5/clk_fab,325.4,ps,1
ss,arrival_early,u_gate_port6/u_cell/CLK,210.1,ps,1
ss,arrival_late,u_gate_port6/u_cell/CLK,249.0,ps,1
ss,arrival_early,u_gate_bank6/u_cell/CLK,277.2,ps,1
ss,arrival_late,u_gate_bank6/u_cell/CLK,327.4,ps,1
ss,arrival_early,u_port6/clk_fab,272.9,ps,1
ss,arrival_late,u_port6/clk_fab,323.5,ps,1
ss,arrival_early,u_gate_port7/u_cell/CLK,209.9,ps,1
ss,arrival_late,u_gate_port7/u_cell/CLK,248.7,ps,1
ss,arrival_early,u_gate_bank7/u_cell/CLK,237.8,ps,1
ss,arrival_late,u_gate_bank7/u_cell/CLK,282.2,ps,1
ss,arrival_early,u_port7/clk_fab,272.5,ps,1
ss,arrival_late,u_port7/clk_fab,322.9,ps,1
ss,clk_fab_insertion,block,566.5,ps,24714
ss,clk_fab_earliest,block,416.4,ps,24714
ss,clk_fab_skew,block,69.5,ps,24714
ss,clk_core_insertion,u_port0,318.0,ps,2547
ss,clk_core_earliest,u_port0,213.4,ps,2547
ss,clk_core_skew,u_port0,51.0,ps,2547
ss,clk_core_insertion,u_port1,318.0,ps,2547
ss,clk_core_earliest,u_port1,213.4,ps,2547
ss,clk_core_skew,u_port1,51.0,ps,2547
ss,clk_core_insertion,u_port2,318.0,ps,2547
ss,clk_core_earliest,u_port2,213.4,ps,2547
ss,clk_core_skew,u_port2,51.0,ps,2547
ss,clk_core_insertion,u_port3,318.2,ps,2547
ss,clk_core_earliest,u_port3,213.6,ps,2547
ss,clk_core_skew,u_port3,51.0,ps,2547
ss,clk_core_insertion,u_port4,318.0,ps,2547
ss,clk_core_earliest,u_port4,213.4,ps,2547
ss,clk_core_skew,u_port4,51.0,ps,2547
ss,clk_core_insertion,u_port5,318.0,ps,2547
ss,clk_core_earliest,u_port5,213.4,ps,2547
ss,clk_core_skew,u_port5,51.0,ps,2547
ss,clk_core_insertion,u_port6,318.0,ps,2547
ss,clk_core_earliest,u_port6,213.4,ps,2547
ss,clk_core_skew,u_port6,51.0,ps,2547
ss,clk_core_insertion,u_port7,318.3,ps,2547
ss,clk_core_earliest,u_port7,213.6,ps,2547
ss,clk_core_skew,u_port7,51.0,ps,2547
ff,arrival_early,u_gate_port0/u_cell/CLK,127.0,ps,1
ff,arrival_late,u_gate_port0/u_cell/CLK,150.8,ps,1
ff,arrival_early,u_gate_bank0/u_cell/CLK,151.7,ps,1
ff,arrival_late,u_gate_bank0/u_cell/CLK,179.7,ps,1
ff,arrival_early,u_port0/clk_fab,159.3,ps,1
ff,arrival_late,u_port0/clk_fab,188.5,ps,1
ff,arrival_early,u_gate_port1/u_cell/CLK,126.8,ps,1
ff,arrival_late,u_gate_port1/u_cell/CLK,150.6,ps,1
ff,arrival_early,u_gate_bank1/u_cell/CLK,151.7,ps,1
ff,arrival_late,u_gate_bank1/u_cell/CLK,179.7,ps,1
ff,arrival_early,u_port1/clk_fab,159.1,ps,1
ff,arrival_late,u_port1/clk_fab,188.4,ps,1
ff,arrival_early,u_gate_port2/u_cell/CLK,127.6,ps,1
ff,arrival_late,u_gate_port2/u_cell/CLK,151.5,ps,1
ff,arrival_early,u_gate_bank2/u_cell/CLK,142.2,ps,1
ff,arrival_late,u_gate_bank2/u_cell/CLK,168.8,ps,1
ff,arrival_early,u_port2/clk_fab,159.7,ps,1
ff,arrival_late,u_port2/clk_fab,189.0,ps,1
ff,arrival_early,u_gate_port3/u_cell/CLK,127.4,ps,1
ff,arrival_late,u_gate_port3/u_cell/CLK,151.2,ps,1
ff,arrival_early,u_gate_bank3/u_cell/CLK,142.1,ps,1
ff,arrival_late,u_gate_bank3/u_cell/CLK,168.7,ps,1
ff,arrival_early,u_port3/clk_fab,159.6,ps,1
ff,arrival_late,u_port3/clk_fab,188.9,ps,1
ff,arrival_early,u_gate_port4/u_cell/CLK,126.9,ps,1
ff,arrival_late,u_gate_port4/u_cell/CLK,150.7,ps,1
ff,arrival_early,u_gate_bank4/u_cell/CLK,141.5,ps,1
ff,arrival_late,u_gate_bank4/u_cell/CLK,168.0,ps,1
ff,arrival_early,u_port4/clk_fab,159.1,ps,1
ff,arrival_late,u_port4/clk_fab,188.3,ps,1
ff,arrival_early,u_gate_port5/u_cell/CLK,126.8,ps,1
ff,arrival_late,u_gate_port5/u_cell/CLK,150.6,ps,1
ff,arrival_early,u_gate_bank5/u_cell/CLK,151.6,ps,1
ff,arrival_late,u_gate_bank5/u_cell/CLK,179.5,ps,1
ff,arrival_early,u_port5/clk_fab,159.1,ps,1
ff,arrival_late,u_port5/clk_fab,188.3,ps,1
ff,arrival_early,u_gate_port6/u_cell/CLK,125.1,ps,1
ff,arrival_late,u_gate_port6/u_cell/CLK,148.7,ps,1
ff,arrival_early,u_gate_bank6/u_cell/CLK,159.9,ps,1
ff,arrival_late,u_gate_bank6/u_cell/CLK,189.0,ps,1
ff,arrival_early,u_port6/clk_fab,157.5,ps,1
ff,arrival_late,u_port6/clk_fab,186.5,ps,1
ff,arrival_early,u_gate_port7/u_cell/CLK,124.9,ps,1
ff,arrival_late,u_gate_port7/u_cell/CLK,148.4,ps,1
ff,arrival_early,u_gate_bank7/u_cell/CLK,139.6,ps,1
ff,arrival_late,u_gate_bank7/u_cell/CLK,165.9,ps,1
ff,arrival_early,u_port7/clk_fab,157.1,ps,1
ff,arrival_late,u_port7/clk_fab,186.0,ps,1
ff,clk_fab_insertion,block,341.2,ps,24714
ff,clk_fab_earliest,block,240.1,ps,24714
ff,clk_fab_skew,block,54.6,ps,24714
ff,clk_core_insertion,u_port0,182.5,ps,2547
ff,clk_core_earliest,u_port0,119.3,ps,2547
ff,clk_core_skew,u_port0,34.7,ps,2547
ff,clk_core_insertion,u_port1,182.5,ps,2547
ff,clk_core_earliest,u_port1,119.3,ps,2547
ff,clk_core_skew,u_port1,34.7,ps,2547
ff,clk_core_insertion,u_port2,182.5,ps,2547
ff,clk_core_earliest,u_port2,119.3,ps,2547
ff,clk_core_skew,u_port2,34.7,ps,2547
ff,clk_core_insertion,u_port3,182.6,ps,2547
ff,clk_core_earliest,u_port3,119.4,ps,2547
ff,clk_core_skew,u_port3,34.7,ps,2547
ff,clk_core_insertion,u_port4,182.5,ps,2547
ff,clk_core_earliest,u_port4,119.3,ps,2547
ff,clk_core_skew,u_port4,34.7,ps,2547
ff,clk_core_insertion,u_port5,182.5,ps,2547
ff,clk_core_earliest,u_port5,119.3,ps,2547
ff,clk_core_skew,u_port5,34.7,ps,2547
ff,clk_core_insertion,u_port6,182.5,ps,2547
ff,clk_core_earliest,u_port6,119.3,ps,2547
ff,clk_core_skew,u_port6,34.7,ps,2547
ff,clk_core_insertion,u_port7,182.6,ps,2547
ff,clk_core_earliest,u_port7,119.4,ps,2547
ff,clk_core_skew,u_port7,34.7,ps,2547
power,sustained_power,standard_cells,123.236,mW,45074
power,idle_power,standard_cells,7.071,mW,45074
power,idle_ratio,standard_cells,0.0574,share,45074
