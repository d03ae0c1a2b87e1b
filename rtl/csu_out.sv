// Holds the records and drives the east record port.
module csu_out
  import csu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  // RECORDS FROM PASS 2
  input  logic                record_valid,
  input  record_t             record,
  output logic                record_credit,

  // EAST PORT
  output logic                sub_valid,
  input  logic                sub_ready,
  output logic [RECORD_W-1:0] sub_data,

  // STATUS
  output logic [15:0]         records
);

  // PORT REGISTER AND SKID
  // The three registers form the record queue, the port register at its head and the two skid
  // registers behind it in order. sub_ready arrives late in the cycle, so it only enables
  // registers and never selects data.
  logic    skid_valid;
  logic    skid_last_valid;
  record_t skid_data;
  record_t skid_last_data;
  logic    transfer;
  logic    port_load;
  logic    skid_load;
  logic    skid_last_load;
  logic    port_clk;
  logic    skid_clk;
  logic    skid_last_clk;

  assign transfer       = sub_valid && sub_ready;
  assign port_load      = transfer ? skid_valid || record_valid : record_valid && !sub_valid;
  assign skid_load      = transfer ? skid_valid && (skid_last_valid || record_valid)
                                   : record_valid && sub_valid && !skid_valid;
  assign skid_last_load = record_valid && (transfer ? skid_last_valid : skid_valid && !skid_last_valid);

  csu_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  csu_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  csu_clock_gate u_gate_skid_last (
    .clk         (clk),
    .enable      (skid_last_load),
    .test_enable (scan_en),
    .gated_clk   (skid_last_clk)
  );

  always_ff @(posedge port_clk) begin
    sub_data <= skid_valid ? skid_data : record;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= skid_last_valid ? skid_last_data : record;
  end

  always_ff @(posedge skid_last_clk) begin
    skid_last_data <= record;
  end

  // sub_valid takes the port reset, one edge ahead of the core reset, so that no record is taken from a
  // core in reset. The queue behind it is cleared an edge later and offers nothing when the port reset ends.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sub_valid <= 1'b0;
    end else if (port_load) begin
      sub_valid <= 1'b1;
    end else if (sub_ready) begin
      sub_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid      <= 1'b0;
      skid_last_valid <= 1'b0;
      record_credit   <= 1'b0;
      records         <= '0;
    end else begin
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (sub_ready) begin
        skid_valid <= 1'b0;
      end
      if (skid_last_load) begin
        skid_last_valid <= 1'b1;
      end else if (sub_ready) begin
        skid_last_valid <= 1'b0;
      end
      record_credit <= sub_valid && sub_ready;
      // Counted a cycle after the transfer, from the registered credit, because sub_ready
      // arrives too late in the cycle for the 16-bit increment.
      if (record_credit && records != 16'hFFFF) begin
        records <= records + 16'd1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(record_valid && skid_last_valid && !sub_ready))
        else $error("record arrived at a full queue");
    end
  end

endmodule
