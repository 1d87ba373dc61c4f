{
  "top": "xtp_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "prst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "xtp_tb",
    "files": ["model/xtp_model.sv", "tb/xtp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hard", "+test=soft", "+test=recover", "+test=groups", "+test=registers", "+test=core_reset", "+test=port_reset", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/spec.rst",
  "model": "model/xtp_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x128", "xtp_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/xtp_top.tcl", "sdc": ["constraints/xtp_top.sdc"]},
  "goal": {"figure": "bench_hard_sector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Multi-Bit Error Tolerant Caches Using Two-Dimensional Error Coding"]}
}
