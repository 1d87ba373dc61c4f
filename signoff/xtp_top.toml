include = ["signoff/xtp_top.limits.toml", "signoff/xtp_top.bumps.toml"]
design = "designs/xtp_top.json"

# the top holds about 34,000 cells and four hardened slices, so every tool gets more time
patience = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/xtp_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/xtp_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for its scan twin and stitches the top's chains after synthesis; the slices' chains come out of their own layout"

# the hardened slice, by its views from the routed slice and its own sign-off run
[[macro]]
name = "xtp_slice"
lef = "build/xtp_slice/xtp_slice.lef"
gds = "build/xtp_slice/xtp_slice.gds"
report = "build/signoff/xtp_slice/report.json"
lib = { slow = "build/xtp_slice/xtp_slice_ss.lib", typical = "build/xtp_slice/xtp_slice_tt.lib", fast = "build/xtp_slice/xtp_slice_ff.lib" }

[files]
synth = "build/xtp_top/1_synth.v"
odb = "build/xtp_top/9_final.odb"
gds = "build/xtp_top/xtp_top.gds"

# the bump feed points are committed with the configuration and must equal those of the built grid
[[rebuilt]]
committed = "signoff/xtp_top.bumps.toml"
built = "build/xtp_top/bumps.toml"
