kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.48148
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "adc*_clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "adc*_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "adc*_data*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "eq*"
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_lane_msps"
min = 26562.5

[[goal]]
figure = "die_area_um2"
max = 134150
