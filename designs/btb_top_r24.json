{
  "top": "btb_top",
  "files": [
    "build/r24/src/rtl/common/btb_pkg.sv",
    "build/r24/src/rtl/common/btb_clock_gate.sv",
    "build/r24/src/rtl/common/btb_reset_sync.sv",
    "build/r24/src/rtl/common/btb_sram_256x128.sv",
    "build/r24/src/rtl/common/btb_sram_256x64.sv",
    "build/r24/src/rtl/way/btb_way.sv",
    "build/r24/src/rtl/way/btb_way_merge.sv",
    "build/r24/src/rtl/way/btb_way_oldest.sv",
    "build/r24/src/rtl/way/btb_way_pub.sv",
    "build/r24/src/rtl/way/btb_way_result.sv",
    "build/r24/src/rtl/top/btb_control.sv",
    "build/r24/src/rtl/top/btb_csr.sv",
    "build/r24/src/rtl/top/btb_dir_table.sv",
    "build/r24/src/rtl/top/btb_fetch.sv",
    "build/r24/src/rtl/top/btb_insertion_policy.sv",
    "build/r24/src/rtl/top/btb_predict.sv",
    "build/r24/src/rtl/top/btb_recent_table.sv",
    "build/r24/src/rtl/top/btb_stats.sv",
    "build/r24/src/rtl/top/btb_top.sv",
    "build/r24/src/rtl/top/btb_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/r24/src/tb/btb_random.sv",
      "build/r24/src/tb/btb_model.sv",
      "build/r24/src/tb/btb_program.sv",
      "build/r24/src/tb/btb_frontend.sv",
      "build/r24/src/tb/btb_tb.sv"
    ],
    "inc": [
      "build/r24/src/tb"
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
      "+test=disable +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r24/src/tb/btb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "btb_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/grade.mk",
    "sdc": [
      "constraints/btb_top_1ghz.func.sdc"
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
