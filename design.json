{
  "top": "btb_top",
  "files": [
    "rtl/common/btb_pkg.sv",
    "rtl/common/btb_clock_gate.sv",
    "rtl/common/btb_reset_sync.sv",
    "rtl/common/btb_sram_256x128.sv",
    "rtl/common/btb_sram_256x64.sv",
    "rtl/way/btb_way.sv",
    "rtl/way/btb_way_merge.sv",
    "rtl/way/btb_way_oldest.sv",
    "rtl/way/btb_way_pub.sv",
    "rtl/way/btb_way_result.sv",
    "rtl/top/btb_control.sv",
    "rtl/top/btb_csr.sv",
    "rtl/top/btb_dir_table.sv",
    "rtl/top/btb_fetch.sv",
    "rtl/top/btb_insertion_policy.sv",
    "rtl/top/btb_predict.sv",
    "rtl/top/btb_recent_table.sv",
    "rtl/top/btb_stats.sv",
    "rtl/top/btb_top.sv",
    "rtl/top/btb_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "tb/btb_random.sv",
      "tb/btb_model.sv",
      "tb/btb_program.sv",
      "tb/btb_frontend.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=redirects",
      "+test=pending",
      "+test=races",
      "+test=buffer",
      "+test=registers",
      "+test=direction",
      "+test=victim",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/btb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "btb_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_top/config.mk",
    "sdc": [
      "constraints/btb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_holdoff_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
