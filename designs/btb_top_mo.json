{
  "top": "btb_top",
  "files": [
    "build/mo/src/rtl/common/btb_pkg.sv",
    "build/mo/src/rtl/common/btb_clock_gate.sv",
    "build/mo/src/rtl/common/btb_reset_sync.sv",
    "build/mo/src/rtl/common/btb_sram_256x128.sv",
    "build/mo/src/rtl/common/btb_sram_256x64.sv",
    "build/mo/src/rtl/way/btb_way.sv",
    "build/mo/src/rtl/way/btb_way_merge.sv",
    "build/mo/src/rtl/way/btb_way_oldest.sv",
    "build/mo/src/rtl/way/btb_way_pub.sv",
    "build/mo/src/rtl/way/btb_way_result.sv",
    "build/mo/src/rtl/top/btb_control.sv",
    "build/mo/src/rtl/top/btb_csr.sv",
    "build/mo/src/rtl/top/btb_dir_table.sv",
    "build/mo/src/rtl/top/btb_fetch.sv",
    "build/mo/src/rtl/top/btb_insertion_policy.sv",
    "build/mo/src/rtl/top/btb_predict.sv",
    "build/mo/src/rtl/top/btb_recent_table.sv",
    "build/mo/src/rtl/top/btb_stats.sv",
    "build/mo/src/rtl/top/btb_top.sv",
    "build/mo/src/rtl/top/btb_update_queue.sv"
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
      "build/mo/src/tb/btb_random.sv",
      "build/mo/src/tb/btb_model.sv",
      "build/mo/src/tb/btb_program.sv",
      "build/mo/src/tb/btb_frontend.sv",
      "build/mo/src/tb/btb_tb.sv"
    ],
    "inc": [
      "build/mo/src/tb"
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
  "model": "build/mo/src/tb/btb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "btb_way"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/mo/mo.mk",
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
