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
