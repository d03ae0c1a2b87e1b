// Writes each cluster's histogram words and reads them back for the split decision.
module csu_hist_ctrl
  import csu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [15:0]                       threshold,
  input  logic [1:0]                        valley,
  input  logic [2:0]                        map_shift,
  input  logic [7:0]                        lat_min,
  input  logic                              sat_veto,

  // CLUSTER START
  input  logic                              cluster_start,
  input  logic signed [8:0]                 start_seed_x,
  input  logic signed [8:0]                 start_seed_y,
  output logic                              slot_free,

  // SNAPSHOT
  input  logic                              snap_load,
  input  logic [HIST_WORDS-1:0][HIST_W-1:0] snapshot,
  input  logic                              snap_saturated,

  // READ-BACK
  input  logic                              capture_ready,
  input  logic                              profile_release,
  output logic                              read_valid,
  output logic [1:0]                        read_word,
  output logic [HIST_W-1:0]                 read_data,
  output logic [15:0]                       read_threshold,
  output logic [1:0]                        read_valley,
  output logic [2:0]                        read_shift,
  output logic [7:0]                        read_level,       // least count of a map maximum, at least 1
  output logic signed [8:0]                 read_seed_x,
  output logic signed [8:0]                 read_seed_y,
  output logic                              read_saturated,
  output logic                              read_veto
);

  localparam int SLOT_W = $clog2(HIST_DEPTH);

  // SLOT POINTERS
  logic [SLOT_W-1:0] start_slot;
  logic [SLOT_W-1:0] snap_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [SLOT_W:0]   reserved;
  logic [SLOT_W:0]   written;
  logic              slot_release;

  assign slot_free = reserved != (SLOT_W + 1)'(HIST_DEPTH);

  // PER-CLUSTER SETTINGS
  // Sampled at the take of the first pass-1 beat, in the same cycle in which
  // pass 1 samples its bin shift.
  logic [15:0]       side_threshold [HIST_DEPTH];
  logic [1:0]        side_valley [HIST_DEPTH];
  logic [2:0]        side_shift [HIST_DEPTH];
  logic [7:0]        side_level [HIST_DEPTH];
  logic signed [8:0] side_seed_x [HIST_DEPTH];
  logic signed [8:0] side_seed_y [HIST_DEPTH];
  logic              side_saturated [HIST_DEPTH];
  logic              side_veto [HIST_DEPTH];

  for (genvar i = 0; i < HIST_DEPTH; i++) begin : g_side
    logic              start_clk;
    logic              snap_clk;
    logic [15:0]       stored_threshold;
    logic [1:0]        stored_valley;
    logic [2:0]        stored_shift;
    logic [7:0]        stored_level;
    logic signed [8:0] seed_x;
    logic signed [8:0] seed_y;
    logic              saturated;
    logic              stored_veto;

    csu_clock_gate u_gate_start (
      .clk         (clk),
      .enable      (cluster_start && start_slot == SLOT_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    csu_clock_gate u_gate_snap (
      .clk         (clk),
      .enable      (snap_load && snap_slot == SLOT_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (snap_clk)
    );

    always_ff @(posedge start_clk) begin
      stored_threshold <= threshold;
      stored_valley    <= valley;
      stored_shift     <= map_shift;
      stored_level     <= (lat_min == '0) ? 8'd1 : lat_min;
      seed_x           <= start_seed_x;
      seed_y           <= start_seed_y;
      stored_veto      <= sat_veto;
    end

    always_ff @(posedge snap_clk) begin
      saturated <= snap_saturated;
    end

    assign side_threshold[i] = stored_threshold;
    assign side_valley[i]    = stored_valley;
    assign side_shift[i]     = stored_shift;
    assign side_level[i]     = stored_level;
    assign side_seed_x[i]    = seed_x;
    assign side_seed_y[i]    = seed_y;
    assign side_saturated[i] = saturated;
    assign side_veto[i]      = stored_veto;
  end

  // PORT SCHEDULE
  // Snapshot writes take the port first and always finish in four cycles,
  // which pass 1 relies on to space its snapshots. Reads fill the gaps. The
  // map words of the next cluster may follow at once, but its profile words
  // wait until the split has released the profile of the one before.
  logic        write_active;
  logic [1:0]  write_word;
  logic        writing;
  logic [1:0]  write_word_now;
  logic        read_active;
  logic [1:0]  next_word;
  logic        profile_held;
  logic        read_go;
  logic        read_start;
  logic [SLOT_W-1:0] read_slot_q;

  assign writing        = snap_load || write_active;
  assign write_word_now = snap_load ? 2'd0 : write_word;
  assign read_start     = !read_active && capture_ready && written != '0;
  assign read_go        = !writing && (read_start || (read_active && !(next_word == 2'd2 && profile_held)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_word   <= '0;
      read_active  <= 1'b0;
      next_word    <= '0;
      profile_held <= 1'b0;
      start_slot   <= '0;
      snap_slot    <= '0;
      read_slot    <= '0;
      reserved     <= '0;
      written      <= '0;
      read_valid   <= 1'b0;
      read_word    <= '0;
      read_slot_q  <= '0;
    end else begin
      if (writing) begin
        write_active <= write_word_now != 2'd3;
        write_word   <= write_word_now + 2'd1;
      end
      if (writing && write_word_now == 2'd3) begin
        snap_slot <= snap_slot + SLOT_W'(1);
      end

      if (read_go) begin
        read_active <= next_word != 2'd3;
        next_word   <= next_word + 2'd1;
      end
      if (read_go && next_word == 2'd3) begin
        read_slot <= read_slot + SLOT_W'(1);
      end
      if (read_go && next_word == 2'd3) begin
        profile_held <= 1'b1;
      end else if (profile_release) begin
        profile_held <= 1'b0;
      end

      if (cluster_start) begin
        start_slot <= start_slot + SLOT_W'(1);
      end
      reserved <= reserved + (SLOT_W + 1)'(cluster_start) - (SLOT_W + 1)'(slot_release);
      written  <= written + (SLOT_W + 1)'(writing && write_word_now == 2'd3)
                          - (SLOT_W + 1)'(read_go && read_start);

      read_valid  <= read_go;
      read_word   <= next_word;
      read_slot_q <= read_slot;
    end
  end

  // The slot is reused only after its last word has been captured, so its
  // settings are still in place when the split takes them.
  assign slot_release = read_valid && read_word == 2'd3;

  assign read_threshold = side_threshold[read_slot_q];
  assign read_valley    = side_valley[read_slot_q];
  assign read_shift     = side_shift[read_slot_q];
  assign read_level     = side_level[read_slot_q];
  assign read_seed_x    = side_seed_x[read_slot_q];
  assign read_seed_y    = side_seed_y[read_slot_q];
  assign read_saturated = side_saturated[read_slot_q];
  assign read_veto      = side_veto[read_slot_q];

  // HISTOGRAM BUFFER
  logic [5:0]        address;
  logic [HIST_W-1:0] write_data;

  assign address    = writing ? {snap_slot, write_word_now} : {read_slot, next_word};
  assign write_data = snapshot[write_word_now];

  csu_hist_ram u_ram (
    .clk    (clk),
    .enable (writing || read_go),
    .write  (writing),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (read_data)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(snap_load && write_active))
        else $error("snapshot loaded while the previous one is still being written");
      assert (!(cluster_start && !slot_free))
        else $error("cluster started without a histogram slot");
    end
  end

endmodule
