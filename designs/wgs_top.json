{
  "top": "wgs_top",
  "files": [
    "rtl/wgs_pkg.v",
    "rtl/wgs_sram_64x256.v",
    "rtl/wgs_sram_128x64.v",
    "rtl/wgs_clock_gate.v",
    "rtl/wgs_sync.v",
    "rtl/wgs_reset_sync.v",
    "rtl/wgs_bank.v",
    "rtl/wgs_resv.v",
    "rtl/wgs_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wgs_tb",
    "files": ["tb/wgs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/specification.rst",
  "model": "model/wgs_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/wgs_top/config.mk", "sdc": ["flow/wgs_top/func.sdc"]},
  "goal": {"figure": "bench_records_in_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
