{
  "top": "wgs_top",
  "files": [
    "rtl/wgs_pkg.v",
    "rtl/wgs_sram_64x256.v",
    "rtl/wgs_sram_128x64.v",
    "rtl/wgs_clock_gate.v",
    "rtl/wgs_sync.v",
    "rtl/wgs_reset_sync.v",
    "rtl/wgs_bank_cfg.v",
    "rtl/wgs_bank_nodes.v",
    "rtl/wgs_bank_read.v",
    "rtl/wgs_bank_select.v",
    "rtl/wgs_bank_wbuf.v",
    "rtl/wgs_bank.v",
    "rtl/wgs_resv_batch.v",
    "rtl/wgs_resv_cfg.v",
    "rtl/wgs_resv_desc.v",
    "rtl/wgs_resv_ledger.v",
    "rtl/wgs_resv_release.v",
    "rtl/wgs_resv.v",
    "rtl/wgs_regif.v",
    "rtl/wgs_top_cfg.v",
    "rtl/wgs_top_dispatch.v",
    "rtl/wgs_top_egress.v",
    "rtl/wgs_top_ingress.v",
    "rtl/wgs_top_passthrough.v",
    "rtl/wgs_top_reset.v",
    "rtl/wgs_top_steer.v",
    "rtl/wgs_top.v"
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
      "model/wgs_model.sv",
      "tb/wgs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +workload_seeds=1,13,16",
      "+test=random +random_seeds=1,2",
      "+test=latency,launch",
      "+test=errors",
      "+test=reset",
      "+test=regreset",
      "+test=registers",
      "+test=passthrough",
      "+test=review",
      "+test=stress",
      "+test=models"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wgs_model.sv",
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
