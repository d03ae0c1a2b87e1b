{
  "top": "csu_top",
  "files": [
    "build/csu_1100/src/rtl/csu_pkg.sv",
    "build/csu_1100/src/rtl/csu_clock_gate.sv",
    "build/csu_1100/src/rtl/csu_sync.sv",
    "build/csu_1100/src/rtl/csu_reset_sync.sv",
    "build/csu_1100/src/rtl/csu_list_ram.sv",
    "build/csu_1100/src/rtl/csu_hist_ram.sv",
    "build/csu_1100/src/rtl/csu_cdc_handshake.sv",
    "build/csu_1100/src/rtl/csu_ahb_regs.sv",
    "build/csu_1100/src/rtl/csu_ingest.sv",
    "build/csu_1100/src/rtl/csu_free_pool.sv",
    "build/csu_1100/src/rtl/csu_bank_ctrl.sv",
    "build/csu_1100/src/rtl/csu_list_walker.sv",
    "build/csu_1100/src/rtl/csu_cell_store.sv",
    "build/csu_1100/src/rtl/csu_pass1.sv",
    "build/csu_1100/src/rtl/csu_hist_ctrl.sv",
    "build/csu_1100/src/rtl/csu_split.sv",
    "build/csu_1100/src/rtl/csu_moment_lane.sv",
    "build/csu_1100/src/rtl/csu_pass2.sv",
    "build/csu_1100/src/rtl/csu_out.sv",
    "build/csu_1100/src/rtl/csu_cluster_proc.sv",
    "build/csu_1100/src/rtl/csu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "csu_tb",
    "files": [
      "build/csu_1100/src/tb/csu_model.sv",
      "build/csu_1100/src/tb/csu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=malformed",
      "+test=config",
      "+test=backpressure",
      "+test=small_clusters",
      "+test=lanes",
      "+test=partial",
      "+test=idle",
      "+test=full_buffer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/csu_1100/src/tb/csu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csu_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
