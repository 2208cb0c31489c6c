kind = "block"
kit = "asap7"
cells = 34000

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

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["west*", "east*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["west*", "east*"]
load_ff = 15.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_bank_cycles_per_row"
max = 66.0

[[goal]]
figure = "die_area_um2"
min = 142300
max = 148000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
