{
  "top": "btb_way",
  "files": [
    "rtl/common/btb_pkg.sv",
    "rtl/common/btb_clock_gate.sv",
    "rtl/common/btb_sram_256x128.sv",
    "rtl/way/btb_way.sv",
    "rtl/way/btb_way_merge.sv",
    "rtl/way/btb_way_oldest.sv",
    "rtl/way/btb_way_pub.sv",
    "rtl/way/btb_way_result.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btb_tb",
    "files": [
      "rtl/common/btb_reset_sync.sv",
      "rtl/common/btb_sram_256x64.sv",
      "rtl/top/btb_control.sv",
      "rtl/top/btb_csr.sv",
      "rtl/top/btb_dir_table.sv",
      "rtl/top/btb_fetch.sv",
      "rtl/top/btb_insertion_policy.sv",
      "rtl/top/btb_predict.sv",
      "rtl/top/btb_recent_table.sv",
      "rtl/top/btb_stats.sv",
      "rtl/top/btb_top.sv",
      "rtl/top/btb_update_queue.sv",
      "tb/models/fakeram_256x64.sv",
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
    "instance": "dut.u_way0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_way/config.mk",
    "sdc": [
      "constraints/btb_way.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
