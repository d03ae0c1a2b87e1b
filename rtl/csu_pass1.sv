// Builds each cluster's energy profile and hit map, one block a cycle.
module csu_pass1
  import csu_pkg::*;
#(
  parameter int MAP_SIDE = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [2:0]                        map_shift,

  // WALKER STREAM
  input  logic                              p1_valid,
  input  beat_t                             p1_beat,
  output logic                              p1_credit,

  // ADMISSION
  input  logic                              slot_free,
  input  logic                              cluster_done,
  output logic                              cluster_start,
  output logic signed [8:0]                 start_seed_x,
  output logic signed [8:0]                 start_seed_y,

  // SNAPSHOT
  output logic                              snap_load,
  output logic [HIST_WORDS-1:0][HIST_W-1:0] snapshot,
  output logic                              snap_saturated
);

  localparam int BINS = MAP_SIDE * MAP_SIDE;
  localparam int HALF = MAP_SIDE / 2;
  localparam int DEPTH = BEAT_CREDITS;
  localparam int MAX_CLUSTERS = 28;
  localparam int SNAP_SPACING = HIST_WORDS;    // cycles between snapshots

  typedef struct packed {
    logic              first;
    logic              last;
    logic              b_valid;
    cell_t             b;
    cell_t             a;
    logic signed [8:0] seed_x;
    logic signed [8:0] seed_y;
  } entry_t;

  // INPUT BUFFER
  entry_t     incoming;
  entry_t     entries [DEPTH];
  entry_t     head;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] fill;
  logic       take;

  assign incoming.first   = p1_beat.first;
  assign incoming.last    = p1_beat.last;
  assign incoming.b_valid = p1_beat.b_valid;
  assign incoming.b       = p1_beat.b;
  assign incoming.a       = p1_beat.a;
  assign incoming.seed_x  = p1_beat.desc.seed_x;
  assign incoming.seed_y  = p1_beat.desc.seed_y;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (p1_valid && write_ptr == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entries[i] = stored;
  end

  assign head = entries[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
      p1_credit <= 1'b0;
    end else begin
      if (p1_valid) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? '0 : write_ptr + 3'd1;
      end
      if (take) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? '0 : read_ptr + 3'd1;
      end
      fill      <= fill + 3'(p1_valid) - 3'(take);
      p1_credit <= take;
    end
  end

  // ADMISSION
  // A cluster counts from the take of its first beat to the end of its pass 2.
  // Up to DEPTH more can wait in the input buffer, so the limit on taken
  // clusters leaves room for them.
  logic [4:0] in_flight;
  logic [2:0] since_last;
  logic       admit_ok;
  logic       last_ok;

  assign admit_ok = slot_free && in_flight < 5'(MAX_CLUSTERS - DEPTH);
  assign last_ok  = since_last == 3'(SNAP_SPACING);
  assign take     = fill != '0 && (!head.first || admit_ok) && (!head.last || last_ok);

  assign cluster_start = take && head.first;
  assign start_seed_x  = head.seed_x;
  assign start_seed_y  = head.seed_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight  <= '0;
      since_last <= 3'(SNAP_SPACING);
    end else begin
      in_flight <= in_flight + 5'(cluster_start) - 5'(cluster_done);
      if (take && head.last) begin
        since_last <= 3'd1;
      end else if (since_last != 3'(SNAP_SPACING)) begin
        since_last <= since_last + 3'd1;
      end
    end
  end

  // TAKEN BEAT
  logic [2:0]        cluster_shift;
  logic              s1_valid;
  cell_t             s1_a;
  cell_t             s1_b;
  logic              s1_b_valid;
  logic              s1_first;
  logic              s1_last;
  logic signed [8:0] s1_seed_x;
  logic signed [8:0] s1_seed_y;
  logic [2:0]        s1_shift;
  logic              s1_clk;
  logic              shift_clk;

  csu_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  csu_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (cluster_start),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    cluster_shift <= map_shift;
  end

  always_ff @(posedge s1_clk) begin
    s1_a       <= head.a;
    s1_b       <= head.b;
    s1_b_valid <= head.b_valid;
    s1_first   <= head.first;
    s1_last    <= head.last;
    s1_seed_x  <= head.seed_x;
    s1_seed_y  <= head.seed_y;
    s1_shift   <= head.first ? map_shift : cluster_shift;
  end

  // OFFSETS FROM THE SEED
  logic              s2_valid;
  logic signed [9:0] s2_dx_a;
  logic signed [9:0] s2_dy_a;
  logic signed [9:0] s2_dx_b;
  logic signed [9:0] s2_dy_b;
  logic [4:0]        s2_layer_a;
  logic [4:0]        s2_layer_b;
  logic [15:0]       s2_e_a;
  logic [15:0]       s2_e_b;
  logic              s2_b_valid;
  logic              s2_first;
  logic              s2_last;
  logic [2:0]        s2_shift;
  logic              s2_clk;

  csu_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_dx_a    <= 10'(s1_a.x) - 10'(s1_seed_x);
    s2_dy_a    <= 10'(s1_a.y) - 10'(s1_seed_y);
    s2_dx_b    <= 10'(s1_b.x) - 10'(s1_seed_x);
    s2_dy_b    <= 10'(s1_b.y) - 10'(s1_seed_y);
    s2_layer_a <= s1_a.layer;
    s2_layer_b <= s1_b.layer;
    s2_e_a     <= s1_a.energy;
    s2_e_b     <= s1_b.energy;
    s2_b_valid <= s1_b_valid;
    s2_first   <= s1_first;
    s2_last    <= s1_last;
    s2_shift   <= s1_shift;
  end

  // ONE-HOT DECODE AND OPERANDS
  logic                s3_valid;
  logic [LAYERS-1:0]   s3_layer_a_hot;
  logic [LAYERS-1:0]   s3_layer_b_hot;
  logic [MAP_SIDE-1:0] s3_row_a_hot;
  logic [MAP_SIDE-1:0] s3_col_a_hot;
  logic [MAP_SIDE-1:0] s3_row_b_hot;
  logic [MAP_SIDE-1:0] s3_col_b_hot;
  logic [15:0]         s3_e_a;
  logic [15:0]         s3_e_b;
  logic [16:0]         s3_e_ab;
  logic                s3_first;
  logic                s3_last;
  logic                s3_clk;

  logic [MAP_SIDE-1:0] row_a_hot;
  logic [MAP_SIDE-1:0] col_a_hot;
  logic [MAP_SIDE-1:0] row_b_hot;
  logic [MAP_SIDE-1:0] col_b_hot;

  localparam logic signed [9:0] LOWEST = 10'(-HALF);
  localparam logic signed [9:0] HIGHEST = 10'(MAP_SIDE - 1 - HALF);

  function automatic logic [MAP_SIDE-1:0] map_position(input logic signed [9:0] offset,
                                                       input logic [2:0] shift);
    logic signed [9:0] scaled;
    logic [2:0]        position;
    scaled   = offset >>> shift;
    position = 3'(scaled - LOWEST);
    map_position = '0;
    if (scaled >= LOWEST && scaled <= HIGHEST) begin
      map_position[position] = 1'b1;
    end
  endfunction

  assign col_a_hot = map_position(s2_dx_a, s2_shift);
  assign row_a_hot = map_position(s2_dy_a, s2_shift);
  assign col_b_hot = map_position(s2_dx_b, s2_shift);
  assign row_b_hot = map_position(s2_dy_b, s2_shift);

  csu_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // A bin is hit only when both its row and column bits are set, so an
  // outside cell clears its row bits alone.
  always_ff @(posedge s3_clk) begin
    s3_layer_a_hot <= LAYERS'(1) << s2_layer_a;
    s3_layer_b_hot <= s2_b_valid ? LAYERS'(1) << s2_layer_b : '0;
    s3_row_a_hot   <= |col_a_hot ? row_a_hot : '0;
    s3_col_a_hot   <= col_a_hot;
    s3_row_b_hot   <= (s2_b_valid && |col_b_hot) ? row_b_hot : '0;
    s3_col_b_hot   <= col_b_hot;
    s3_e_a         <= s2_e_a;
    s3_e_b         <= s2_e_b;
    s3_e_ab        <= 17'(s2_e_a) + 17'(s2_e_b);
    s3_first       <= s2_first;
    s3_last        <= s2_last;
  end

  // BIN ACCUMULATE
  // Each bin adds in one cycle because successive blocks hit the same bin.
  logic [LAYERS-1:0][15:0] profile;
  logic [LAYERS-1:0][15:0] profile_next;
  logic [LAYERS-1:0]       clip;
  logic [LAYERS-1:0]       clip_next;
  logic [BINS-1:0][7:0]    hits;
  logic [BINS-1:0][7:0]    hits_next;
  logic                    s4_valid;
  logic                    s4_first;
  logic                    s4_last;
  logic                    bins_clk;

  always_comb begin
    for (int z = 0; z < LAYERS; z++) begin
      logic [16:0] operand;
      logic [17:0] total;
      case ({s3_layer_b_hot[z], s3_layer_a_hot[z]})
        2'b01:   operand = 17'(s3_e_a);
        2'b10:   operand = 17'(s3_e_b);
        2'b11:   operand = s3_e_ab;
        default: operand = '0;
      endcase
      total           = 18'(s3_first ? 16'd0 : profile[z]) + 18'(operand);
      clip_next[z]    = |total[17:16];
      profile_next[z] = clip_next[z] ? 16'hFFFF : total[15:0];
    end
  end

  // A count cannot pass 255 because a cluster has at most 255 cells.
  always_comb begin
    for (int r = 0; r < MAP_SIDE; r++) begin
      for (int c = 0; c < MAP_SIDE; c++) begin
        logic hit_a;
        logic hit_b;
        hit_a = s3_row_a_hot[r] && s3_col_a_hot[c];
        hit_b = s3_row_b_hot[r] && s3_col_b_hot[c];
        hits_next[r * MAP_SIDE + c] = (s3_first ? 8'd0 : hits[r * MAP_SIDE + c])
                                    + 8'(hit_a) + 8'(hit_b);
      end
    end
  end

  // The first beat's clear makes the bins' old value irrelevant, but in the
  // gates a four-state simulation may not see it masked. The bins therefore
  // take the core reset, and their clock gate opens for it.
  csu_clock_gate u_gate_bins (
    .clk         (clk),
    .enable      (s3_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    if (!rst_n) begin
      profile <= '0;
      clip    <= '0;
      hits    <= '0;
    end else begin
      profile <= profile_next;
      clip    <= clip_next;
      hits    <= hits_next;
    end
  end

  // SNAPSHOT
  // The next cluster starts its bins from zero at the same edge, so there is
  // no bubble between clusters.
  logic                saturated_run;
  logic                saturated_now;
  logic                snap_clk;
  logic [2*HIST_W-1:0] hits_padded;

  assign hits_padded = (2 * HIST_W)'(hits);

  assign saturated_now = (!s4_first && saturated_run) || |clip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_run <= 1'b0;
    end else if (s4_valid) begin
      saturated_run <= saturated_now;
    end
  end

  csu_clock_gate u_gate_snap (
    .clk         (clk),
    .enable      (s4_valid && s4_last),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  // The hit map goes in words 0 and 1, ahead of the profile, because the
  // split frees its copy of the map first.
  always_ff @(posedge snap_clk) begin
    snapshot[0]    <= hits_padded[HIST_W-1:0];
    snapshot[1]    <= hits_padded[2*HIST_W-1:HIST_W];
    snapshot[2]    <= profile[15:0];
    snapshot[3]    <= profile[31:16];
    snap_saturated <= saturated_now;
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s4_first  <= 1'b0;
      s4_last   <= 1'b0;
      snap_load <= 1'b0;
    end else begin
      s1_valid  <= take;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      s4_first  <= s3_first;
      s4_last   <= s3_last;
      snap_load <= s4_valid && s4_last;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(p1_valid && fill == 3'(DEPTH)))
        else $error("pass-1 beat arrived without a credit");
      assert (!(cluster_done && in_flight == '0))
        else $error("pass-2 end without a cluster in flight");
    end
  end

endmodule
