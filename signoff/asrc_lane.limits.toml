kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "adc_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.022]

[[goal]]
figure = "die_area_um2"
max = 12580
