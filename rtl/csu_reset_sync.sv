// Synchronizes an asynchronous active-low reset pin into a synchronous active-low reset.
module csu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n,
  output logic port_rst_n                      // one edge ahead of rst_n, for the port handshake flops
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
    rst_n  <= stage2;
  end

  assign port_rst_n = stage2;

endmodule
