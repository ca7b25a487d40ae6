{
  "top": "wgs_top",
  "files": [
    "build/b0/rtl/wgs_pkg.v",
    "build/b0/rtl/wgs_sram_64x256.v",
    "build/b0/rtl/wgs_sram_128x64.v",
    "build/b0/rtl/wgs_clock_gate.v",
    "build/b0/rtl/wgs_sync.v",
    "build/b0/rtl/wgs_reset_sync.v",
    "build/b0/rtl/wgs_bank_cfg.v",
    "build/b0/rtl/wgs_bank_nodes.v",
    "build/b0/rtl/wgs_bank_read.v",
    "build/b0/rtl/wgs_bank_select.v",
    "build/b0/rtl/wgs_bank_wbuf.v",
    "build/b0/rtl/wgs_bank.v",
    "build/b0/rtl/wgs_resv_batch.v",
    "build/b0/rtl/wgs_resv_cfg.v",
    "build/b0/rtl/wgs_resv_desc.v",
    "build/b0/rtl/wgs_resv_ledger.v",
    "build/b0/rtl/wgs_resv_release.v",
    "build/b0/rtl/wgs_resv.v",
    "build/b0/rtl/wgs_regif.v",
    "build/b0/rtl/wgs_top_cfg.v",
    "build/b0/rtl/wgs_top_dispatch.v",
    "build/b0/rtl/wgs_top_egress.v",
    "build/b0/rtl/wgs_top_ingress.v",
    "build/b0/rtl/wgs_top_passthrough.v",
    "build/b0/rtl/wgs_top_reset.v",
    "build/b0/rtl/wgs_top_steer.v",
    "build/b0/rtl/wgs_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wgs_tb",
    "files": [
      "build/b0/model/wgs_model.sv",
      "build/b0/tb/wgs_tb.sv"
    ],
    "inc": [
      "build/b0/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +workload_seeds=1,13,16 +stepping=b0",
      "+test=random +random_seeds=1,2 +stepping=b0",
      "+test=latency,launch +stepping=b0",
      "+test=errors +stepping=b0",
      "+test=reset +stepping=b0",
      "+test=regreset +stepping=b0",
      "+test=registers +stepping=b0",
      "+test=passthrough +stepping=b0",
      "+test=review +stepping=b0",
      "+test=stress +stepping=b0",
      "+test=models +stepping=b0",
      "+test=guard,recursion,commitcheck,b0reset +stepping=b0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/b0/model/wgs_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "wgs_bank",
    "wgs_resv"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wgs_top/config.mk",
    "sdc": [
      "flow/sdc/wgs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_in_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
