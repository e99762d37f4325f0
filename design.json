{
  "top": "bohinj_lfs",
  "files": [
    "rtl/lfs_pkg.sv",
    "rtl/lfs_sync.sv",
    "rtl/lfs_reset_sync.sv",
    "rtl/lfs_clock_gate.sv",
    "rtl/lfs_clock_mux.sv",
    "rtl/lfs_sram_256x128.sv",
    "rtl/lfs_sram_64x64.sv",
    "rtl/bohinj_lfs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lfs_tb",
    "files": ["tb/lfs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lfs_reference.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": 256.0},
  "lineage": {"kind": "own", "documents": []}
}
