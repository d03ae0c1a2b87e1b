// Decides each cluster's split from its stored profile and hit map.
module csu_split
  import csu_pkg::*;
#(
  parameter int MAP_SIDE = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // READ-BACK
  input  logic                read_valid,
  input  logic [1:0]          read_word,
  input  logic [HIST_W-1:0]   read_data,
  input  logic [15:0]         read_threshold,
  input  logic [1:0]          read_valley,
  input  logic [2:0]          read_shift,
  input  logic [7:0]          read_level,
  input  logic signed [8:0]   read_seed_x,
  input  logic signed [8:0]   read_seed_y,
  input  logic                read_saturated,
  input  logic                read_veto,
  output logic                capture_ready,
  output logic                profile_release,

  // DECISIONS
  output logic                decision_valid,
  output logic [1:0]          decision_kind,
  output logic [4:0]          decision_layer,       // split layer v
  output logic signed [3:0]   decision_delta_col,   // column of B less column of A
  output logic signed [3:0]   decision_delta_row,
  output logic signed [11:0]  decision_mid_x,       // midpoint of the two centres, doubled coordinates
  output logic signed [11:0]  decision_mid_y,
  output logic                decision_saturated,
  input  logic                decision_pop
);

  localparam int BINS = MAP_SIDE * MAP_SIDE;
  localparam int HALF = MAP_SIDE / 2;
  localparam int BLOCK_SIDE = (MAP_SIDE + 1) / 2;
  localparam int LEAVES = 16;
  localparam int KEY_W = 21;
  localparam int QUEUE_DEPTH = 4;

  // A key orders candidates by value, then by lower index, so one unsigned
  // compare gives the tie rule. A key of 0 marks no candidate.
  typedef struct packed {
    logic [KEY_W-1:0] a;
    logic [KEY_W-1:0] b;
  } node_t;

  typedef struct packed {
    logic [16:0] key;                          // out of range in the top bit
    logic [4:0]  layer;
  } low_t;

  function automatic node_t merge(input node_t left, input node_t right);
    node_t result;
    if (left.a >= right.a) begin
      result.a = left.a;
      result.b = (left.b >= right.a) ? left.b : right.a;
    end else begin
      result.a = right.a;
      result.b = (left.a >= right.b) ? left.a : right.b;
    end
    return result;
  endfunction

  // Lowest of four in layer order, ties to the lower layer.
  function automatic low_t lowest(input low_t n0, input low_t n1, input low_t n2, input low_t n3);
    if (n0.key <= n1.key && n0.key <= n2.key && n0.key <= n3.key) begin
      return n0;
    end else if (n1.key <= n2.key && n1.key <= n3.key) begin
      return n1;
    end else if (n2.key <= n3.key) begin
      return n2;
    end
    return n3;
  endfunction

  // CAPTURE
  logic [HIST_WORDS-1:0][HIST_W-1:0] capture;
  logic [15:0]                       cap_threshold;
  logic [1:0]                        cap_valley;
  logic [2:0]                        cap_shift;
  logic [7:0]                        cap_level;
  logic signed [8:0]                 cap_seed_x;
  logic signed [8:0]                 cap_seed_y;
  logic                              cap_saturated;
  logic                              cap_veto;
  logic                              cap_side_clk;

  for (genvar w = 0; w < HIST_WORDS; w++) begin : g_capture
    logic              word_clk;
    logic [HIST_W-1:0] stored;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && read_word == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= read_data;
    end

    assign capture[w] = stored;
  end

  csu_clock_gate u_gate_side (
    .clk         (clk),
    .enable      (read_valid && read_word == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (cap_side_clk)
  );

  always_ff @(posedge cap_side_clk) begin
    cap_threshold <= read_threshold;
    cap_valley    <= read_valley;
    cap_shift     <= read_shift;
    cap_level     <= read_level;
    cap_seed_x    <= read_seed_x;
    cap_seed_y    <= read_seed_y;
    cap_saturated <= read_saturated;
    cap_veto      <= read_veto;
  end

  logic [LAYERS-1:0][15:0] profile;
  logic [BINS-1:0][7:0]    hits;

  assign hits    = (BINS * 8)'({capture[1], capture[0]});
  assign profile = {capture[3], capture[2]};

  // LAYER AND MAP MAXIMA
  // Clusters enter at least eight cycles apart, so a later stage may read the
  // registers of an earlier one.
  logic fire;
  logic f_valid;
  logic m1_valid;
  logic m2_valid;
  logic m3_valid;
  logic m4_valid;
  logic v0_valid;
  logic v1_valid;
  logic v2_valid;
  logic [2:0] queue_count;
  logic [2:0] decisions;                       // from the first word to the pop

  // A cluster is read only with a queue entry kept for its decision, so it
  // enters the maxima on the cycle after its last word and the next cluster's
  // map words can follow its own without a gap.
  assign capture_ready = decisions != 3'(QUEUE_DEPTH);

  logic [LAYERS-1:0] rise;
  logic [LAYERS-1:0] layer_peak;
  logic [BINS-1:0]   map_peak;
  logic [3:0]        greater [BINS];

  always_comb begin
    for (int z = 0; z < LAYERS; z++) begin
      rise[z] = (z == 0) || profile[z] > profile[(z == 0) ? 0 : z - 1];
    end
    for (int z = 0; z < LAYERS; z++) begin
      layer_peak[z] = profile[z] > cap_threshold && rise[z]
                   && (z == LAYERS - 1 || !rise[(z == LAYERS - 1) ? z : z + 1]);
    end
  end

  // Neighbour d of bin (r, c) with a lower index: 0 (r, c-1), 1 (r-1, c-1),
  // 2 (r-1, c), 3 (r-1, c+1). Each pair is compared once.
  always_comb begin
    for (int r = 0; r < MAP_SIDE; r++) begin
      for (int c = 0; c < MAP_SIDE; c++) begin
        int i;
        i = r * MAP_SIDE + c;
        greater[i][0] = (c == 0) || hits[i] > hits[(c == 0) ? i : i - 1];
        greater[i][1] = (r == 0 || c == 0) || hits[i] > hits[(r == 0 || c == 0) ? i : i - MAP_SIDE - 1];
        greater[i][2] = (r == 0) || hits[i] > hits[(r == 0) ? i : i - MAP_SIDE];
        greater[i][3] = (r == 0 || c == MAP_SIDE - 1)
                     || hits[i] > hits[(r == 0 || c == MAP_SIDE - 1) ? i : i - MAP_SIDE + 1];
      end
    end
    for (int r = 0; r < MAP_SIDE; r++) begin
      for (int c = 0; c < MAP_SIDE; c++) begin
        int  i;
        logic peak;
        i    = r * MAP_SIDE + c;
        peak = hits[i] >= cap_level && &greater[i];
        if (c < MAP_SIDE - 1) begin
          peak = peak && !greater[i + 1][0];
        end
        if (r < MAP_SIDE - 1 && c < MAP_SIDE - 1) begin
          peak = peak && !greater[i + MAP_SIDE + 1][1];
        end
        if (r < MAP_SIDE - 1) begin
          peak = peak && !greater[i + MAP_SIDE][2];
        end
        if (r < MAP_SIDE - 1 && c > 0) begin
          peak = peak && !greater[i + MAP_SIDE - 1][3];
        end
        map_peak[i] = peak;
      end
    end
  end

  // Two adjacent layers, or the four bins of a 2x2 block, never both hold a
  // maximum, so each leaf starts with at most one candidate.
  logic [LEAVES-1:0][KEY_W-1:0] layer_leaf;
  logic [LEAVES-1:0][KEY_W-1:0] map_leaf;

  always_comb begin
    for (int q = 0; q < LEAVES; q++) begin
      layer_leaf[q] = '0;
      if (layer_peak[2 * q]) begin
        layer_leaf[q] = {profile[2 * q], ~5'(2 * q)};
      end else if (layer_peak[2 * q + 1]) begin
        layer_leaf[q] = {profile[2 * q + 1], ~5'(2 * q + 1)};
      end
    end
    map_leaf = '0;
    for (int row = 0; row < BLOCK_SIDE; row++) begin
      for (int col = 0; col < BLOCK_SIDE; col++) begin
        for (int dr = 0; dr < 2; dr++) begin
          for (int dc = 0; dc < 2; dc++) begin
            int r;
            int c;
            r = 2 * row + dr;
            c = 2 * col + dc;
            if (r < MAP_SIDE && c < MAP_SIDE) begin
              if (map_peak[r * MAP_SIDE + c]) begin
                map_leaf[row * BLOCK_SIDE + col] = {7'd0, hits[r * MAP_SIDE + c], ~3'(r), ~3'(c)};
              end
            end
          end
        end
      end
    end
  end

  logic [LEAVES-1:0][KEY_W-1:0] f_layer_leaf;
  logic [LEAVES-1:0][KEY_W-1:0] f_map_leaf;
  logic                         f_clk;

  csu_clock_gate u_gate_f (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_layer_leaf <= layer_leaf;
    f_map_leaf   <= map_leaf;
  end

  // TWO GREATEST MAXIMA, FOUR MERGE STAGES
  node_t layer_m1 [8];
  node_t map_m1 [8];
  node_t layer_m2 [4];
  node_t map_m2 [4];
  node_t layer_m3 [2];
  node_t map_m3 [2];
  node_t layer_m4;
  node_t map_m4;
  logic  m1_clk;
  logic  m2_clk;
  logic  m3_clk;
  logic  m4_clk;

  csu_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (f_valid),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  csu_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  csu_clock_gate u_gate_m3 (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  csu_clock_gate u_gate_m4 (
    .clk         (clk),
    .enable      (m3_valid),
    .test_enable (scan_en),
    .gated_clk   (m4_clk)
  );

  always_ff @(posedge m1_clk) begin
    for (int k = 0; k < 8; k++) begin
      layer_m1[k] <= merge('{f_layer_leaf[2 * k], '0}, '{f_layer_leaf[2 * k + 1], '0});
      map_m1[k]   <= merge('{f_map_leaf[2 * k], '0}, '{f_map_leaf[2 * k + 1], '0});
    end
  end

  always_ff @(posedge m2_clk) begin
    for (int k = 0; k < 4; k++) begin
      layer_m2[k] <= merge(layer_m1[2 * k], layer_m1[2 * k + 1]);
      map_m2[k]   <= merge(map_m1[2 * k], map_m1[2 * k + 1]);
    end
  end

  always_ff @(posedge m3_clk) begin
    for (int k = 0; k < 2; k++) begin
      layer_m3[k] <= merge(layer_m2[2 * k], layer_m2[2 * k + 1]);
      map_m3[k]   <= merge(map_m2[2 * k], map_m2[2 * k + 1]);
    end
  end

  always_ff @(posedge m4_clk) begin
    layer_m4 <= merge(layer_m3[0], layer_m3[1]);
    map_m4   <= merge(map_m3[0], map_m3[1]);
  end

  // V1 is the last stage to read the profile and the seed. They are released
  // two cycles early, because the next profile word takes two cycles from the
  // release to the capture and lands on the edge at which V1 loads.
  assign profile_release = m3_valid;

  // VALLEY RANGE AND CENTRE COLUMNS
  logic [4:0]  peak_a;
  logic [4:0]  peak_b;
  logic [15:0] peak_b_value;
  logic [2:0]  col_a;
  logic [2:0]  row_a;
  logic [2:0]  col_b;
  logic [2:0]  row_b;

  assign peak_a       = ~layer_m4.a[4:0];
  assign peak_b       = ~layer_m4.b[4:0];
  assign peak_b_value = layer_m4.b[20:5];
  assign col_a        = ~map_m4.a[2:0];
  assign row_a        = ~map_m4.a[5:3];
  assign col_b        = ~map_m4.b[2:0];
  assign row_b        = ~map_m4.b[5:3];

  logic [LAYERS-1:0] v0_between;
  logic [15:0]       v0_limit;
  logic              v0_longitudinal;
  logic              v0_lateral;
  logic signed [3:0] v0_delta_col;
  logic signed [3:0] v0_delta_row;
  logic signed [4:0] v0_sum_col;
  logic signed [4:0] v0_sum_row;
  logic              v0_saturated;
  logic              v0_clk;

  csu_clock_gate u_gate_v0 (
    .clk         (clk),
    .enable      (m4_valid),
    .test_enable (scan_en),
    .gated_clk   (v0_clk)
  );

  // Peak B never exceeds peak A, so P[B] is the smaller peak.
  always_ff @(posedge v0_clk) begin
    for (int z = 0; z < LAYERS; z++) begin
      v0_between[z] <= (5'(z) > peak_a && 5'(z) < peak_b) || (5'(z) > peak_b && 5'(z) < peak_a);
    end
    v0_limit        <= peak_b_value >> cap_valley;
    // A clipped profile has no measured valley, so the veto fails the test.
    v0_longitudinal <= peak_b_value != '0 && cap_valley != '0 && !(cap_veto && cap_saturated);
    v0_lateral      <= map_m4.b[13:6] != '0;
    v0_delta_col    <= 4'(col_b) - 4'(col_a);
    v0_delta_row    <= 4'(row_b) - 4'(row_a);
    v0_sum_col      <= 5'(col_a) + 5'(col_b) - 5'(2 * HALF - 1);
    v0_sum_row      <= 5'(row_a) + 5'(row_b) - 5'(2 * HALF - 1);
    v0_saturated    <= cap_saturated;
  end

  // VALLEY BY GROUPS OF FOUR AND CENTRE MIDPOINT
  low_t               v1_low [8];
  logic signed [11:0] v1_mid_x;
  logic signed [11:0] v1_mid_y;
  logic               v1_clk;

  csu_clock_gate u_gate_v1 (
    .clk         (clk),
    .enable      (v0_valid),
    .test_enable (scan_en),
    .gated_clk   (v1_clk)
  );

  always_ff @(posedge v1_clk) begin
    for (int g = 0; g < 8; g++) begin
      v1_low[g] <= lowest('{{!v0_between[4 * g], profile[4 * g]}, 5'(4 * g)},
                          '{{!v0_between[4 * g + 1], profile[4 * g + 1]}, 5'(4 * g + 1)},
                          '{{!v0_between[4 * g + 2], profile[4 * g + 2]}, 5'(4 * g + 2)},
                          '{{!v0_between[4 * g + 3], profile[4 * g + 3]}, 5'(4 * g + 3)});
    end
    v1_mid_x <= 12'(cap_seed_x) * 12'sd2 + (12'(v0_sum_col) <<< cap_shift) - 12'sd1;
    v1_mid_y <= 12'(cap_seed_y) * 12'sd2 + (12'(v0_sum_row) <<< cap_shift) - 12'sd1;
  end

  // VALLEY OF THE GROUPS
  low_t v2_low [2];
  logic v2_clk;

  csu_clock_gate u_gate_v2 (
    .clk         (clk),
    .enable      (v1_valid),
    .test_enable (scan_en),
    .gated_clk   (v2_clk)
  );

  always_ff @(posedge v2_clk) begin
    for (int g = 0; g < 2; g++) begin
      v2_low[g] <= lowest(v1_low[4 * g], v1_low[4 * g + 1], v1_low[4 * g + 2], v1_low[4 * g + 3]);
    end
  end

  // DECISION
  // The valley is at or below the limit exactly when one of the two remaining
  // candidates is, so both compares run beside the last select.
  logic [4:0] split_layer;
  logic       valley_deep;
  logic [1:0] kind;

  assign split_layer = (v2_low[0].key <= v2_low[1].key) ? v2_low[0].layer : v2_low[1].layer;
  assign valley_deep = v2_low[0].key <= {1'b0, v0_limit} || v2_low[1].key <= {1'b0, v0_limit};
  assign kind        = v0_lateral ? SPLIT_LAT
                     : (v0_longitudinal && valley_deep) ? SPLIT_LONG
                     : SPLIT_NONE;

  // DECISION QUEUE
  typedef struct packed {
    logic [1:0]         kind;
    logic [4:0]         layer;
    logic signed [3:0]  delta_col;
    logic signed [3:0]  delta_row;
    logic signed [11:0] mid_x;
    logic signed [11:0] mid_y;
    logic               saturated;
  } decision_t;

  decision_t  pushed;
  decision_t  entries [QUEUE_DEPTH];
  decision_t  head;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;

  assign pushed.kind      = kind;
  assign pushed.layer     = split_layer;
  assign pushed.delta_col = v0_delta_col;
  assign pushed.delta_row = v0_delta_row;
  assign pushed.mid_x     = v1_mid_x;
  assign pushed.mid_y     = v1_mid_y;
  assign pushed.saturated = v0_saturated;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic      entry_clk;
    decision_t stored;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (v2_valid && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pushed;
    end

    assign entries[i] = stored;
  end

  assign head               = entries[read_ptr];
  assign decision_valid     = queue_count != '0;
  assign decision_kind      = head.kind;
  assign decision_layer     = head.layer;
  assign decision_delta_col = head.delta_col;
  assign decision_delta_row = head.delta_row;
  assign decision_mid_x     = head.mid_x;
  assign decision_mid_y     = head.mid_y;
  assign decision_saturated = head.saturated;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fire         <= 1'b0;
      f_valid      <= 1'b0;
      m1_valid     <= 1'b0;
      m2_valid     <= 1'b0;
      m3_valid     <= 1'b0;
      m4_valid     <= 1'b0;
      v0_valid     <= 1'b0;
      v1_valid     <= 1'b0;
      v2_valid     <= 1'b0;
      write_ptr    <= '0;
      read_ptr     <= '0;
      queue_count  <= '0;
      decisions    <= '0;
    end else begin
      fire     <= read_valid && read_word == 2'd3;
      f_valid  <= fire;
      m1_valid <= f_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      m4_valid <= m3_valid;
      v0_valid <= m4_valid;
      v1_valid <= v0_valid;
      v2_valid <= v1_valid;
      if (v2_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (decision_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      queue_count <= queue_count + 3'(v2_valid) - 3'(decision_pop);
      decisions   <= decisions + 3'(read_valid && read_word == 2'd0) - 3'(decision_pop);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && read_word[1] && (fire || f_valid || m1_valid || m2_valid || m3_valid || m4_valid)))
        else $error("profile word arrived before V1 had taken the previous profile");
      assert (!(fire && (f_valid || m1_valid || m2_valid || m3_valid || m4_valid || v0_valid || v1_valid)))
        else $error("cluster entered the maxima less than eight cycles after the previous one");
      assert (!(v2_valid && queue_count == 3'(QUEUE_DEPTH)))
        else $error("decision pushed into a full queue");
      assert (!(decision_pop && queue_count == '0))
        else $error("decision taken from an empty queue");
    end
  end

endmodule
