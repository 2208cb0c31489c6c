kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk_scan*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
min = 5610
max = 5840

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"
