include = "signoff/xtp_top.limits.toml"
design = "designs/xtp_top.json"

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

# the hardened slice, by its views from the placed slice
[[macro]]
name = "xtp_slice"
lef = "build/xtp_slice/xtp_slice.lef"
lib = { slow = "build/xtp_slice/xtp_slice_ss.lib", typical = "build/xtp_slice/xtp_slice_tt.lib", fast = "build/xtp_slice/xtp_slice_ff.lib" }
