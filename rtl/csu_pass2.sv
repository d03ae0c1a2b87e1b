// Assigns each cell to a subcluster and sums its moments, one block a cycle.
module csu_pass2
  import csu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // WALKER STREAM
  input  logic               p2_valid,
  input  beat_t              p2_beat,
  output logic               p2_credit,

  // DECISIONS
  input  logic               decision_valid,
  input  logic [1:0]         decision_kind,
  input  logic [4:0]         decision_layer,
  input  logic signed [3:0]  decision_delta_col,
  input  logic signed [3:0]  decision_delta_row,
  input  logic signed [11:0] decision_mid_x,
  input  logic signed [11:0] decision_mid_y,
  input  logic               decision_saturated,
  output logic               decision_pop,

  // RECORDS
  output logic               record_valid,
  output record_t            record,
  input  logic               record_credit,
  output logic               cluster_done
);

  localparam int DEPTH = BEAT_CREDITS;
  localparam int QUEUE_DEPTH = 3;              // record entries in the output queue

  typedef struct packed {
    logic       first;
    logic       last;
    logic       b_valid;
    cell_t      b;
    cell_t      a;
    logic [7:0] tag;
    logic       truncated;
  } entry_t;

  typedef struct packed {
    logic [1:0]         kind;
    logic [4:0]         layer;
    logic signed [3:0]  delta_col;
    logic signed [3:0]  delta_row;
    logic signed [11:0] mid_x;
    logic signed [11:0] mid_y;
  } split_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] kind;
    logic       truncated;
    logic       saturated;
  } meta_t;

  // INPUT BUFFER
  entry_t     incoming;
  entry_t     entries [DEPTH];
  entry_t     head;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] fill;
  logic       take;

  assign incoming.first     = p2_beat.first;
  assign incoming.last      = p2_beat.last;
  assign incoming.b_valid   = p2_beat.b_valid;
  assign incoming.b         = p2_beat.b;
  assign incoming.a         = p2_beat.a;
  assign incoming.tag       = p2_beat.desc.tag;
  assign incoming.truncated = p2_beat.desc.truncated;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (p2_valid && write_ptr == 3'(i)),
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
      p2_credit <= 1'b0;
    end else begin
      if (p2_valid) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? '0 : write_ptr + 3'd1;
      end
      if (take) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? '0 : read_ptr + 3'd1;
      end
      fill      <= fill + 3'(p2_valid) - 3'(take);
      p2_credit <= take;
    end
  end

  // TAKE
  // A cluster's beats wait for its decision. Its last beat also waits for
  // room in the output queue and for the result registers to be free.
  split_t     split_now;
  split_t     split_cluster;
  meta_t      meta_now;
  meta_t      meta_1;
  logic [2:0] credits;
  logic [1:0] records_needed;
  logic       close_ok;
  logic [1:0] since_close;
  logic       cluster_clk;

  assign split_now.kind      = head.first ? decision_kind : split_cluster.kind;
  assign split_now.layer     = head.first ? decision_layer : split_cluster.layer;
  assign split_now.delta_col = head.first ? decision_delta_col : split_cluster.delta_col;
  assign split_now.delta_row = head.first ? decision_delta_row : split_cluster.delta_row;
  assign split_now.mid_x     = head.first ? decision_mid_x : split_cluster.mid_x;
  assign split_now.mid_y     = head.first ? decision_mid_y : split_cluster.mid_y;

  assign meta_now.tag       = head.tag;
  assign meta_now.kind      = decision_kind;
  assign meta_now.truncated = head.truncated;
  assign meta_now.saturated = decision_saturated;

  assign records_needed = (split_now.kind == SPLIT_NONE) ? 2'd1 : 2'd2;
  assign close_ok       = credits >= 3'(records_needed) && since_close == 2'd2;
  assign take           = fill != '0 && (!head.first || decision_valid) && (!head.last || close_ok);
  assign decision_pop   = take && head.first;

  csu_clock_gate u_gate_cluster (
    .clk         (clk),
    .enable      (decision_pop),
    .test_enable (scan_en),
    .gated_clk   (cluster_clk)
  );

  always_ff @(posedge cluster_clk) begin
    split_cluster <= split_now;
    meta_1        <= meta_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 3'(QUEUE_DEPTH);
      since_close <= 2'd2;
    end else begin
      credits <= credits + 3'(record_credit) - ((take && head.last) ? 3'(records_needed) : 3'd0);
      if (take && head.last) begin
        since_close <= 2'd1;
      end else if (since_close != 2'd2) begin
        since_close <= since_close + 2'd1;
      end
    end
  end

  // MOMENT LANES
  logic [1:0]       lane_valid;
  cell_t [1:0]      lane_cell;
  logic             t1_valid;
  logic             t1_first;
  logic             t1_last;
  logic             t2_valid;
  logic             t2_first;
  logic             t2_last;
  logic             t3_valid;
  logic             t3_first;
  logic             t3_last;
  logic             t4_valid;
  logic             t4_last;
  logic [1:0]       t3_sub;

  assign lane_valid[0] = take;
  assign lane_valid[1] = take && head.b_valid;
  assign lane_cell[0]  = head.a;
  assign lane_cell[1]  = head.b;

  logic [1:0]       lane_out_valid;
  logic [1:0][15:0] lane_e;
  logic [1:0][32:0] lane_ex_sum;
  logic [1:0][32:0] lane_ex_carry;
  logic [1:0][32:0] lane_ey_sum;
  logic [1:0][32:0] lane_ey_carry;
  logic [1:0][28:0] lane_ez_sum;
  logic [1:0][28:0] lane_ez_carry;
  logic [1:0][40:0] lane_er2_sum;
  logic [1:0][40:0] lane_er2_carry;
  logic [1:0][33:0] lane_ez2_sum;
  logic [1:0][33:0] lane_ez2_carry;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    csu_moment_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (lane_valid[l]),
      .in_cell       (lane_cell[l]),
      .out_valid     (lane_out_valid[l]),
      .out_e         (lane_e[l]),
      .out_ex_sum    (lane_ex_sum[l]),
      .out_ex_carry  (lane_ex_carry[l]),
      .out_ey_sum    (lane_ey_sum[l]),
      .out_ey_carry  (lane_ey_carry[l]),
      .out_ez_sum    (lane_ez_sum[l]),
      .out_ez_carry  (lane_ez_carry[l]),
      .out_er2_sum   (lane_er2_sum[l]),
      .out_er2_carry (lane_er2_carry[l]),
      .out_ez2_sum   (lane_ez2_sum[l]),
      .out_ez2_carry (lane_ez2_carry[l])
    );
  end

  // ASSIGNMENT
  // For a lateral split, dA - dB equals 2^(s+2) times
  // delta_col * (2x - mid_x) + delta_row * (2y - mid_y),
  // so the sign of that small sum picks the subcluster.
  logic [1:0] lane_valid_1;
  logic [1:0] lane_valid_2;

  for (genvar l = 0; l < 2; l++) begin : g_assign
    logic signed [11:0] a1_u;
    logic signed [11:0] a1_w;
    logic signed [3:0]  a1_delta_col;             // own copy, so that an empty lane's multiplier holds
    logic signed [3:0]  a1_delta_row;
    logic               a1_above;
    logic signed [15:0] a2_col_term;
    logic signed [15:0] a2_row_term;
    logic               a2_lateral;
    logic               a2_upper;
    logic               a3_sub;
    logic               a1_clk;
    logic               a2_clk;
    logic               a3_clk;
    logic signed [15:0] distance_diff;

    csu_clock_gate u_gate_a1 (
      .clk         (clk),
      .enable      (lane_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (a1_clk)
    );

    csu_clock_gate u_gate_a2 (
      .clk         (clk),
      .enable      (lane_valid_1[l]),
      .test_enable (scan_en),
      .gated_clk   (a2_clk)
    );

    csu_clock_gate u_gate_a3 (
      .clk         (clk),
      .enable      (lane_valid_2[l]),
      .test_enable (scan_en),
      .gated_clk   (a3_clk)
    );

    always_ff @(posedge a1_clk) begin
      a1_u         <= 12'(lane_cell[l].x) * 12'sd2 - split_now.mid_x;
      a1_w         <= 12'(lane_cell[l].y) * 12'sd2 - split_now.mid_y;
      a1_delta_col <= split_now.delta_col;
      a1_delta_row <= split_now.delta_row;
      a1_above     <= lane_cell[l].layer > split_now.layer;
    end

    always_ff @(posedge a2_clk) begin
      a2_col_term <= 16'(a1_delta_col) * 16'(a1_u);
      a2_row_term <= 16'(a1_delta_row) * 16'(a1_w);
      a2_lateral  <= split_cluster.kind == SPLIT_LAT;
      a2_upper    <= split_cluster.kind == SPLIT_LONG && a1_above;
    end

    assign distance_diff = a2_col_term + a2_row_term;

    always_ff @(posedge a3_clk) begin
      a3_sub <= a2_lateral ? distance_diff > 16'sd0 : a2_upper;
    end

    assign t3_sub[l] = a3_sub;
  end

  // BEAT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_1 <= '0;
      lane_valid_2 <= '0;
      t1_valid     <= 1'b0;
      t1_first     <= 1'b0;
      t1_last      <= 1'b0;
      t2_valid     <= 1'b0;
      t2_first     <= 1'b0;
      t2_last      <= 1'b0;
      t3_valid     <= 1'b0;
      t3_first     <= 1'b0;
      t3_last      <= 1'b0;
      t4_valid     <= 1'b0;
      t4_last      <= 1'b0;
    end else begin
      lane_valid_1 <= lane_valid;
      lane_valid_2 <= lane_valid_1;
      t1_valid     <= take;
      t1_first     <= head.first;
      t1_last      <= head.last;
      t2_valid     <= t1_valid;
      t2_first     <= t1_first;
      t2_last      <= t1_last;
      t3_valid     <= t2_valid;
      t3_first     <= t2_first;
      t3_last      <= t2_last;
      t4_valid     <= t3_valid;
      t4_last      <= t3_last;
    end
  end

  // META PIPELINE
  meta_t meta_2;
  meta_t meta_3;
  meta_t meta_4;
  logic  meta_2_clk;
  logic  meta_3_clk;
  logic  meta_4_clk;

  csu_clock_gate u_gate_meta_2 (
    .clk         (clk),
    .enable      (t1_valid && t1_first),
    .test_enable (scan_en),
    .gated_clk   (meta_2_clk)
  );

  csu_clock_gate u_gate_meta_3 (
    .clk         (clk),
    .enable      (t2_valid && t2_first),
    .test_enable (scan_en),
    .gated_clk   (meta_3_clk)
  );

  csu_clock_gate u_gate_meta_4 (
    .clk         (clk),
    .enable      (t3_valid && t3_first),
    .test_enable (scan_en),
    .gated_clk   (meta_4_clk)
  );

  always_ff @(posedge meta_2_clk) begin
    meta_2 <= meta_1;
  end

  always_ff @(posedge meta_3_clk) begin
    meta_3 <= meta_2;
  end

  always_ff @(posedge meta_4_clk) begin
    meta_4 <= meta_3;
  end

  // ACCUMULATE
  // Both lanes add into one carry-save pair per subcluster in a single cycle.
  // The first beat of a cluster clears both subclusters.
  function automatic logic [1:0][40:0] add3(input logic [40:0] x, input logic [40:0] y,
                                            input logic [40:0] z);
    return {x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1};
  endfunction

  function automatic logic [1:0][40:0] add6(input logic [40:0] sum, input logic [40:0] carry,
                                            input logic [40:0] sum_0, input logic [40:0] carry_0,
                                            input logic [40:0] sum_1, input logic [40:0] carry_1);
    logic [1:0][40:0] first;
    logic [1:0][40:0] second;
    logic [1:0][40:0] third;
    first  = add3(sum, carry, sum_0);
    second = add3(carry_0, sum_1, carry_1);
    third  = add3(first[1], first[0], second[1]);
    return add3(third[1], third[0], second[0]);
  endfunction

  logic start;

  assign start = t3_valid && t3_first;

  logic [1:0][7:0]       acc_count;
  logic [1:0][23:0]      acc_e;
  logic [1:0][1:0][32:0] acc_ex;
  logic [1:0][1:0][32:0] acc_ey;
  logic [1:0][1:0][28:0] acc_ez;
  logic [1:0][1:0][40:0] acc_er2;
  logic [1:0][1:0][33:0] acc_ez2;

  for (genvar k = 0; k < 2; k++) begin : g_sub
    logic             take_0;
    logic             take_1;
    logic             sub_clk;
    logic [7:0]       count;
    logic [23:0]      energy;
    logic [1:0][32:0] ex;
    logic [1:0][32:0] ey;
    logic [1:0][28:0] ez;
    logic [1:0][40:0] er2;
    logic [1:0][33:0] ez2;
    logic [1:0][40:0] ex_next;
    logic [1:0][40:0] ey_next;
    logic [1:0][40:0] ez_next;
    logic [1:0][40:0] er2_next;
    logic [1:0][40:0] ez2_next;

    assign take_0 = lane_out_valid[0] && t3_sub[0] == 1'(k);
    assign take_1 = lane_out_valid[1] && t3_sub[1] == 1'(k);

    assign ex_next  = add6(start ? '0 : 41'(ex[1]), start ? '0 : 41'(ex[0]),
                           take_0 ? 41'(lane_ex_sum[0]) : '0, take_0 ? 41'(lane_ex_carry[0]) : '0,
                           take_1 ? 41'(lane_ex_sum[1]) : '0, take_1 ? 41'(lane_ex_carry[1]) : '0);
    assign ey_next  = add6(start ? '0 : 41'(ey[1]), start ? '0 : 41'(ey[0]),
                           take_0 ? 41'(lane_ey_sum[0]) : '0, take_0 ? 41'(lane_ey_carry[0]) : '0,
                           take_1 ? 41'(lane_ey_sum[1]) : '0, take_1 ? 41'(lane_ey_carry[1]) : '0);
    assign ez_next  = add6(start ? '0 : 41'(ez[1]), start ? '0 : 41'(ez[0]),
                           take_0 ? 41'(lane_ez_sum[0]) : '0, take_0 ? 41'(lane_ez_carry[0]) : '0,
                           take_1 ? 41'(lane_ez_sum[1]) : '0, take_1 ? 41'(lane_ez_carry[1]) : '0);
    assign er2_next = add6(start ? '0 : er2[1], start ? '0 : er2[0],
                           take_0 ? lane_er2_sum[0] : '0, take_0 ? lane_er2_carry[0] : '0,
                           take_1 ? lane_er2_sum[1] : '0, take_1 ? lane_er2_carry[1] : '0);
    assign ez2_next = add6(start ? '0 : 41'(ez2[1]), start ? '0 : 41'(ez2[0]),
                           take_0 ? 41'(lane_ez2_sum[0]) : '0, take_0 ? 41'(lane_ez2_carry[0]) : '0,
                           take_1 ? 41'(lane_ez2_sum[1]) : '0, take_1 ? 41'(lane_ez2_carry[1]) : '0);

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (start || take_0 || take_1),
      .test_enable (scan_en),
      .gated_clk   (sub_clk)
    );

    always_ff @(posedge sub_clk) begin
      count  <= (start ? 8'd0 : count) + 8'(take_0) + 8'(take_1);
      energy <= (start ? 24'd0 : energy) + (take_0 ? 24'(lane_e[0]) : 24'd0)
                                         + (take_1 ? 24'(lane_e[1]) : 24'd0);
      ex[1]  <= 33'(ex_next[1]);
      ex[0]  <= 33'(ex_next[0]);
      ey[1]  <= 33'(ey_next[1]);
      ey[0]  <= 33'(ey_next[0]);
      ez[1]  <= 29'(ez_next[1]);
      ez[0]  <= 29'(ez_next[0]);
      er2    <= er2_next;
      ez2[1] <= 34'(ez2_next[1]);
      ez2[0] <= 34'(ez2_next[0]);
    end

    assign acc_count[k] = count;
    assign acc_e[k]     = energy;
    assign acc_ex[k]    = ex;
    assign acc_ey[k]    = ey;
    assign acc_ez[k]    = ez;
    assign acc_er2[k]   = er2;
    assign acc_ez2[k]   = ez2;
  end

  // CLUSTER RESULT
  // The pairs are resolved at the close, which frees the accumulators for the
  // next cluster at the same edge.
  logic close;
  logic result_clk;

  assign close        = t4_valid && t4_last;
  assign cluster_done = close;

  logic [1:0][7:0]  result_count;
  logic [1:0][23:0] result_e;
  logic [1:0][32:0] result_ex;
  logic [1:0][32:0] result_ey;
  logic [1:0][28:0] result_ez;
  logic [1:0][40:0] result_er2;
  logic [1:0][33:0] result_ez2;
  meta_t            result_meta;

  csu_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int k = 0; k < 2; k++) begin
      result_count[k] <= acc_count[k];
      result_e[k]     <= acc_e[k];
      result_ex[k]    <= 33'(acc_ex[k][1] + acc_ex[k][0]);
      result_ey[k]    <= 33'(acc_ey[k][1] + acc_ey[k][0]);
      result_ez[k]    <= 29'(acc_ez[k][1] + acc_ez[k][0]);
      result_er2[k]   <= acc_er2[k][1] + acc_er2[k][0];
      result_ez2[k]   <= 34'(acc_ez2[k][1] + acc_ez2[k][0]);
    end
    result_meta <= meta_4;
  end

  // RECORD EMISSION
  // Index 0 leaves in the cycle after the close and index 1, for a split, in
  // the cycle after that.
  logic emitting;
  logic emit_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitting   <= 1'b0;
      emit_index <= 1'b0;
    end else if (close) begin
      emitting   <= 1'b1;
      emit_index <= 1'b0;
    end else if (emitting) begin
      emitting   <= !emit_index && result_meta.kind != SPLIT_NONE;
      emit_index <= 1'b1;
    end
  end

  assign record_valid     = emitting;
  assign record.tag       = result_meta.tag;
  assign record.index     = emit_index;
  assign record.last      = emit_index || result_meta.kind == SPLIT_NONE;
  assign record.kind      = result_meta.kind;
  assign record.truncated = result_meta.truncated;
  assign record.saturated = result_meta.saturated;
  assign record.count     = result_count[emit_index];
  assign record.sum_e     = result_e[emit_index];
  assign record.sum_ex    = result_ex[emit_index];
  assign record.sum_ey    = result_ey[emit_index];
  assign record.sum_ez    = result_ez[emit_index];
  assign record.sum_er2   = result_er2[emit_index];
  assign record.sum_ez2   = result_ez2[emit_index];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(p2_valid && fill == 3'(DEPTH)))
        else $error("pass-2 beat arrived without a credit");
      assert (!(close && emitting && !emit_index && result_meta.kind != SPLIT_NONE))
        else $error("cluster closed before the previous records left");
      assert (credits <= 3'(QUEUE_DEPTH))
        else $error("record credits above the queue depth");
    end
  end

endmodule
