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

# register bits with no field
[[allow]]
what = "constant_output"
names = ["reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has a field at these bits, so they read as zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a field above bit 8, so these bits of a write are ignored"

# register port: the handshake levels cross through two-stage synchronizers, and the data
# stays held until the level that announces it has crossed
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_level", "core_ready_level", "irq_level", "request_level"]
reason = "the register port's handshake and status levels between pclk and clk"

[[crossing]]
scheme = "reset"
from = ["prst_n"]
to = ["u_register_reset.u_sync.stage1_q"]
reason = "prst_n is asynchronous at its pin and is synchronized to pclk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1_q"]
reason = "rst_n is asynchronous at its pin and is synchronized to clk for assertion and release"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_wdata", "request_addr"]
reason = "held in pclk while request_level is high, and taken in clk only after request_level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["response_data"]
reason = "held in clk from the access until the request ends, and taken in pclk only after acknowledge_level has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["u_slice0.soft_lanes"]
reason = "the slice's lane count, a constant fixed when the slice is built, read by the ID register"

[files]
synth = "build/xtp_top/1_synth.v"
odb = "build/xtp_top/9_final.odb"
gds = "build/xtp_top/xtp_top.gds"

# the bump feed points are committed with the configuration and must equal those of the built grid
[[rebuilt]]
committed = "signoff/xtp_top.bumps.toml"
built = "build/xtp_top/bumps.toml"
