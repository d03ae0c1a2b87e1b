// Cell stream ingest: port capture, tag match, block pairing, block writes and the queue of closed clusters.
module csu_ingest
  import csu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CELL STREAM
  input  logic                    cell_valid,
  output logic                    cell_ready,
  input  logic [99:0]             cell_data,
  input  cfg_t                    cfg,
  input  logic                    cfg_loaded,

  // FREE POOL
  output logic [1:0]              alloc_valid,
  output logic [1:0][1:0]         alloc_bank,
  input  logic [1:0][BLOCK_W-1:0] alloc_block,
  input  logic [4:0]              avail_blocks,
  input  logic [10:0]             free_blocks,

  // BLOCK WRITES
  output logic [1:0]              push_valid,
  output logic [1:0][BLOCK_W-1:0] push_block,
  output block_t [1:0]            push_word,
  output logic [4:0]              push_epoch,
  output logic [4:0]              fence_epoch,
  input  logic                    fence_clear,

  // CLOSED CLUSTERS
  output logic                    desc_valid,
  output desc_t                   desc_out,
  input  logic                    desc_take,

  // STATUS
  output logic [3:0]              open_slots,
  output logic [15:0]             dropped,
  output logic [15:0]             no_slot,
  output logic [15:0]             truncated,
  output logic [15:0]             clusters
);

  localparam int DESC_DEPTH = 16;
  localparam int READY_MARGIN = 4;             // two unstoppable transfers of two cells

  typedef struct packed {
    logic       valid;
    logic [2:0] slot;
    logic       chain;
    logic       chain_start;                   // first block of its chain, pointer never followed
    logic [1:0] bank;                          // preferred bank
    logic       b_valid;
    cell_t      b;
    cell_t      a;
  } write_op_t;

  typedef struct packed {
    logic              valid;
    logic [2:0]        slot;
    logic [7:0]        tag;
    logic [7:0]        count;
    logic              extra;                  // the closing cell is not yet in count
    logic              truncated;
    logic signed [8:0] seed_x;
    logic signed [8:0] seed_y;
  } close_op_t;

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    for (int s = 0; s < SLOTS; s++) begin
      lowest[s] = vector[s] && !(|(vector & SLOTS'((1 << s) - 1)));
    end
  endfunction

  function automatic logic [2:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int s = 0; s < SLOTS; s++) begin
      encode = encode | (3'(s) & {3{onehot[s]}});
    end
  endfunction

  // PORT CAPTURE
  lane_t [1:0] lane;
  cell_t [1:0] lane_cell;
  logic [1:0]  lane_valid;
  logic        ready_seen;                     // cell_ready during the cycle just captured

  for (genvar l = 0; l < LANES; l++) begin : g_port
    logic  lane_clk;
    lane_t captured;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (cell_valid && cell_ready && cell_data[l*LANE_W+LANE_W-1]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      captured <= lane_t'(cell_data[l*LANE_W +: LANE_W]);
    end

    assign lane[l]      = captured;
    assign lane_cell[l] = cell_t'(captured[CELL_W-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      ready_seen <= 1'b0;
    end else begin
      lane_valid[0] <= cell_valid && cell_ready && cell_data[LANE_W-1];
      lane_valid[1] <= cell_valid && cell_ready && cell_data[2*LANE_W-1];
      ready_seen    <= cell_ready;
    end
  end

  // SLOT STATE
  logic [SLOTS-1:0]       slot_open;
  logic [SLOTS-1:0]       slot_busy;           // open, or closed by the idle limit and not yet queued
  logic [SLOTS-1:0][7:0]  slot_tag;
  logic [SLOTS-1:0][7:0]  slot_count;
  logic [SLOTS-1:0][1:0]  slot_bank;
  logic [SLOTS-1:0][8:0]  slot_seed_x;
  logic [SLOTS-1:0][8:0]  slot_seed_y;
  cell_t [SLOTS-1:0]      slot_cell;           // odd cell, valid while the count is odd
  logic [SLOTS-1:0][15:0] slot_idle;

  // QUEUE STATE SEEN BY THE MATCH STAGE
  write_op_t [1:0] write_op;
  close_op_t [1:0] close_op;
  logic [4:0]      desc_fill;
  logic [2:0]      lane_cells;
  logic [2:0]      queued_writes;
  logic [2:0]      queued_closes;
  logic [4:0]      desc_room;

  assign lane_cells    = 3'(lane_valid[0]) + 3'(lane_valid[1]);
  assign queued_writes = 3'(write_op[0].valid) + 3'(write_op[1].valid);
  assign queued_closes = 3'(close_op[0].valid) + 3'(close_op[1].valid);
  assign desc_room     = 5'(DESC_DEPTH) - desc_fill;

  // TAG MATCH AND CLASSIFICATION
  logic [1:0]            open_counter;
  logic [SLOTS-1:0][7:0] count_plus1;
  logic [SLOTS-1:0][7:0] count_plus2;
  logic [SLOTS-1:0]      at_limit;             // holds 254 cells, the next one is the 255th
  logic [SLOTS-1:0]      near_limit;
  logic [SLOTS-1:0]      match0;
  logic [SLOTS-1:0]      match1;
  logic [SLOTS-1:0]      free_first;
  logic [SLOTS-1:0]      free_second;
  logic                  any_free;
  logic                  two_free;
  logic                  same;

  logic [7:0]            count0;
  logic [7:0]            count0_plus1;
  cell_t                 cell0;
  logic [1:0]            bank0;
  logic [8:0]            seed0_x;
  logic [8:0]            seed0_y;
  logic                  limit0;
  logic                  near0;
  logic [7:0]            count1_raw;
  cell_t                 cell1_raw;
  logic [1:0]            bank1_raw;
  logic [8:0]            seed1_raw_x;
  logic [8:0]            seed1_raw_y;
  logic                  limit1_raw;

  logic hit0;
  logic hit1_raw;
  logic pending0;
  logic trunc_drop0;
  logic trunc_open0;
  logic new0;
  logic close0;
  logic add0;
  logic full0;
  logic stray0;
  logic frees1_early;
  logic got0;
  logic opened0;
  logic single0;
  logic refused0;
  logic frees0;
  logic consumed0;
  logic stays0;
  logic pending_after0;
  logic [SLOTS-1:0] new_slot0;
  logic [SLOTS-1:0] slot0;
  logic [1:0]       open_bank0;

  logic             hit1;
  logic [SLOTS-1:0] slot1;
  logic [7:0]       count1;
  logic             pending1;
  cell_t            cell1;
  logic             limit1;
  logic [1:0]       bank1;
  logic [8:0]       seed1_x;
  logic [8:0]       seed1_y;
  logic trunc_drop1;
  logic trunc_open1;
  logic new1;
  logic close1;
  logic add1;
  logic full1;
  logic stray1;
  logic got1;
  logic opened1;
  logic single1;
  logic refused1;
  logic frees1;
  logic [SLOTS-1:0] new_slot1;
  logic [SLOTS-1:0] slot1_final;
  logic [1:0]       open_bank1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      count_plus1[s] = slot_count[s] + 8'd1;
      count_plus2[s] = slot_count[s] + 8'd2;
      at_limit[s]    = slot_count[s] == 8'(MAX_CELLS - 1);
      near_limit[s]  = slot_count[s] == 8'(MAX_CELLS - 2);
      match0[s]      = slot_open[s] && slot_tag[s] == lane[0].tag;
      match1[s]      = slot_open[s] && slot_tag[s] == lane[1].tag;
    end

    free_first  = lowest(~slot_busy);
    free_second = lowest(~slot_busy & ~free_first);
    any_free    = |free_first;
    two_free    = |free_second;
    same        = lane_valid[0] && lane_valid[1] && lane[0].tag == lane[1].tag;
    hit0        = lane_valid[0] && |match0;
    hit1_raw    = lane_valid[1] && |match1;

    // Slot reads
    count0       = '0;
    count0_plus1 = '0;
    cell0        = '0;
    bank0        = '0;
    seed0_x      = '0;
    seed0_y      = '0;
    count1_raw   = '0;
    cell1_raw    = '0;
    bank1_raw    = '0;
    seed1_raw_x  = '0;
    seed1_raw_y  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      count0       = count0 | (slot_count[s] & {8{match0[s]}});
      count0_plus1 = count0_plus1 | (count_plus1[s] & {8{match0[s]}});
      cell0        = cell0 | (slot_cell[s] & {CELL_W{match0[s]}});
      bank0        = bank0 | (slot_bank[s] & {2{match0[s]}});
      seed0_x      = seed0_x | (slot_seed_x[s] & {9{match0[s]}});
      seed0_y      = seed0_y | (slot_seed_y[s] & {9{match0[s]}});
      count1_raw   = count1_raw | (slot_count[s] & {8{match1[s]}});
      cell1_raw    = cell1_raw | (slot_cell[s] & {CELL_W{match1[s]}});
      bank1_raw    = bank1_raw | (slot_bank[s] & {2{match1[s]}});
      seed1_raw_x  = seed1_raw_x | (slot_seed_x[s] & {9{match1[s]}});
      seed1_raw_y  = seed1_raw_y | (slot_seed_y[s] & {9{match1[s]}});
    end
    limit0     = |(match0 & at_limit);
    near0      = |(match0 & near_limit);
    limit1_raw = |(match1 & at_limit);
    pending0   = count0[0];

    // Lane 0, one case per row of the outcome table
    trunc_drop0 = lane_valid[0] && lane[0].first && lane[0].last && hit0;
    trunc_open0 = lane_valid[0] && lane[0].first && !lane[0].last && hit0;
    new0        = lane_valid[0] && lane[0].first && !hit0;
    close0      = lane_valid[0] && !lane[0].first && lane[0].last && hit0;
    add0        = lane_valid[0] && !lane[0].first && !lane[0].last && hit0;
    full0       = add0 && limit0;
    stray0      = lane_valid[0] && !lane[0].first && !hit0;

    // A new cluster in lane 0 may take the slot that lane 1 frees, if lane 1 closes another tag
    frees1_early = !same && hit1_raw && (lane[1].last || (!lane[1].first && limit1_raw));
    got0         = any_free || frees1_early;
    new_slot0    = any_free ? free_first : match1;
    opened0      = trunc_open0 || (new0 && got0 && !lane[0].last);
    single0      = new0 && got0 && lane[0].last;
    refused0     = new0 && !got0;
    slot0        = new0 ? new_slot0 : match0;
    frees0       = trunc_drop0 || close0 || full0;
    consumed0    = new0 && !lane[0].last && any_free;
    open_bank0   = open_counter;

    // Lane 1 sees the slot as lane 0 leaves it
    stays0         = opened0 || (add0 && !limit0);
    pending_after0 = opened0 || (add0 && !limit0 && !pending0);
    hit1           = same ? stays0 : hit1_raw;
    slot1          = same ? slot0 : match1;
    count1         = same ? (opened0 ? 8'd1 : count0_plus1) : count1_raw;
    pending1       = same ? pending_after0 : count1_raw[0];
    cell1          = same ? lane_cell[0] : cell1_raw;
    limit1         = same ? (!opened0 && near0) : limit1_raw;
    bank1          = same ? (opened0 ? open_bank0 : bank0) : bank1_raw;
    seed1_x        = same ? (opened0 ? lane_cell[0].x : seed0_x) : seed1_raw_x;
    seed1_y        = same ? (opened0 ? lane_cell[0].y : seed0_y) : seed1_raw_y;

    // Lane 1
    trunc_drop1 = lane_valid[1] && lane[1].first && lane[1].last && hit1;
    trunc_open1 = lane_valid[1] && lane[1].first && !lane[1].last && hit1;
    new1        = lane_valid[1] && lane[1].first && !hit1;
    close1      = lane_valid[1] && !lane[1].first && lane[1].last && hit1;
    add1        = lane_valid[1] && !lane[1].first && !lane[1].last && hit1;
    full1       = add1 && limit1;
    stray1      = lane_valid[1] && !lane[1].first && !hit1;

    got1        = consumed0 ? two_free : (any_free || frees0);
    new_slot1   = consumed0 ? free_second : (any_free ? free_first : match0);
    opened1     = trunc_open1 || (new1 && got1 && !lane[1].last);
    single1     = new1 && got1 && lane[1].last;
    refused1    = new1 && !got1;
    slot1_final = new1 ? new_slot1 : slot1;
    frees1      = trunc_drop1 || close1 || full1;
    open_bank1  = open_counter + 2'(opened0 || single0);
  end

  // IDLE LIMIT
  logic [SLOTS-1:0] received;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] expire;
  logic [SLOTS-1:0] expired;
  logic [SLOTS-1:0] idle_pick;
  logic [15:0]      idle_last;
  logic             idle_room;
  logic             lane0_quiet;
  logic             idle_go;
  logic [7:0]       idle_count;
  cell_t            idle_cell;
  logic [1:0]       idle_bank;
  logic [7:0]       idle_tag;
  logic [8:0]       idle_seed_x;
  logic [8:0]       idle_seed_y;
  write_op_t        idle_write;
  close_op_t        idle_close;

  assign idle_last = cfg.idle_limit - 16'd1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      received[s] = ((opened0 || (add0 && !limit0)) && slot0[s])
                 || ((opened1 || (add1 && !limit1)) && slot1_final[s]);
      released[s] = (frees0 && match0[s]) || (frees1 && slot1[s]);
      expire[s]   = slot_open[s] && ready_seen && !received[s] && !released[s]
                 && cfg.idle_limit != 16'd0 && slot_idle[s] >= idle_last;
    end

    expired   = slot_busy & ~slot_open;
    idle_pick = lowest(expired);

    // An idle close takes a queue entry and a block only beyond what ready has promised. Ready is low
    // while one waits, so the close keeps back only two for the transfer that cell_ready still allows.
    // It uses the operation slot of an empty lane, or of a lane 0 cell that only waits for its partner.
    idle_room   = {1'b0, desc_room} >= 6'(lane_cells) + 6'(queued_closes) + 6'({cell_ready, 1'b1})
               && {1'b0, avail_blocks} >= 6'(lane_cells) + 6'(queued_writes) + 6'({cell_ready, 1'b1});
    lane0_quiet = !lane_valid[0] || stray0 || (add0 && !limit0 && !pending0);
    idle_go     = |expired && idle_room && (!lane_valid[1] || lane0_quiet);

    idle_count  = '0;
    idle_cell   = '0;
    idle_bank   = '0;
    idle_tag    = '0;
    idle_seed_x = '0;
    idle_seed_y = '0;
    for (int s = 0; s < SLOTS; s++) begin
      idle_count  = idle_count | (slot_count[s] & {8{idle_pick[s]}});
      idle_cell   = idle_cell | (slot_cell[s] & {CELL_W{idle_pick[s]}});
      idle_bank   = idle_bank | (slot_bank[s] & {2{idle_pick[s]}});
      idle_tag    = idle_tag | (slot_tag[s] & {8{idle_pick[s]}});
      idle_seed_x = idle_seed_x | (slot_seed_x[s] & {9{idle_pick[s]}});
      idle_seed_y = idle_seed_y | (slot_seed_y[s] & {9{idle_pick[s]}});
    end

    idle_write.valid       = idle_go && idle_count[0];
    idle_write.slot        = encode(idle_pick);
    idle_write.chain       = idle_count[1];
    idle_write.chain_start = idle_count < 8'd4;
    idle_write.bank        = idle_bank + idle_count[2:1];
    idle_write.b_valid     = 1'b0;
    idle_write.b           = '0;
    idle_write.a           = idle_cell;

    idle_close.valid     = idle_go;
    idle_close.slot      = encode(idle_pick);
    idle_close.tag       = idle_tag;
    idle_close.count     = idle_count;
    idle_close.extra     = 1'b0;
    idle_close.truncated = 1'b1;
    idle_close.seed_x    = idle_seed_x;
    idle_close.seed_y    = idle_seed_y;
  end

  // OPERATIONS FOR THE WRITE STAGE
  write_op_t [1:0] lane_write;
  close_op_t [1:0] lane_close;
  write_op_t [1:0] write_next;
  close_op_t [1:0] close_next;
  logic [1:0]      dropped_next;
  logic [1:0]      no_slot_next;

  always_comb begin
    lane_write[0].valid       = ((trunc_drop0 || trunc_open0) && pending0) || single0 || close0
                             || (add0 && (pending0 || limit0));
    lane_write[0].slot        = encode(slot0);
    lane_write[0].chain       = !new0 && count0[1];
    lane_write[0].chain_start = new0 || count0 < 8'd4;
    lane_write[0].bank        = new0 ? open_bank0 : bank0 + count0[2:1];
    lane_write[0].b_valid     = (close0 || add0) && pending0;
    lane_write[0].b           = lane_cell[0];
    lane_write[0].a           = (single0 || ((close0 || add0) && !pending0)) ? lane_cell[0] : cell0;

    lane_close[0].valid     = trunc_drop0 || trunc_open0 || close0 || full0 || single0;
    lane_close[0].slot      = encode(slot0);
    lane_close[0].tag       = lane[0].tag;
    lane_close[0].count     = new0 ? 8'd0 : count0;
    lane_close[0].extra     = close0 || full0 || single0;
    lane_close[0].truncated = trunc_drop0 || trunc_open0 || full0;
    lane_close[0].seed_x    = new0 ? lane_cell[0].x : seed0_x;
    lane_close[0].seed_y    = new0 ? lane_cell[0].y : seed0_y;

    lane_write[1].valid       = ((trunc_drop1 || trunc_open1) && pending1) || single1 || close1
                             || (add1 && (pending1 || limit1));
    lane_write[1].slot        = encode(slot1_final);
    lane_write[1].chain       = !new1 && count1[1];
    lane_write[1].chain_start = new1 || count1 < 8'd4;
    lane_write[1].bank        = new1 ? open_bank1 : bank1 + count1[2:1];
    lane_write[1].b_valid     = (close1 || add1) && pending1;
    lane_write[1].b           = lane_cell[1];
    lane_write[1].a           = (single1 || ((close1 || add1) && !pending1)) ? lane_cell[1] : cell1;

    lane_close[1].valid     = trunc_drop1 || trunc_open1 || close1 || full1 || single1;
    lane_close[1].slot      = encode(slot1_final);
    lane_close[1].tag       = lane[1].tag;
    lane_close[1].count     = new1 ? 8'd0 : count1;
    lane_close[1].extra     = close1 || full1 || single1;
    lane_close[1].truncated = trunc_drop1 || trunc_open1 || full1;
    lane_close[1].seed_x    = new1 ? lane_cell[1].x : seed1_x;
    lane_close[1].seed_y    = new1 ? lane_cell[1].y : seed1_y;

    // The idle close takes the position of an empty or quiet lane
    write_next = lane_write;
    close_next = lane_close;
    if (idle_go && !lane_valid[1]) begin
      write_next[1] = idle_write;
      close_next[1] = idle_close;
    end else if (idle_go) begin
      write_next[0] = idle_write;
      close_next[0] = idle_close;
    end

    dropped_next = 2'(trunc_drop0 || refused0 || stray0) + 2'(trunc_drop1 || refused1 || stray1);
    no_slot_next = 2'(refused0) + 2'(refused1);
  end

  // SLOT UPDATE
  logic [SLOTS-1:0] open_next;
  logic [SLOTS-1:0] busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= '0;
      slot_busy <= '0;
    end else begin
      slot_open <= open_next;
      slot_busy <= busy_next;
    end
  end

  // Lane 0 is applied first and lane 1 over it, so lane 1 wins where both touch a slot.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       next_open;
    logic       next_busy;
    logic       load_id;
    logic       load_count;
    logic       load_cell;
    logic       load_idle;
    logic [7:0] next_tag;
    logic [1:0] next_bank;
    logic [8:0] next_seed_x;
    logic [8:0] next_seed_y;
    logic [7:0] next_count;
    cell_t      next_cell;
    logic       id_clk;
    logic       count_clk;
    logic       cell_clk;
    logic       idle_clk;
    logic [7:0] tag_q;
    logic [1:0] bank_q;
    logic [8:0] seed_x_q;
    logic [8:0] seed_y_q;
    logic [7:0] count_q;
    cell_t      cell_q;
    logic [15:0] idle_q;

    always_comb begin
      next_open   = slot_open[s];
      next_busy   = slot_busy[s];
      load_id     = 1'b0;
      load_count  = 1'b0;
      load_cell   = 1'b0;
      next_tag    = lane[0].tag;
      next_bank   = open_bank0;
      next_seed_x = lane_cell[0].x;
      next_seed_y = lane_cell[0].y;
      next_count  = 8'd1;
      next_cell   = lane_cell[0];

      if (expire[s]) begin
        next_open = 1'b0;
      end
      if (idle_go && idle_pick[s]) begin
        next_busy = 1'b0;
      end

      // Lane 0
      if (frees0 && match0[s]) begin
        next_open = 1'b0;
        next_busy = 1'b0;
      end
      if (opened0 && slot0[s]) begin
        next_open  = 1'b1;
        next_busy  = 1'b1;
        load_id    = 1'b1;
        load_count = 1'b1;
        load_cell  = 1'b1;
      end
      if (add0 && !limit0 && match0[s]) begin
        load_count = 1'b1;
        next_count = count_plus1[s];
        load_cell  = !pending0;
      end

      // Lane 1; a slot that lane 0 took from a lane-1 close stays open
      if (frees1 && slot1[s] && !(opened0 && slot0[s] && !same)) begin
        next_open = 1'b0;
        next_busy = 1'b0;
      end
      if (opened1 && slot1_final[s]) begin
        next_open   = 1'b1;
        next_busy   = 1'b1;
        load_id     = 1'b1;
        load_count  = 1'b1;
        load_cell   = 1'b1;
        next_tag    = lane[1].tag;
        next_bank   = open_bank1;
        next_seed_x = lane_cell[1].x;
        next_seed_y = lane_cell[1].y;
        next_count  = 8'd1;
        next_cell   = lane_cell[1];
      end
      if (add1 && !limit1 && slot1[s]) begin
        load_count = 1'b1;
        if (!same) begin
          next_count = count_plus1[s];
        end else if (opened0) begin
          next_count = 8'd2;
        end else begin
          next_count = count_plus2[s];
        end
        if (!pending1) begin
          load_cell = 1'b1;
          next_cell = lane_cell[1];
        end
      end

      load_idle = received[s] || (slot_open[s] && ready_seen) || !rst_n;
    end

    assign open_next[s] = next_open;
    assign busy_next[s] = next_busy;

    csu_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (load_id),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      tag_q    <= next_tag;
      bank_q   <= next_bank;
      seed_x_q <= next_seed_x;
      seed_y_q <= next_seed_y;
    end

    csu_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (load_count || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= next_count;
      end
    end

    csu_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (load_cell),
      .test_enable (scan_en),
      .gated_clk   (cell_clk)
    );

    always_ff @(posedge cell_clk) begin
      cell_q <= next_cell;
    end

    csu_clock_gate u_idle_gate (
      .clk         (clk),
      .enable      (load_idle),
      .test_enable (scan_en),
      .gated_clk   (idle_clk)
    );

    always_ff @(posedge idle_clk) begin
      if (!rst_n || received[s]) begin
        idle_q <= '0;
      end else begin
        idle_q <= idle_q + 16'd1;
      end
    end

    assign slot_tag[s]    = tag_q;
    assign slot_bank[s]   = bank_q;
    assign slot_seed_x[s] = seed_x_q;
    assign slot_seed_y[s] = seed_y_q;
    assign slot_count[s]  = count_q;
    assign slot_cell[s]   = cell_q;
    assign slot_idle[s]   = idle_q;
  end

  // OPERATION REGISTERS
  logic [1:0] dropped_add;
  logic [1:0] no_slot_add;

  for (genvar l = 0; l < 2; l++) begin : g_op
    logic      write_clk;
    logic      close_clk;
    write_op_t write_q;
    close_op_t close_q;

    csu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_next[l].valid || write_op[l].valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        write_q.valid <= 1'b0;
      end else begin
        write_q <= write_next[l];
      end
    end

    csu_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_next[l].valid || close_op[l].valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk) begin
      if (!rst_n) begin
        close_q.valid <= 1'b0;
      end else begin
        close_q <= close_next[l];
      end
    end

    assign write_op[l] = write_q;
    assign close_op[l] = close_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_add  <= '0;
      no_slot_add  <= '0;
      open_counter <= '0;
    end else begin
      dropped_add  <= dropped_next;
      no_slot_add  <= no_slot_next;
      open_counter <= open_counter + 2'(opened0 || single0) + 2'(opened1 || single1);
    end
  end

  // BLOCK WRITES
  logic [SLOTS-1:0][1:0][BLOCK_W-1:0] chain_head;
  logic [1:0][BLOCK_W-1:0]            next_block;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      alloc_valid[l]         = write_op[l].valid;
      alloc_bank[l]          = write_op[l].bank;
      next_block[l]          = write_op[l].chain_start ? '0 : chain_head[write_op[l].slot][write_op[l].chain];
      push_valid[l]          = write_op[l].valid;
      push_block[l]          = alloc_block[l];
      push_word[l].unused    = '0;
      push_word[l].b_valid   = write_op[l].b_valid;
      push_word[l].next      = next_block[l];
      push_word[l].b         = write_op[l].b_valid ? write_op[l].b : '0;
      push_word[l].a         = write_op[l].a;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_head
    for (genvar c = 0; c < 2; c++) begin : g_chain
      logic               head_clk;
      logic               hit_first;
      logic               hit_second;
      logic [BLOCK_W-1:0] head_q;

      assign hit_first  = write_op[0].valid && write_op[0].slot == 3'(s) && write_op[0].chain == 1'(c);
      assign hit_second = write_op[1].valid && write_op[1].slot == 3'(s) && write_op[1].chain == 1'(c);

      csu_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit_first || hit_second),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      always_ff @(posedge head_clk) begin
        head_q <= hit_second ? alloc_block[1] : alloc_block[0];
      end

      assign chain_head[s][c] = head_q;
    end
  end

  // DESCRIPTORS
  desc_t [1:0] closing;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      closing[l].tag       = close_op[l].tag;
      closing[l].count     = close_op[l].count + 8'(close_op[l].extra);
      closing[l].truncated = close_op[l].truncated;
      closing[l].seed_x    = close_op[l].seed_x;
      closing[l].seed_y    = close_op[l].seed_y;
      closing[l].head0     = chain_head[close_op[l].slot][0];
      closing[l].head1     = chain_head[close_op[l].slot][1];
    end

    // Blocks written in this cycle are not in the head table yet. A lane 0 write that comes with a
    // lane 0 close belongs to that cluster, never to the one that lane 1 closes in the same slot.
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        logic [BLOCK_W-1:0] head;
        head = (c == 0) ? closing[l].head0 : closing[l].head1;
        if (write_op[0].valid && write_op[0].slot == close_op[l].slot && write_op[0].chain == 1'(c)
            && (l == 0 || !close_op[0].valid)) begin
          head = alloc_block[0];
        end
        if (l == 1 && write_op[1].valid && write_op[1].slot == close_op[1].slot && write_op[1].chain == 1'(c)) begin
          head = alloc_block[1];
        end
        if (c == 0) begin
          closing[l].head0 = head;
        end else begin
          closing[l].head1 = head;
        end
      end
    end
  end

  // DESCRIPTOR QUEUE
  logic [3:0]  desc_head;
  logic [3:0]  desc_tail;
  logic [1:0]  desc_pushes;
  logic [4:0]  close_seq;
  logic [4:0]  release_seq;
  logic        queue_clk;
  desc_t       desc_entries [DESC_DEPTH];

  assign desc_pushes = 2'(close_op[0].valid) + 2'(close_op[1].valid);

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc
    logic  entry_clk;
    logic  load_first;
    logic  load_second;
    desc_t stored;

    assign load_first  = desc_pushes != 2'd0 && desc_tail == 4'(i);
    assign load_second = desc_pushes == 2'd2 && desc_tail + 4'd1 == 4'(i);

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first || load_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_second || !close_op[0].valid) begin
        stored <= closing[1];
      end else begin
        stored <= closing[0];
      end
    end

    assign desc_entries[i] = stored;
  end

  csu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (desc_pushes != 2'd0 || desc_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      desc_head   <= '0;
      desc_tail   <= '0;
      desc_fill   <= '0;
      close_seq   <= '0;
      release_seq <= '0;
    end else begin
      desc_head   <= desc_head + 4'(desc_take);
      desc_tail   <= desc_tail + 4'(desc_pushes);
      desc_fill   <= desc_fill + 5'(desc_pushes) - 5'(desc_take);
      close_seq   <= close_seq + 5'(desc_pushes);
      release_seq <= release_seq + 5'(desc_take);
    end
  end

  // Writes carry the number of closes queued before them, and the head descriptor waits until
  // no queued write carries its own number.
  assign push_epoch  = close_seq;
  assign fence_epoch = release_seq;
  assign desc_valid  = desc_fill != 5'd0 && fence_clear;
  assign desc_out    = desc_entries[desc_head];

  // READY
  logic [3:0] pending_cells;
  logic       ready_next;

  always_comb begin
    pending_cells = '0;
    for (int s = 0; s < SLOTS; s++) begin
      pending_cells = pending_cells + 4'(slot_busy[s] && slot_count[s][0]);
    end
    // Ready falls while an idle close waits, so that the lanes empty and the close can be queued.
    ready_next = cfg_loaded && cfg.enable && !(|expired)
              && free_blocks >= 11'(lane_cells) + 11'(queued_writes) + 11'(pending_cells) + 11'(READY_MARGIN)
              && desc_room >= 5'(lane_cells) + 5'(queued_closes) + 5'(READY_MARGIN)
              && avail_blocks >= 5'(lane_cells) + 5'(queued_writes) + 5'(READY_MARGIN);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_ready <= 1'b0;
    end else begin
      cell_ready <= ready_next;
    end
  end

  // COUNTERS
  logic [15:0] dropped_sum;
  logic [15:0] no_slot_sum;
  logic [15:0] truncated_sum;
  logic [15:0] clusters_sum;
  logic [16:0] dropped_wide;
  logic [16:0] no_slot_wide;
  logic [16:0] truncated_wide;
  logic [16:0] clusters_wide;
  logic        counter_clk;

  assign dropped_wide   = {1'b0, dropped} + 17'(dropped_add);
  assign no_slot_wide   = {1'b0, no_slot} + 17'(no_slot_add);
  assign truncated_wide = {1'b0, truncated} + 17'(close_op[0].valid && close_op[0].truncated)
                        + 17'(close_op[1].valid && close_op[1].truncated);
  assign clusters_wide  = {1'b0, clusters} + 17'(desc_pushes);
  assign dropped_sum    = dropped_wide[16] ? 16'hffff : dropped_wide[15:0];
  assign no_slot_sum    = no_slot_wide[16] ? 16'hffff : no_slot_wide[15:0];
  assign truncated_sum  = truncated_wide[16] ? 16'hffff : truncated_wide[15:0];
  assign clusters_sum   = clusters_wide[16] ? 16'hffff : clusters_wide[15:0];

  csu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (dropped_add != 2'd0 || desc_pushes != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      dropped   <= '0;
      no_slot   <= '0;
      truncated <= '0;
      clusters  <= '0;
    end else begin
      dropped   <= dropped_sum;
      no_slot   <= no_slot_sum;
      truncated <= truncated_sum;
      clusters  <= clusters_sum;
    end
  end

  always_comb begin
    open_slots = '0;
    for (int s = 0; s < SLOTS; s++) begin
      open_slots = open_slots + 4'(slot_busy[s]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (free_blocks >= 11'(lane_cells) + 11'(queued_writes) + 11'(pending_cells))
        else $error("free blocks %0d below what accepted cells can need", free_blocks);
      assert (int'(desc_fill) + int'(desc_pushes) <= DESC_DEPTH + int'(desc_take))
        else $error("descriptor queue overflow");
      assert (!desc_take || desc_valid)
        else $error("descriptor taken while none was released");
      assert (!(idle_go && lane_valid[1] && (lane_write[0].valid || lane_close[0].valid)))
        else $error("idle close displaced a lane operation");
    end
  end

endmodule
