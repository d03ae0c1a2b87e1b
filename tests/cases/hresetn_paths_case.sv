// Small design whose hresetn enters through a synchronizer alone, for the hresetn path check.
module hresetn_case_handshake (
  input  logic       src_clk,
  input  logic       src_rst_n,
  input  logic [7:0] src_data,
  input  logic       dst_clk,
  input  logic       dst_rst_n,
  input  logic       scan_en,
  output logic [7:0] dst_data
);

  logic       req;
  logic       req_sync;
  logic       ack;
  logic       ack_sync;
  logic       start;
  logic       load;
  logic       src_gated_clk;
  logic       dst_gated_clk;
  logic [7:0] transfer_data;

  // SOURCE
  csu_sync u_ack_sync (
    .clk      (src_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  assign start = src_rst_n && !req && !ack_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  csu_clock_gate u_src_gate (
    .clk         (src_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (src_gated_clk)
  );

  always_ff @(posedge src_gated_clk) begin
    transfer_data <= src_data;
  end

  // DESTINATION
  csu_sync u_req_sync (
    .clk      (dst_clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign load = dst_rst_n && req_sync && !ack;

  always_ff @(posedge dst_clk) begin
    ack <= req_sync;
  end

  csu_clock_gate u_dst_gate (
    .clk         (dst_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (dst_gated_clk)
  );

  always_ff @(posedge dst_gated_clk) begin
    dst_data <= transfer_data;
  end

endmodule

module hresetn_case_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       scan_en,
  input  logic       write,
  input  logic [7:0] wdata,
  input  logic [7:0] status,
  output logic [7:0] config_out,
  output logic [7:0] status_out
);

  logic       hreset_n;
  logic       setting_gated_clk;
  logic [7:0] setting;

  // FABRIC RESET
  csu_sync u_hreset_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (hreset_n)
  );

  // REGISTER
  csu_clock_gate u_setting_gate (
    .clk         (hclk),
    .enable      (write || !hreset_n),
    .test_enable (scan_en),
    .gated_clk   (setting_gated_clk)
  );

  always_ff @(posedge setting_gated_clk) begin
    setting <= hreset_n ? wdata : 8'h01;
  end

  // CROSSINGS
  hresetn_case_handshake u_cfg_cdc (
    .src_clk   (hclk),
    .src_rst_n (hreset_n),
    .src_data  (setting),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .scan_en   (scan_en),
    .dst_data  (config_out)
  );

  hresetn_case_handshake u_status_cdc (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_data  (status),
    .dst_clk   (hclk),
    .dst_rst_n (hreset_n),
    .scan_en   (scan_en),
    .dst_data  (status_out)
  );

endmodule
