{
  "top": "csu_top",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_sync.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_list_ram.sv",
    "rtl/csu_hist_ram.sv",
    "rtl/csu_cdc_handshake.sv",
    "rtl/csu_ahb_regs.sv",
    "rtl/csu_ingest.sv",
    "rtl/csu_free_pool.sv",
    "rtl/csu_bank_ctrl.sv",
    "rtl/csu_list_walker.sv",
    "rtl/csu_cell_store.sv",
    "rtl/csu_pass1.sv",
    "rtl/csu_hist_ctrl.sv",
    "rtl/csu_split.sv",
    "rtl/csu_moment_lane.sv",
    "rtl/csu_pass2.sv",
    "rtl/csu_out.sv",
    "rtl/csu_cluster_proc.sv",
    "rtl/csu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "csu_tb",
    "files": ["tb/csu_model.sv", "tb/csu_tb.sv"],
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
  "model": "tb/csu_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/csu_func.sdc"]},
  "goal": {"figure": "bench_cells_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
