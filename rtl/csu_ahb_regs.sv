// AHB-Lite slave with the configuration and status registers of the fabric domain.
module csu_ahb_regs
  import csu_pkg::*;
#(
  parameter int MAP_SIDE = 8
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_rst_n,            // hresetn through a two-flop synchronizer
  input  logic        scan_en,

  // AHB-LITE SLAVE
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,                   // [1:0] ignored, registers are read and written whole
  input  logic [1:0]  htrans,                  // [0] ignored, sequential and nonsequential alike
  input  logic [2:0]  hsize,                   // not decoded
  input  logic [31:0] hwdata,                  // [31:16] unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // CORE SIDE
  output cfg_t        cfg,
  input  status_t     status,
  input  logic        status_loaded
);

  localparam logic [31:0] ID = 32'h4353_5501;

  // Word index, haddr[5:2]
  localparam logic [3:0] REG_ID         = 4'h0;
  localparam logic [3:0] REG_CTRL       = 4'h1;
  localparam logic [3:0] REG_THRESHOLD  = 4'h2;
  localparam logic [3:0] REG_VALLEY     = 4'h3;
  localparam logic [3:0] REG_MAP_SHIFT  = 4'h4;
  localparam logic [3:0] REG_IDLE_LIMIT = 4'h5;
  localparam logic [3:0] REG_LAT_MIN    = 4'h6;
  localparam logic [3:0] REG_STATUS     = 4'h8;
  localparam logic [3:0] REG_DROPPED    = 4'h9;
  localparam logic [3:0] REG_NO_SLOT    = 4'hA;
  localparam logic [3:0] REG_TRUNCATED  = 4'hB;
  localparam logic [3:0] REG_CLUSTERS   = 4'hC;
  localparam logic [3:0] REG_RECORDS    = 4'hD;
  localparam logic [3:0] REG_PARAM      = 4'hE;

  logic        access;
  logic        mapped;
  logic        read_pending;
  logic        write_pending;
  logic [3:0]  index;
  logic        addr_gated_clk;
  logic [31:0] read_data;

  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // ADDRESS PHASE
  assign access = hsel && hready && htrans[1];
  assign mapped = haddr[11:6] == 6'd0;

  // The access flops take hresetn as it is, so the first access after its release is served. That access
  // meets the last reset load of the registers (see READ DATA).
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending  <= access && mapped && !hwrite;
      write_pending <= access && mapped && hwrite;
    end
  end

  csu_clock_gate u_addr_gate (
    .clk         (hclk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (addr_gated_clk)
  );

  always_ff @(posedge addr_gated_clk) begin
    index <= haddr[5:2];
  end

  // CONFIGURATION REGISTERS
  // The reset values are taken through a net because Icarus cannot select a member of a struct parameter.
  cfg_t        reset_value;
  logic        sat_veto;
  logic        enable;
  logic [15:0] threshold;
  logic [1:0]  valley;
  logic [2:0]  map_shift;
  logic [15:0] idle_limit;
  logic [7:0]  lat_min;
  logic ctrl_write;
  logic threshold_write;
  logic valley_write;
  logic map_shift_write;
  logic idle_limit_write;
  logic lat_min_write;
  logic ctrl_load;
  logic threshold_load;
  logic valley_load;
  logic map_shift_load;
  logic idle_limit_load;
  logic lat_min_load;
  logic ctrl_gated_clk;
  logic threshold_gated_clk;
  logic valley_gated_clk;
  logic map_shift_gated_clk;
  logic idle_limit_gated_clk;
  logic lat_min_gated_clk;

  assign reset_value = CFG_RESET;

  assign ctrl_write       = write_pending && index == REG_CTRL;
  assign threshold_write  = write_pending && index == REG_THRESHOLD;
  assign valley_write     = write_pending && index == REG_VALLEY;
  assign map_shift_write  = write_pending && index == REG_MAP_SHIFT;
  assign idle_limit_write = write_pending && index == REG_IDLE_LIMIT;
  assign lat_min_write    = write_pending && index == REG_LAT_MIN;

  // The gates open on the synchronized reset, because hresetn may fall at any time and would cut a clock
  // pulse short. The first access after the release meets the last reset load, and its write wins.
  // A write whose data phase ends at an edge with hresetn low is ignored: the register keeps its value
  // until the reset load. The pin enters only these data paths, never a gate enable.
  assign ctrl_load       = !fabric_rst_n || ctrl_write;
  assign threshold_load  = !fabric_rst_n || threshold_write;
  assign valley_load     = !fabric_rst_n || valley_write;
  assign map_shift_load  = !fabric_rst_n || map_shift_write;
  assign idle_limit_load = !fabric_rst_n || idle_limit_write;
  assign lat_min_load    = !fabric_rst_n || lat_min_write;

  csu_clock_gate u_ctrl_gate (
    .clk         (hclk),
    .enable      (ctrl_load),
    .test_enable (scan_en),
    .gated_clk   (ctrl_gated_clk)
  );

  always_ff @(posedge ctrl_gated_clk) begin
    enable   <= ctrl_write ? (hresetn ? hwdata[0] : enable) : reset_value.enable;
    sat_veto <= ctrl_write ? (hresetn ? hwdata[1] : sat_veto) : reset_value.sat_veto;
  end

  csu_clock_gate u_threshold_gate (
    .clk         (hclk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_gated_clk)
  );

  always_ff @(posedge threshold_gated_clk) begin
    threshold <= threshold_write ? (hresetn ? hwdata[15:0] : threshold) : reset_value.threshold;
  end

  csu_clock_gate u_valley_gate (
    .clk         (hclk),
    .enable      (valley_load),
    .test_enable (scan_en),
    .gated_clk   (valley_gated_clk)
  );

  always_ff @(posedge valley_gated_clk) begin
    valley <= valley_write ? (hresetn ? hwdata[1:0] : valley) : reset_value.valley;
  end

  csu_clock_gate u_map_shift_gate (
    .clk         (hclk),
    .enable      (map_shift_load),
    .test_enable (scan_en),
    .gated_clk   (map_shift_gated_clk)
  );

  always_ff @(posedge map_shift_gated_clk) begin
    map_shift <= map_shift_write ? (hresetn ? hwdata[2:0] : map_shift) : reset_value.map_shift;
  end

  csu_clock_gate u_idle_limit_gate (
    .clk         (hclk),
    .enable      (idle_limit_load),
    .test_enable (scan_en),
    .gated_clk   (idle_limit_gated_clk)
  );

  always_ff @(posedge idle_limit_gated_clk) begin
    idle_limit <= idle_limit_write ? (hresetn ? hwdata[15:0] : idle_limit) : reset_value.idle_limit;
  end

  csu_clock_gate u_lat_min_gate (
    .clk         (hclk),
    .enable      (lat_min_load),
    .test_enable (scan_en),
    .gated_clk   (lat_min_gated_clk)
  );

  always_ff @(posedge lat_min_gated_clk) begin
    lat_min <= lat_min_write ? (hresetn ? hwdata[7:0] : lat_min) : reset_value.lat_min;
  end

  assign cfg.sat_veto   = sat_veto;
  assign cfg.enable     = enable;
  assign cfg.threshold  = threshold;
  assign cfg.valley     = valley;
  assign cfg.map_shift  = map_shift;
  assign cfg.idle_limit = idle_limit;
  assign cfg.lat_min    = lat_min;

  // READ DATA
  // The read is taken from the data phase, so a read right after a write sees the written value.
  // A data phase that ends at an edge with the synchronized reset low ends at a reset load, so the read shows
  // the reset values and the status registers read 0. For the first access after a one-edge hresetn pulse
  // that edge is the only reset load; after a longer pulse the registers already hold the reset values.
  cfg_t read_cfg;

  assign read_cfg = fabric_rst_n ? cfg : reset_value;

  always_comb begin
    read_data = '0;
    case (index)
      REG_ID:         read_data = ID;
      REG_CTRL:       read_data[1:0] = {read_cfg.sat_veto, read_cfg.enable};
      REG_THRESHOLD:  read_data[15:0] = read_cfg.threshold;
      REG_VALLEY:     read_data[1:0] = read_cfg.valley;
      REG_MAP_SHIFT:  read_data[2:0] = read_cfg.map_shift;
      REG_IDLE_LIMIT: read_data[15:0] = read_cfg.idle_limit;
      REG_LAT_MIN:    read_data[7:0] = read_cfg.lat_min;
      REG_STATUS: begin
        read_data[3:0]   = status.open_slots;
        read_data[26:16] = status.free_blocks;
      end
      REG_DROPPED:    read_data[15:0] = status.dropped;
      REG_NO_SLOT:    read_data[15:0] = status.no_slot;
      REG_TRUNCATED:  read_data[15:0] = status.truncated;
      REG_CLUSTERS:   read_data[15:0] = status.clusters;
      REG_RECORDS:    read_data[15:0] = status.records;
      REG_PARAM:      read_data[3:0] = 4'(MAP_SIDE);
      default:        read_data = '0;
    endcase
  end

  // The status registers read 0 until the first status transfer, which comes only after the core reset, and
  // in a data phase that ends at a reset load of the status handshake.
  assign hrdata = read_pending && ((status_loaded && fabric_rst_n) || index < REG_STATUS || index == REG_PARAM) ?
                  read_data : 32'd0;

endmodule
