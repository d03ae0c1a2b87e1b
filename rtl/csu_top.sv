// Cluster splitting unit of one endcap sector.
module csu_top #(
  parameter int MAP_SIDE = 6
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // CELL STREAM
  input  logic         cell_valid,
  output logic         cell_ready,
  input  logic [99:0]  cell_data,

  // SUBCLUSTER RECORDS
  output logic         sub_valid,
  input  logic         sub_ready,
  output logic [215:0] sub_data,

  // AHB-LITE SLAVE
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp
);

  import csu_pkg::*;

  logic    core_rst_n;
  logic    fabric_rst_n;
  logic    port_rst_n;
  logic    cells_allowed;
  cfg_t    cfg_fabric;
  cfg_t    cfg_core;
  logic    cfg_loaded;
  status_t status_core;
  status_t status_fabric;
  logic    status_loaded;

  logic    p1_valid;
  beat_t   p1_beat;
  logic    p1_credit;
  logic    p2_valid;
  beat_t   p2_beat;
  logic    p2_credit;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  csu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // hresetn may be asserted asynchronously, so clock-gate enables and handshake flops take it synchronized.
  csu_sync u_hreset_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (fabric_rst_n)
  );

  // REGISTERS AND HANDSHAKES
  csu_ahb_regs #(
    .MAP_SIDE (MAP_SIDE)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .cfg           (cfg_fabric),
    .status        (status_fabric),
    .status_loaded (status_loaded)
  );

  csu_cdc_handshake #(
    .WIDTH   ($bits(cfg_t)),
    .HOLDOFF (6)                                // 2 hclk + 4 clk cycles, clk no slower than hclk: 2 + 4 x 1
  ) u_cfg_cdc (
    .src_clk    (hclk),
    .src_rst_n  (fabric_rst_n),
    .src_data   (cfg_fabric),
    .dst_clk    (clk),
    .dst_rst_n  (core_rst_n),
    .scan_en    (scan_en),
    .dst_data   (cfg_core),
    .dst_loaded (cfg_loaded)
  );

  csu_cdc_handshake #(
    .WIDTH   ($bits(status_t)),
    .HOLDOFF (31)                               // 2 clk + 4 hclk cycles, hclk up to 7.25 clk: 2 + 4 x 7.25
  ) u_status_cdc (
    .src_clk    (clk),
    .src_rst_n  (core_rst_n),
    .src_data   (status_core),
    .dst_clk    (hclk),
    .dst_rst_n  (fabric_rst_n),
    .scan_en    (scan_en),
    .dst_data   (status_fabric),
    .dst_loaded (status_loaded)
  );

  // CELL STORE: INGEST, FREE POOL, BANKS AND WALKERS
  // cell_ready falls with the port reset, one edge before the core reset acts, so that no transfer
  // completes into a core in reset.
  assign cells_allowed = cfg_loaded && port_rst_n;

  csu_cell_store u_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cell_valid  (cell_valid),
    .cell_ready  (cell_ready),
    .cell_data   (cell_data),
    .cfg         (cfg_core),
    .cfg_loaded  (cells_allowed),
    .p1_valid    (p1_valid),
    .p1_beat     (p1_beat),
    .p1_credit   (p1_credit),
    .p2_valid    (p2_valid),
    .p2_beat     (p2_beat),
    .p2_credit   (p2_credit),
    .open_slots  (status_core.open_slots),
    .free_blocks (status_core.free_blocks),
    .dropped     (status_core.dropped),
    .no_slot     (status_core.no_slot),
    .truncated   (status_core.truncated),
    .clusters    (status_core.clusters)
  );

  // CLUSTER PROCESSING: PASS 1, HISTOGRAMS, SPLIT, PASS 2, OUTPUT
  csu_cluster_proc #(
    .MAP_SIDE (MAP_SIDE)
  ) u_proc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .cfg        (cfg_core),
    .p1_valid   (p1_valid),
    .p1_beat    (p1_beat),
    .p1_credit  (p1_credit),
    .p2_valid   (p2_valid),
    .p2_beat    (p2_beat),
    .p2_credit  (p2_credit),
    .sub_valid  (sub_valid),
    .sub_ready  (sub_ready),
    .sub_data   (sub_data),
    .records    (status_core.records)
  );

endmodule
