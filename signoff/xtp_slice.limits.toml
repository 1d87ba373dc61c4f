kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.4
size_ratio = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_128x64 = 2.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 53% utilization, 1:2, all instances with the eight macros over the core
[[goal]]
figure = "die_area_um2"
max = 17500
