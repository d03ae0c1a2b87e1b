// Four-phase request and acknowledge handshake that carries a register set to another clock, over and over.
module csu_cdc_handshake #(
  parameter int WIDTH   = 32,
  parameter int HOLDOFF = 31                   // source cycles after a source reset
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             scan_en,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_loaded
);

  // A source reset can cut a request short after it has entered the destination synchronizer, and the
  // destination may still load and acknowledge it a few of its own cycles later. The source therefore waits
  // HOLDOFF cycles after its reset before it looks at the acknowledge again. HOLDOFF must cover two source
  // cycles and four destination cycles. Both resets must come out of synchronizers of their own clocks,
  // because they reach the enables of the clock gates.
  localparam int COUNT_BITS = $clog2(HOLDOFF + 1);
  localparam logic [COUNT_BITS-1:0] HOLDOFF_END = COUNT_BITS'(HOLDOFF);

  logic                  req;
  logic                  ack;
  logic                  ack_sync;
  logic                  req_sync;
  logic [COUNT_BITS-1:0] holdoff_count;
  logic                  start;
  logic                  load;
  logic                  src_gated_clk;
  logic                  dst_gated_clk;
  logic [WIDTH-1:0]      transfer_data;

  // SOURCE
  csu_sync u_ack_sync (
    .clk      (src_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  assign start = src_rst_n && !req && !ack_sync && holdoff_count == HOLDOFF_END;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req           <= 1'b0;
      holdoff_count <= '0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
      if (holdoff_count != HOLDOFF_END) begin
        holdoff_count <= holdoff_count + 1'b1;
      end
    end
  end

  // Transfer register, never reset, so it cannot change under a request in flight.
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

  // The acknowledge follows the request in reset as well. A source that waits on it is released without a
  // load, and a request that is still high when the reset ends is not taken as a new one.
  always_ff @(posedge dst_clk) begin
    ack <= req_sync;
    if (!dst_rst_n) begin
      dst_loaded <= 1'b0;
    end else if (load) begin
      dst_loaded <= 1'b1;
    end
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
