include = "signoff/xtp_slice.limits.toml"
design = "designs/xtp_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# the top's rebuild buffers, simulated in the top-level bench that tests the slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# the slice's own bench sees ext_valid, wr_valid and soft_ready, which the top leaves unread
[[extra_bench]]
top = "xtp_slice_tb"
files = ["tests/unit/xtp_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/xtp_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xtp_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the lane count is a build parameter, read by the top's ID register
[[allow]]
what = "constant_output"
names = ["soft_lanes"]
reason = "soft_lanes carries SOFT_LANES, which is fixed when the slice is built, to the top's ID register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for its scan twin and stitches the chains after synthesis"

[files]
synth = "build/xtp_slice/1_synth.v"
odb = "build/xtp_slice/9_final.odb"
gds = "build/xtp_slice/xtp_slice.gds"

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
