{
  "top": "xtp_slice",
  "files": ["rtl/xtp_slice*.v", "rtl/xtp_sram_128x64.v", "rtl/xtp_sram_64x256.v", "rtl/xtp_clock_gate.v", "rtl/xtp_sync.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "xtp_tb",
    "files": ["rtl/xtp_top*.v", "rtl/xtp_reset_sync.v", "rtl/xtp_sram_256x128.v", "model/xtp_model.sv", "tb/xtp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=hard", "+test=soft", "+test=recover", "+test=groups", "+test=registers", "+test=core_reset", "+test=port_reset", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/spec.rst",
  "model": "model/xtp_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/xtp_slice.tcl", "sdc": ["constraints/xtp_slice.sdc"]},
  "goal": {"figure": "bench_soft_sector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multi-Bit Error Tolerant Caches Using Two-Dimensional Error Coding"]}
}
