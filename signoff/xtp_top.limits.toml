kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["sx_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["hs0_*", "hs1_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rb_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_hard_sector_cycles"
max = 128

[[goal]]
figure = "bench_extrinsic_sector_cycles"
max = 128

[[goal]]
figure = "bench_extrinsic_latency_cycles"
max = 8

[[goal]]
figure = "soft_update_lane_cycles"
value = "bench_soft_sector_cycles * bench_soft_lanes"
max = 16384

# outline of four slices in a row at channels of at most 12 um, about 1.3:1
[[goal]]
figure = "die_area_um2"
max = 170000
