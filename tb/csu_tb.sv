module csu_tb;
  import csu_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h008;
  localparam logic [11:0] ADDR_VALLEY     = 12'h00C;
  localparam logic [11:0] ADDR_MAP_SHIFT  = 12'h010;
  localparam logic [11:0] ADDR_IDLE_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_LAT_MIN    = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h020;
  localparam logic [11:0] ADDR_DROPPED    = 12'h024;
  localparam logic [11:0] ADDR_NO_SLOT    = 12'h028;
  localparam logic [11:0] ADDR_TRUNCATED  = 12'h02C;
  localparam logic [11:0] ADDR_CLUSTERS   = 12'h030;
  localparam logic [11:0] ADDR_RECORDS    = 12'h034;
  localparam logic [11:0] ADDR_PARAM      = 12'h038;
  localparam logic [31:0] ID_VALUE        = 32'h4353_5501;

  localparam int IDLE_RECORD_CYCLES = 1000;    // from an idle close to its record, sorter ready
  localparam int RESET_GRACE = 4;              // negedges after rst_n falls, the fourth samples edge 4
  localparam int READY_AFTER_RESET = 40;       // cycles from the core leaving reset to cell_ready
  localparam int CUT_POSITIONS = 30;           // hclk cycles swept, over three configuration rounds

  // CLOCKS AND RESETS
  real  clk_period;
  real  hclk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    hclk_period = 2.5 * clk_period;
    clk = 0;
    hclk = 0;
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        // odd offset keeps the hclk edges off the clk grid
        #(0.37 * clk_period);
        forever #(hclk_period / 2) hclk = ~hclk;
      end
    join_none
  end

  // DESIGN
  logic         cell_valid;
  logic         cell_ready;
  logic [99:0]  cell_data;
  logic         sub_valid;
  logic         sub_ready;
  logic [215:0] sub_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [7:0]   scan_out;

  logic         other_wait = 0;                // another slave holds its data phase

  assign hready = hreadyout && !other_wait;

  csu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .cell_valid (cell_valid),
    .cell_ready (cell_ready),
    .cell_data  (cell_data),
    .sub_valid  (sub_valid),
    .sub_ready  (sub_ready),
    .sub_data   (sub_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp)
  );

  // BENCH STATE
  csu_model   model;
  string      test;
  int         errors = 0;
  longint     edge_count = 0;
  longint     watchdog_cycles = 200000;

  bit         checking = 0;                    // reset has acted once
  int         reset_low_cycles = 0;
  longint     reset_fall_edge = 0;             // last clk edge before rst_n fell
  bit         model_enabled = 0;

  bit [100:0] beat_queue[$];                   // {cell_valid, cell_data}
  bit [100:0] current_beat = '0;
  bit         holding = 0;
  bit         idle_garbage = 0;
  bit [99:0]  idle_data = '0;

  int         sorter_mode = 0;                 // 0 ready, 1 random, 2 stalled
  int         sorter_percent = 50;
  bit         hold_pending = 0;
  bit [215:0] hold_data = '0;

  longint     accepted_cells = 0;
  longint     first_transfer_edge = -1;
  longint     last_transfer_edge = -1;
  longint     records_taken = 0;
  longint     last_progress_edge = 0;
  bit         sub_valid_seen = 0;
  longint     ready_low_run = 0;
  longint     longest_ready_low = 0;
  string      rest_watch = "";                 // while set, cell_ready must stay high, named by the case
  bit         feeding = 0;                     // hidden splits kept ahead of the cell port

  bit         watch_first_ready = 0;
  bit         reset_probe = 0;                 // sorter ready at edges 3 and 4 of rst_n
  longint     first_ready_edge = -1;
  int         latency_tag = -1;
  longint     latency_last_edge = -1;
  longint     latency_record_edge = -1;

  // register values as written
  int         reg_threshold = 'h400;
  int         reg_valley = 1;
  int         reg_map_shift = 3;
  int         reg_lat_min = 2;
  int         reg_idle_limit = 'h1000;
  int         reg_ctrl = 1;

  // buffer fill watch
  bit         fill_watch = 0;
  longint     fill_start = -1;                 // first edge watched, after the free count was read
  int         fill_free = 0;                   // free blocks read from STATUS
  longint     fill_used[$];                    // blocks stored since fill_start, per edge
  int         fill_lanes[$];                   // valid lanes transferred, per edge
  longint     fill_predicted = -1;
  longint     fill_observed = -1;
  int         fill_mismatches = 0;
  bit         fill_bound = 0;                  // term A as a bound only, cell_ready may fall earlier

  // records sent, sampled at every hclk edge, newest last
  localparam int STATUS_LAG = 44;              // 40 hclk cycles of lag, plus the sampling
  longint     records_history[$];
  longint     hclk_edges = 0;

  function automatic void bench_fail(string text);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL cycle %0d: %s", edge_count, text);
  endfunction

  always @(posedge clk)
    edge_count <= edge_count + 1;

  always @(negedge rst_n)
    reset_fall_edge = edge_count;

  always @(posedge hclk) begin
    hclk_edges++;
    records_history.push_back(records_taken);
    if (records_history.size() > 2 * STATUS_LAG)
      void'(records_history.pop_front());
  end

  // CLK SIDE: SORTER, SOURCE AND MODEL
  always @(negedge clk) begin
    longint     next_edge;
    bit         ready_sample;
    bit         valid_sample;
    bit [215:0] data_sample;
    bit         transfer;
    int         blocks_before;
    next_edge = edge_count + 1;
    ready_sample = cell_ready;
    valid_sample = sub_valid;
    data_sample = sub_data;

    if (!rst_n)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;

    if (!checking && reset_low_cycles >= RESET_GRACE) begin
      checking = 1;
      model.core_reset(next_edge);
    end

    // core reset in progress
    if (checking && !rst_n && reset_low_cycles == RESET_GRACE) begin
      model.core_reset(next_edge);
      records_taken = 0;
      hold_pending = 0;
    end
    if (checking && !rst_n && reset_low_cycles >= RESET_GRACE) begin
      if (ready_sample)
        bench_fail("cell_ready high while rst_n is asserted");
      if (valid_sample)
        bench_fail("sub_valid high while rst_n is asserted");
    end
    if (checking && rst_n && !model_enabled)
      model.core_reset(next_edge);
    model_enabled = checking && rst_n;

    // record port
    if (checking && rst_n && hold_pending && (!valid_sample || data_sample != hold_data))
      bench_fail($sformatf("record dropped or changed while sub_ready was low: %s", model.describe(hold_data)));
    case (sorter_mode)
      0: sub_ready = checking;
      1: sub_ready = checking && ($urandom_range(99) < sorter_percent);
      default: sub_ready = 0;
    endcase
    if (reset_probe && !rst_n && reset_low_cycles >= 3)
      sub_ready = 1;
    if (checking && valid_sample && (rst_n || reset_low_cycles < RESET_GRACE))
      sub_valid_seen = 1;
    if (checking && valid_sample && sub_ready && (rst_n || reset_low_cycles < RESET_GRACE)) begin
      model.take_record(data_sample, next_edge);
      records_taken++;
      last_progress_edge = next_edge;
    end
    hold_pending = checking && rst_n && valid_sample && !sub_ready;
    hold_data = data_sample;
    if (checking && rst_n && valid_sample && data_sample[9] && data_sample[7:0] == latency_tag[7:0]
        && latency_last_edge >= 0 && latency_record_edge < 0)
      latency_record_edge = edge_count;

    // cell port
    if (!holding) begin
      if (beat_queue.size() > 0) begin
        current_beat = beat_queue.pop_front();
        holding = 1;
      end else if (idle_garbage) begin
        current_beat = {1'b0, 100'({$urandom, $urandom, $urandom, $urandom})};
      end else begin
        current_beat = {1'b0, idle_data};
      end
    end
    cell_valid = current_beat[100];
    cell_data = current_beat[99:0];
    if (!cell_valid)
      idle_data = idle_garbage ? '0 : cell_data;
    transfer = cell_valid && ready_sample;
    if (!cell_valid || transfer)
      holding = 0;

    // no handshake after the edge at which the core enters reset
    if (checking && !rst_n && next_edge - reset_fall_edge == 4) begin
      if (transfer)
        bench_fail("cell transfer at edge 4 after rst_n fell");
      if (valid_sample && sub_ready)
        bench_fail("record taken at edge 4 after rst_n fell");
    end

    if (ready_sample || !model_enabled)
      ready_low_run = 0;
    else
      ready_low_run++;
    if (ready_low_run > longest_ready_low)
      longest_ready_low = ready_low_run;
    if (rest_watch != "" && model_enabled && !ready_sample) begin
      bench_fail($sformatf("%s: cell_ready low at rest", rest_watch));
      rest_watch = "";
    end

    if (watch_first_ready && model_enabled && ready_sample) begin
      watch_first_ready = 0;
      first_ready_edge = next_edge;
      if (!cell_valid)
        bench_fail("no beat presented in the first cycle with cell_ready high");
    end

    if (model_enabled) begin
      blocks_before = fill_watch ? model_blocks() : 0;
      model.clock(ready_sample, transfer, cell_data, next_edge);
      if (fill_watch)
        check_fill(next_edge, ready_sample, transfer ? lane_count(cell_data) : 0, model_blocks() - blocks_before);
      if (transfer) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (cell_data[50 * lane + 49]) begin
            accepted_cells++;
            if (cell_data[50 * lane + 48] && cell_data[50 * lane + 46 -: 8] == latency_tag[7:0])
              latency_last_edge = next_edge;
          end
        end
        if (first_transfer_edge < 0)
          first_transfer_edge = next_edge;
        last_transfer_edge = next_edge;
        last_progress_edge = next_edge;
      end
    end

    if (edge_count > watchdog_cycles) begin
      bench_fail($sformatf("watchdog after %0d cycles", edge_count));
      finish_run();
    end
  end

  // BUFFER TERM
  function automatic int lane_count(bit [99:0] data);
    return int'(data[49]) + int'(data[99]);
  endfunction

  // An open cluster with an odd count holds its newest cell aside, which takes a whole block.
  function automatic int model_blocks();
    int total;
    total = 0;
    foreach (model.open_list[i])
      total += (model.open_list[i].cells.size() + 1) / 2;
    foreach (model.ordered[i])
      total += (model.ordered[i].cells.size() + 1) / 2;
    foreach (model.idle_pool[i])
      total += (model.idle_pool[i].cells.size() + 1) / 2;
    return total;
  endfunction

  // Called once per edge from the first watched edge on, with no block returned in that time. The edges
  // before it carried no transfer.
  function automatic void check_fill(longint edge_number, bit ready, int lanes, int added);
    int     offset;
    longint used;
    int     recent;
    bit     expected;
    if (fill_start < 0)
      fill_start = edge_number;
    offset = int'(edge_number - fill_start);
    used = offset >= 3 ? fill_used[offset - 3] : 0;
    recent = offset >= 2 ? fill_lanes[offset - 2] : 0;
    expected = fill_free - used >= recent + 4;
    if (!expected && fill_predicted < 0)
      fill_predicted = edge_number;
    if (!ready && fill_observed < 0)
      fill_observed = edge_number;
    if (ready && !expected || !ready && expected && !fill_bound) begin
      fill_mismatches++;
      if (fill_mismatches <= 4)
        bench_fail($sformatf("cell_ready %0d at edge %0d, buffer term gives %0d: F %0d before edge %0d, U %0d, n %0d",
                             ready, edge_number, expected, fill_free, fill_start, used, recent));
    end
    fill_used.push_back((offset > 0 ? fill_used[offset - 1] : 0) + added);
    fill_lanes.push_back(lanes);
  endfunction

  // AHB MASTER
  task automatic ahb_idle();
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
  endtask

  task automatic ahb_check_response(string what);
    if (hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      bench_fail($sformatf("AHB %s: hreadyout %b hresp %b", what, hreadyout, hresp));
  endtask

  task automatic ahb_address(logic [11:0] address, logic write, logic [2:0] size = 3'd2);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    @(negedge hclk);
    ahb_address(address, 1, size);
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    ahb_check_response($sformatf("write %03h", address));
    @(posedge hclk);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_address(address, 0);
    @(negedge hclk);
    ahb_idle();
    data = hrdata;
    ahb_check_response($sformatf("read %03h", address));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] wanted);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== wanted)
      bench_fail($sformatf("register %03h reads %08h, expected %08h", address, data, wanted));
  endtask

  // Write and read back in consecutive cycles, the read address phase overlapping the write data phase
  task automatic ahb_write_read(logic [11:0] address, logic [31:0] data, logic [31:0] wanted,
                                bit release_fabric_reset = 0);
    logic [31:0] read_data;
    @(negedge hclk);
    if (release_fabric_reset)
      hresetn = 1;
    ahb_address(address, 1);
    @(negedge hclk);
    hwdata = data;
    ahb_address(address, 0);
    ahb_check_response("write before read-back");
    @(negedge hclk);
    ahb_idle();
    read_data = hrdata;
    ahb_check_response("read-back");
    if (read_data !== wanted)
      bench_fail($sformatf("register %03h reads back %08h right after the write, expected %08h",
                           address, read_data, wanted));
  endtask

  // CONFIGURATION
  task automatic write_register(logic [11:0] address, int value);
    ahb_write(address, value);
    case (address)
      ADDR_CTRL:       reg_ctrl = value & 3;
      ADDR_THRESHOLD:  reg_threshold = value & 'hffff;
      ADDR_VALLEY:     reg_valley = value & 3;
      ADDR_MAP_SHIFT:  reg_map_shift = value & 7;
      ADDR_LAT_MIN:    reg_lat_min = value & 'hff;
      ADDR_IDLE_LIMIT: reg_idle_limit = value & 'hffff;
      default: ;
    endcase
    note_setting();
    if (address == ADDR_IDLE_LIMIT)
      model.idle_limit = reg_idle_limit;
  endtask

  function automatic void note_setting();
    model.add_setting(reg_threshold, reg_valley, reg_map_shift, reg_lat_min, reg_ctrl[1], edge_count + 1);
  endfunction

  function automatic void note_reset_values();
    reg_threshold = 'h400;
    reg_valley = 1;
    reg_map_shift = 3;
    reg_lat_min = 2;
    reg_idle_limit = 'h1000;
    reg_ctrl = 1;
    model.idle_limit = reg_idle_limit;
    note_setting();
  endfunction

  task automatic check_registers();
    ahb_expect(ADDR_CTRL, reg_ctrl);
    ahb_expect(ADDR_THRESHOLD, reg_threshold);
    ahb_expect(ADDR_VALLEY, reg_valley);
    ahb_expect(ADDR_MAP_SHIFT, reg_map_shift);
    ahb_expect(ADDR_IDLE_LIMIT, reg_idle_limit);
    ahb_expect(ADDR_LAT_MIN, reg_lat_min);
  endtask

  task automatic configure(int threshold, int valley, int map_shift, int lat_min, int idle_limit);
    write_register(ADDR_THRESHOLD, threshold);
    write_register(ADDR_VALLEY, valley);
    write_register(ADDR_MAP_SHIFT, map_shift);
    write_register(ADDR_LAT_MIN, lat_min);
    write_register(ADDR_IDLE_LIMIT, idle_limit);
    wait_cycles(SETTLE_CYCLES + 16);
  endtask

  // Status lags the core by about 40 hclk cycles, so the core must be quiet first.
  task automatic check_counters(string where);
    logic [31:0] status;
    repeat (120) @(posedge hclk);
    ahb_expect(ADDR_DROPPED, saturate(model.dropped));
    ahb_expect(ADDR_NO_SLOT, saturate(model.no_slot));
    ahb_expect(ADDR_TRUNCATED, saturate(model.truncated));
    ahb_expect(ADDR_CLUSTERS, saturate(model.clusters));
    ahb_expect(ADDR_RECORDS, saturate(records_taken));
    ahb_read(ADDR_STATUS, status);
    if (status[3:0] != model.open_count() || status[15:4] != 0 || status[31:27] != 0
        || (model.open_count() == 0 && status[26:16] != 1024))
      bench_fail($sformatf("%s: STATUS %08h with %0d clusters open", where, status, model.open_count()));
    $display("counters %s: dropped %0d no_slot %0d truncated %0d clusters %0d records %0d", where,
             model.dropped, model.no_slot, model.truncated, model.clusters, records_taken);
  endtask

  // Open clusters only, since blocks return while the second pass runs.
  task automatic check_open(string where);
    logic [31:0] status;
    repeat (STATUS_LAG + 8) @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    if (status[3:0] != model.open_count())
      bench_fail($sformatf("%s: STATUS %08h with %0d clusters open", where, status, model.open_count()));
  endtask

  // After hresetn a status register reads 0 until the next status transfer, which carries a value at most
  // 40 hclk cycles old. The value from before the reset is older than that when hresetn was long enough.
  task automatic check_records_after_fabric_reset(string where, bit release_fabric_reset = 0);
    logic [31:0] data;
    longint      oldest;
    @(negedge hclk);
    if (release_fabric_reset)
      hresetn = 1;
    ahb_address(ADDR_RECORDS, 0);
    @(negedge hclk);
    ahb_idle();
    data = hrdata;
    ahb_check_response("status read after hresetn");
    oldest = records_history[0];
    if (records_history.size() > STATUS_LAG)
      oldest = records_history[records_history.size() - 1 - STATUS_LAG];
    if (data != 0 && (data < oldest || data > records_taken))
      bench_fail($sformatf("%s: RECORDS reads %0d, expected 0 or %0d to %0d", where, data, oldest, records_taken));
  endtask

  function automatic int saturate(longint value);
    return value > 65535 ? 65535 : int'(value);
  endfunction

  // SAT_VETO TRAIL
  function automatic int veto_count(int from, bit sat_veto);
    int total;
    total = 0;
    for (int i = from; i < model.veto_trail.size(); i++)
      if (model.history[model.veto_trail[i]].sat_veto == sat_veto)
        total++;
    return total;
  endfunction

  function automatic int veto_switches(int from);
    int total;
    total = 0;
    for (int i = from + 1; i < model.veto_trail.size(); i++)
      if (model.history[model.veto_trail[i]].sat_veto != model.history[model.veto_trail[i - 1]].sat_veto)
        total++;
    return total;
  endfunction

  // The bench cannot see when a cluster enters pass 1, so it takes any single switch in close order.
  function automatic void check_veto_switch(int from, bit initial_veto, int least, string where);
    int switches;
    bit leading;
    switches = veto_switches(from);
    leading = model.veto_trail.size() > from ? model.history[model.veto_trail[from]].sat_veto : initial_veto;
    $display("%s: %0d saturated clusters with sat_veto %0d, then %0d with %0d, %0d switches", where,
             veto_count(from, initial_veto), initial_veto, veto_count(from, !initial_veto), !initial_veto,
             switches);
    if (leading != initial_veto || switches != 1 || veto_count(from, initial_veto) < least
        || veto_count(from, !initial_veto) < least)
      bench_fail($sformatf("%s: expected one switch of sat_veto from %0d to %0d and %0d clusters each side",
                           where, initial_veto, !initial_veto, least));
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_closed(int limit, string where);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || holding || model.open_count() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (model.open_count() > 0)
      bench_fail($sformatf("%s: %0d clusters still open after %0d cycles", where, model.open_count(), limit));
  endtask

  task automatic drain(string where, int stall_limit = 6000);
    while (beat_queue.size() > 0 || holding || model.outstanding() > 0) begin
      @(negedge clk);
      if (sorter_mode != 2 && edge_count - last_progress_edge > stall_limit) begin
        bench_fail($sformatf("%s: no progress for %0d cycles, %0d beats left, %0d clusters awaited",
                             where, stall_limit, beat_queue.size(), model.outstanding()));
        finish_run();
      end
    end
    wait_cycles(64);
  endtask

  task automatic flush_source();
    beat_queue.delete();
    holding = 0;
  endtask

  // CELL GENERATION
  class source_cluster;
    bit [49:0] cells[$];
  endclass

  int tag_cursor = 0;

  function automatic bit [49:0] pack_lane(int energy, int x, int y, int layer, int tag, bit first, bit last);
    bit [49:0] lane;
    lane[15:0] = 16'(energy);
    lane[24:16] = 9'(x);
    lane[33:25] = 9'(y);
    lane[38:34] = 5'(layer);
    lane[46:39] = 8'(tag);
    lane[47] = first;
    lane[48] = last;
    lane[49] = 1;
    return lane;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int spread(int width);
    return $urandom_range(2 * width) - width;
  endfunction

  // Shapes: compact, two lateral blobs, two layer groups, uniform noise, extreme values
  function automatic source_cluster make_cluster(int tag, int size, int shape = -1);
    source_cluster c;
    int seed_x;
    int seed_y;
    int centre_z;
    int offset_x;
    int offset_y;
    int layer_b;
    int sign_x;
    int sign_y;
    c = new();
    if (shape < 0)
      shape = $urandom_range(99);
    seed_x = $urandom_range(511) - 256;
    seed_y = $urandom_range(511) - 256;
    centre_z = $urandom_range(31);
    sign_x = $urandom_range(1) ? 1 : -1;
    sign_y = $urandom_range(1) ? 1 : -1;
    offset_x = sign_x * $urandom_range(40, 16);
    offset_y = sign_y * $urandom_range(40, 0);
    centre_z = $urandom_range(12, 2);
    layer_b = clamp(centre_z + $urandom_range(12, 4), 0, 31);
    if (shape >= 90) begin
      seed_x = $urandom_range(1) ? 255 : -256;
      seed_y = $urandom_range(1) ? 255 : -256;
    end

    for (int i = 0; i < size; i++) begin
      int energy;
      int x;
      int y;
      int z;
      if (shape < 30) begin
        x = seed_x + (i == 0 ? 0 : spread(10));
        y = seed_y + (i == 0 ? 0 : spread(10));
        z = centre_z + spread(2);
        energy = $urandom_range(2500, 20);
      end else if (shape < 55) begin
        x = seed_x + (i == 0 ? 0 : spread(4)) + (i % 2 == 1 ? offset_x : 0);
        y = seed_y + (i == 0 ? 0 : spread(4)) + (i % 2 == 1 ? offset_y : 0);
        z = centre_z + spread(3);
        energy = $urandom_range(2000, 50);
      end else if (shape < 75) begin
        x = seed_x + (i == 0 ? 0 : spread(6));
        y = seed_y + (i == 0 ? 0 : spread(6));
        z = $urandom_range(9) == 0 ? (centre_z + layer_b) / 2 : (i % 2 == 0 ? centre_z : layer_b) + spread(1);
        energy = $urandom_range(4000, 200);
      end else if (shape < 90) begin
        x = $urandom_range(511) - 256;
        y = $urandom_range(511) - 256;
        z = $urandom_range(31);
        energy = $urandom_range(65535);
      end else begin
        x = i == 0 ? seed_x : ($urandom_range(3) == 0 ? -seed_x - 1 : seed_x - sign_x * $urandom_range(2));
        y = i == 0 ? seed_y : ($urandom_range(3) == 0 ? -seed_y - 1 : seed_y - sign_y * $urandom_range(2));
        z = $urandom_range(31, 28);
        energy = $urandom_range(65535, 65000);
      end
      c.cells.push_back(pack_lane(energy, clamp(x, -256, 255), clamp(y, -256, 255), clamp(z, 0, 31),
                                  tag, i == 0, i == size - 1));
    end
    return c;
  endfunction

  function automatic int new_tag(source_cluster active[$]);
    bit busy;
    do begin
      tag_cursor = (tag_cursor + 1) % 256;
      busy = 0;
      foreach (active[i])
        if (active[i].cells.size() > 0 && active[i].cells[0][46:39] == tag_cursor[7:0])
          busy = 1;
    end while (busy);
    return tag_cursor;
  endfunction

  function automatic void push_beat(bit [49:0] lane0, bit [49:0] lane1 = '0);
    beat_queue.push_back({1'b1, lane1, lane0});
  endfunction

  function automatic void push_idle(int count);
    repeat (count)
      beat_queue.push_back({1'b0, 100'b0});
  endfunction

  // A size of 0 in a size list stands for a saturated cluster with a layer split
  function automatic source_cluster sized_cluster(int tag, int size, int shape);
    return size == 0 ? make_saturated(tag, 0) : make_cluster(tag, size, shape);
  endfunction

  function automatic void mix_saturated(ref int sizes[$], input int every);
    int mixed[$];
    foreach (sizes[i]) begin
      mixed.push_back(sizes[i]);
      if (i % every == every - 1)
        mixed.push_back(0);
    end
    sizes = mixed;
  endfunction

  // Clusters of the given sizes, `open` at a time, cells picked at random among the open clusters.
  // idle_odds of n leaves each cycle idle with probability n/(n+1).
  function automatic void queue_clusters(int sizes[$], int open, int idle_odds = 0, int shape = -1);
    source_cluster active[$];
    int next;
    next = 0;
    while (active.size() < open && next < sizes.size()) begin
      active.push_back(sized_cluster(new_tag(active), sizes[next], shape));
      next++;
    end
    while (active.size() > 0) begin
      bit [49:0] lanes[2];
      for (int lane = 0; lane < 2; lane++) begin
        int pick;
        lanes[lane] = '0;
        if (active.size() > 0) begin
          pick = $urandom_range(active.size() - 1);
          lanes[lane] = active[pick].cells.pop_front();
          if (active[pick].cells.size() == 0) begin
            if (next < sizes.size()) begin
              active[pick] = sized_cluster(new_tag(active), sizes[next], shape);
              next++;
            end else begin
              active.delete(pick);
            end
          end
        end
      end
      while (idle_odds > 0 && $urandom_range(idle_odds) != 0)
        push_idle(1);
      push_beat(lanes[0], lanes[1]);
    end
  endfunction

  function automatic void uniform_sizes(ref int sizes[$], input int total_cells, input int low, input int high);
    int total;
    total = 0;
    while (total < total_cells) begin
      sizes.push_back($urandom_range(high, low));
      total += sizes[sizes.size() - 1];
    end
  endfunction

  function automatic void queue_lone(source_cluster c);
    while (c.cells.size() > 0) begin
      bit [49:0] lane0;
      bit [49:0] lane1;
      lane0 = c.cells.pop_front();
      lane1 = c.cells.size() > 0 ? c.cells.pop_front() : 50'b0;
      push_beat(lane0, lane1);
    end
  endfunction

  function automatic bit [49:0] cell_of(int tag, bit first = 0, bit last = 0);
    return pack_lane($urandom_range(3000, 1), $urandom_range(60) - 30, $urandom_range(60) - 30,
                     $urandom_range(31), tag, first, last);
  endfunction

  // A cell in map bin (row, column) around a seed, at the current map shift
  function automatic bit [49:0] cell_in_bin(int seed_x, int seed_y, int row, int column, int tag);
    int half;
    int step;
    half = model.map_side / 2;
    step = 1 << reg_map_shift;
    return pack_lane($urandom_range(3000, 100), seed_x + (column - half) * step + $urandom_range(step - 1),
                     seed_y + (row - half) * step + $urandom_range(step - 1), $urandom_range(20, 4), tag, 0, 0);
  endfunction

  // Map maxima in the seed bin and in bin (row, column), with an equal count to its right if tie_right is set
  function automatic source_cluster make_two_maxima(int tag, int seed_x, int seed_y, int row, int column,
                                                    int count_a, int count_b, bit tie_right, bit last = 1);
    source_cluster c;
    int half;
    half = model.map_side / 2;
    c = new();
    c.cells.push_back(pack_lane($urandom_range(3000, 100), seed_x, seed_y, $urandom_range(20, 4), tag, 1, 0));
    for (int i = 1; i < count_a; i++)
      c.cells.push_back(cell_in_bin(seed_x, seed_y, half, half, tag));
    for (int i = 0; i < count_b; i++)
      c.cells.push_back(cell_in_bin(seed_x, seed_y, row, column, tag));
    if (tie_right && column + 1 < model.map_side)
      for (int i = 0; i < count_b; i++)
        c.cells.push_back(cell_in_bin(seed_x, seed_y, row, column + 1, tag));
    c.cells[c.cells.size() - 1][48] = last;
    return c;
  endfunction

  // Two layer peaks over an empty or shallow valley, the one that the seed opens clipped. The cells lie in the
  // seed bin, or every other one in a second map maximum three or four bins away.
  function automatic source_cluster make_saturated(int tag, bit two_maxima);
    source_cluster c;
    int            seed_x;
    int            seed_y;
    int            layer_low;
    int            layer_high;
    int            clipped;
    int            other;
    int            valley;
    int            step;
    int            energies[$];
    int            layers[$];
    c = new();
    seed_x = $urandom_range(400) - 200;
    seed_y = $urandom_range(400) - 200;
    layer_low = $urandom_range(12, 1);
    layer_high = layer_low + $urandom_range(14, 4);
    clipped = $urandom_range(1) ? layer_low : layer_high;
    other = clipped == layer_low ? layer_high : layer_low;
    valley = $urandom_range(layer_high - 1, layer_low + 1);

    // Valley cells stay below every threshold in use, so they never form a layer maximum.
    repeat (4) begin
      energies.push_back($urandom_range(65535, 20000));
      layers.push_back(clipped);
    end
    repeat ($urandom_range(4, 2)) begin
      energies.push_back($urandom_range(15000, 3000));
      layers.push_back(other);
    end
    repeat ($urandom_range(2)) begin
      energies.push_back($urandom_range(200, 1));
      layers.push_back(valley);
    end

    step = 1 << reg_map_shift;
    foreach (energies[i]) begin
      int x;
      int y;
      x = seed_x;
      y = seed_y;
      if (i > 0) begin
        x += $urandom_range(step - 1);
        y += $urandom_range(step - 1);
        if (two_maxima && i % 2 == 1)
          x -= (model.map_side / 2) * step;
      end
      c.cells.push_back(pack_lane(energies[i], x, y, layers[i], tag, i == 0, i == energies.size() - 1));
    end
    return c;
  endfunction

  // One layer peak above 1100 and a faint layer of at most 300 two or more layers away, the cells in two
  // columns 2 apart on the seed row. Threshold 0 gives a longitudinal split and map shift 0 a lateral one.
  // A threshold of 512 or more with a map shift of 2 or more gives no split.
  function automatic source_cluster make_hidden_split(int tag, int size);
    source_cluster c;
    int            seed_x;
    int            seed_y;
    int            peak_layer;
    int            faint_layer;
    c = new();
    seed_x = $urandom_range(400) - 200;
    seed_y = $urandom_range(400) - 200;
    peak_layer = $urandom_range(20, 10);
    faint_layer = peak_layer + ($urandom_range(1) ? 1 : -1) * $urandom_range(8, 2);
    for (int i = 0; i < size; i++) begin
      bit is_faint;
      is_faint = i == 1 || (i == 3 && size > 6);
      c.cells.push_back(pack_lane(is_faint ? $urandom_range(150, 10) : $urandom_range(2000, 1100),
                                  seed_x + 2 * (i % 2), seed_y, is_faint ? faint_layer : peak_layer, tag, i == 0,
                                  i == size - 1));
    end
    return c;
  endfunction

  function automatic int kind_under(source_cluster source, setting_t s);
    csu_cluster c;
    record_t    records[2];
    int         count;
    int         kind;
    bit         saturated;
    c = new();
    foreach (source.cells[i])
      c.cells.push_back(model.unpack_cell(source.cells[i]));
    model.evaluate(c, s, records, count, kind, saturated);
    return kind;
  endfunction

  function automatic int planned_kind(source_cluster source);
    return kind_under(source, model.current_setting());
  endfunction

  // Prepared clusters, `open` at a time, cells picked at random among the open clusters
  function automatic void queue_prepared(source_cluster pending[$], int open);
    source_cluster active[$];
    while (active.size() < open && pending.size() > 0)
      active.push_back(pending.pop_front());
    while (active.size() > 0) begin
      bit [49:0] lanes[2];
      for (int lane = 0; lane < 2; lane++) begin
        int pick;
        lanes[lane] = '0;
        if (active.size() > 0) begin
          pick = $urandom_range(active.size() - 1);
          lanes[lane] = active[pick].cells.pop_front();
          if (active[pick].cells.size() == 0) begin
            if (pending.size() > 0)
              active[pick] = pending.pop_front();
            else
              active.delete(pick);
          end
        end
      end
      push_beat(lanes[0], lanes[1]);
    end
  endfunction

  // RUN CONTROL
  // The core leaves reset at the third edge after the release, which is the edge count at the call plus 3.
  task automatic wait_ready_after_reset(longint release_edge, string where);
    longint waited;
    while (!cell_ready && edge_count < release_edge + 3 + READY_AFTER_RESET + 8)
      @(negedge clk);
    waited = edge_count - release_edge - 3;
    $display("cell_ready %0d cycles after the core left reset %s", waited, where);
    if (!cell_ready || waited > READY_AFTER_RESET)
      bench_fail($sformatf("cell_ready first high %0d cycles after the core left reset %s, bound %0d", waited,
                           where, READY_AFTER_RESET));
  endtask

  // Power-up in the order of the integration notes, the six settings written back to back and rst_n released
  // right after the last data phase
  task automatic start_run();
    logic [11:0] addresses[6];
    int          values[6];
    logic [31:0] param;
    longint      release_edge;
    addresses = '{ADDR_THRESHOLD, ADDR_VALLEY, ADDR_MAP_SHIFT, ADDR_IDLE_LIMIT, ADDR_LAT_MIN, ADDR_CTRL};
    values = '{reg_threshold, reg_valley, reg_map_shift, reg_idle_limit, reg_lat_min, reg_ctrl};
    rst_n = 0;
    hresetn = 0;
    cell_valid = 0;
    cell_data = '0;
    sub_ready = 0;
    hwdata = '0;
    ahb_idle();
    repeat (8) @(negedge hclk);
    hresetn = 1;
    ahb_address(ADDR_ID, 0);
    @(negedge hclk);
    ahb_idle();
    if (hrdata !== ID_VALUE)
      bench_fail($sformatf("ID reads %08h in the first hclk cycle after hresetn", hrdata));
    ahb_read(ADDR_PARAM, param);
    if (param < 6 || param > 8)
      bench_fail($sformatf("PARAM reads %0d, map side must be 6 to 8", param));
    else
      model.map_side = param;

    // settings in consecutive address phases
    @(negedge hclk);
    foreach (addresses[i]) begin
      ahb_address(addresses[i], 1);
      if (i > 0) begin
        hwdata = values[i - 1];
        ahb_check_response("power-up write");
      end
      @(negedge hclk);
    end
    ahb_idle();
    hwdata = values[5];
    ahb_check_response("power-up write");
    @(posedge hclk);
    model.idle_limit = reg_idle_limit;
    note_setting();

    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 1;
    release_edge = edge_count;
    wait_ready_after_reset(release_edge, "after power-up");
  endtask

  task automatic finish_run();
    $display("clusters checked: %0d without split, %0d longitudinal, %0d lateral, %0d truncated, %0d saturated",
             model.kinds[0], model.kinds[1], model.kinds[2], model.truncated_clusters, model.saturated_clusters);
    if (model.errors > 0)
      errors += model.errors;
    if (model.outstanding() > 0 && errors == 0)
      bench_fail($sformatf("%0d clusters still awaited at the end", model.outstanding()));
    if (model.open_count() > 0 && errors == 0)
      bench_fail($sformatf("%0d clusters still open at the end", model.open_count()));
    if (errors > 0)
      $display("BENCH FAIL %s: %0d errors", test, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // TESTS
  task automatic run_workload();
    int   sizes[$];
    real  rate;
    start_run();
    uniform_sizes(sizes, 24000, 8, 255);
    queue_clusters(sizes, 8);
    $display("FIGURE load_start_ns %0.1f", $realtime);
    drain("workload");
    $display("FIGURE load_end_ns %0.1f", $realtime);
    rate = real'(accepted_cells) / real'(last_transfer_edge - first_transfer_edge + 1);
    $display("workload: %0d clusters, %0d cells over %0d cycles", sizes.size(), accepted_cells,
             last_transfer_edge - first_transfer_edge + 1);
    $display("FIGURE cells_per_cycle %0.3f", rate);
    if (rate < 1.8)
      bench_fail($sformatf("sustained rate %0.3f cells per cycle, below 1.8", rate));
    check_counters("workload");
  endtask

  task automatic run_latency();
    int sizes[5] = '{1, 2, 8, 30, 255};
    start_run();
    foreach (sizes[i]) begin
      source_cluster c;
      longint latency;
      latency_tag = 100 + i;
      latency_last_edge = -1;
      latency_record_edge = -1;
      c = make_cluster(latency_tag, sizes[i], i == 4 ? 95 : -1);
      queue_lone(c);
      drain($sformatf("latency %0d", sizes[i]));
      latency = latency_record_edge - latency_last_edge;
      $display("FIGURE latency_cycles_%0d %0d", sizes[i], latency);
      if (latency_record_edge < 0 || latency > 2 * sizes[i] + 48)
        bench_fail($sformatf("last record of a %0d-cell cluster after %0d cycles, bound %0d", sizes[i],
                             latency, 2 * sizes[i] + 48));
      wait_cycles(100);
    end
    latency_tag = -1;
    check_counters("latency");
  endtask

  task automatic run_core_reset();
    int          sizes[$];
    logic [31:0] clusters_before;
    logic [31:0] clusters_during;
    longint      release_edge;
    int          waited;
    start_run();

    // rst_n at rest, with cells offered and a record waiting
    sorter_mode = 2;
    queue_lone(make_cluster(90, 6));
    waited = 0;
    while (!sub_valid && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    for (int i = 0; i < 12; i++)
      push_beat(cell_of(91, i == 0), cell_of(91));
    @(negedge clk);
    if (!sub_valid || !cell_ready)
      bench_fail($sformatf("reset probe needs a record waiting and cell_ready high, sub_valid %0d cell_ready %0d",
                           sub_valid, cell_ready));
    reset_probe = 1;
    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 0;
    wait_cycles(12);
    reset_probe = 0;
    flush_source();
    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 1;
    release_edge = edge_count;
    wait_ready_after_reset(release_edge, "after rst_n at rest");
    sorter_mode = 0;
    write_register(ADDR_CTRL, 3);
    configure('h300, 2, 2, 3, 'h800);

    // rst_n alone in mid-traffic
    uniform_sizes(sizes, 6000, 8, 255);
    queue_clusters(sizes, 8);
    while (accepted_cells < 2500)
      @(negedge clk);

    // Stall the sorter first, so that a record is waiting at the port when rst_n arrives.
    sorter_mode = 2;
    wait_cycles(150);
    if (!sub_valid)
      bench_fail("no record waiting at the port before rst_n");
    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 0;

    // reads during rst_n
    wait_cycles(RESET_GRACE + 2);
    check_registers();
    ahb_read(ADDR_CLUSTERS, clusters_before);
    ahb_expect(ADDR_ID, ID_VALUE);
    wait_cycles(30);
    ahb_read(ADDR_CLUSTERS, clusters_during);
    if (clusters_during != clusters_before)
      bench_fail($sformatf("CLUSTERS moved from %0d to %0d during rst_n", clusters_before, clusters_during));

    // new traffic waiting at release
    flush_source();
    sizes.delete();
    uniform_sizes(sizes, 4000, 8, 255);
    mix_saturated(sizes, 2);
    queue_clusters(sizes, 8);
    watch_first_ready = 1;
    @(posedge clk);
    #(0.25 * clk_period);
    rst_n = 1;
    release_edge = edge_count;
    wait_ready_after_reset(release_edge, "after rst_n");
    sorter_mode = 0;
    wait_cycles(2);
    $display("FIGURE ready_after_core_reset %0d", first_ready_edge - release_edge);
    if (first_ready_edge < 0)
      bench_fail("no cycle with cell_ready high after rst_n");
    check_registers();
    drain("after rst_n");
    if (model.matched == 0)
      bench_fail("no cluster checked after rst_n");
    foreach (model.matched_setting[i])
      if (model.matched_setting[i] != 0)
        bench_fail("a cluster after rst_n did not use the written setting");
    $display("core reset: %0d saturated clusters under sat_veto", veto_count(0, 1));
    if (veto_count(0, 1) < 8)
      bench_fail("too few saturated clusters checked under sat_veto after rst_n");
    check_counters("after rst_n");
  endtask

  task automatic run_fabric_reset();
    int          sizes[$];
    longint      cells_at_reset;
    int          settings_before;
    int          after_switch;
    int          trail_start;
    int          veto_setting;
    int          before_switch;
    longint      cells_before;
    start_run();
    write_register(ADDR_CTRL, 3);
    configure('h200, 2, 2, 3, 'h2000);

    uniform_sizes(sizes, 9000, 8, 255);
    mix_saturated(sizes, 1);
    queue_clusters(sizes, 8);
    while (accepted_cells < 3000)
      @(negedge clk);

    // hresetn alone in mid-traffic
    @(negedge hclk);
    hresetn = 0;
    cells_at_reset = accepted_cells;
    @(negedge hclk);
    ahb_expect(ADDR_THRESHOLD, 0);
    ahb_expect(ADDR_CTRL, 0);
    ahb_write(ADDR_THRESHOLD, 'h123);
    ahb_expect(ADDR_ID, 0);
    ahb_expect(ADDR_RECORDS, 0);
    repeat (120) @(negedge hclk);
    if (accepted_cells == cells_at_reset)
      bench_fail("no cell accepted while hresetn was asserted");

    // access in the first cycle after
    reg_threshold = 'h400;
    reg_valley = 1;
    reg_map_shift = 3;
    reg_lat_min = 2;
    reg_ctrl = 1;
    settings_before = model.history.size();
    ahb_write_read(ADDR_IDLE_LIMIT, 'h0fff, 'h0fff, 1);
    reg_idle_limit = 'h0fff;
    model.idle_limit = reg_idle_limit;
    note_setting();
    check_records_after_fabric_reset("first hresetn");
    ahb_expect(ADDR_ID, ID_VALUE);
    check_registers();

    // Later pulses start with the status read, because the first status transfer may land within a few cycles.
    for (int pulse = 1; pulse <= 4; pulse++) begin
      while (accepted_cells < 3000 + 1200 * pulse)
        @(negedge clk);
      @(negedge hclk);
      hresetn = 0;
      repeat (120) @(negedge hclk);
      check_records_after_fabric_reset($sformatf("hresetn pulse %0d", pulse), 1);
      reg_idle_limit = 'h1000;
      model.idle_limit = reg_idle_limit;
      note_setting();
    end
    check_registers();

    drain("after hresetn");
    after_switch = 0;
    foreach (model.matched_setting[i])
      if (model.matched_setting[i] >= settings_before)
        after_switch++;
    $display("fabric reset: %0d clusters under the written setting, %0d under the reset values",
             model.matched - after_switch, after_switch);
    if (after_switch < 4)
      bench_fail("too few clusters checked under the reset values");
    check_veto_switch(0, 1, 4, "first hresetn");
    check_counters("after hresetn");

    // hresetn with sat_veto set, and CTRL written and read in the first cycle after
    trail_start = model.veto_trail.size();
    write_register(ADDR_CTRL, 3);
    wait_cycles(SETTLE_CYCLES + 16);
    sizes.delete();
    uniform_sizes(sizes, 3000, 8, 120);
    mix_saturated(sizes, 1);
    cells_before = accepted_cells;
    queue_clusters(sizes, 8);
    while (accepted_cells < cells_before + 1200)
      @(negedge clk);
    @(negedge hclk);
    hresetn = 0;
    repeat (120) @(negedge hclk);
    ahb_write_read(ADDR_CTRL, 3, 3, 1);

    // The reset values can reach the core ahead of the write, and a cluster may enter pass 1 between the two.
    reg_ctrl = 1;
    note_setting();
    reg_ctrl = 3;
    note_setting();
    veto_setting = model.history.size() - 1;
    check_registers();
    drain("hresetn with sat_veto set");

    after_switch = 0;
    for (int i = trail_start; i < model.veto_trail.size(); i++)
      if (model.veto_trail[i] == veto_setting)
        after_switch++;
    before_switch = veto_count(trail_start, 1) - after_switch;
    $display("hresetn with sat_veto set: %0d saturated clusters before, %0d with the reset values, %0d after",
             before_switch, veto_count(trail_start, 0), after_switch);
    if (before_switch < 4 || after_switch < 4)
      bench_fail("too few saturated clusters checked around hresetn with sat_veto set");
    check_counters("hresetn with sat_veto set");

    // CTRL written in the first hclk cycles after hresetn, with the block at rest
    for (int delay = 0; delay < 3; delay++)
      disable_after_fabric_reset(delay);

    // writes cut by hresetn
    cut_ctrl_at_rest();
    cut_settings_in_traffic();

    // reads right after a one-edge hresetn pulse
    one_edge_resets();
  endtask

  // A write whose data phase ends at the first edge with hresetn low. The master's data register clears with
  // the reset, so hwdata drops to 0 at the assertion. The release waits for an even hclk edge, so that every
  // release meets clk at the same phase and the round restarts the same way each time.
  task automatic cut_write(logic [11:0] address, int value, int low_cycles);
    @(negedge hclk);
    ahb_address(address, 1);
    @(posedge hclk);
    #(0.1 * hclk_period);
    ahb_idle();
    hwdata = value;
    @(negedge hclk);
    hresetn = 0;
    hwdata = 0;
    repeat (low_cycles) @(negedge hclk);
    if (hclk_edges % 2 == 1)
      @(negedge hclk);
    hresetn = 1;
    note_reset_values();
  endtask

  // The address phase moves by one hclk cycle against the configuration round from one position to the next,
  // because the round restarts at every release.
  task automatic cut_ctrl_at_rest();
    for (int position = 0; position < CUT_POSITIONS; position++) begin
      rest_watch = $sformatf("CTRL write cut by hresetn at position %0d", position);
      repeat (position) @(negedge hclk);
      cut_write(ADDR_CTRL, 1, $urandom_range(39, 10));
      wait_cycles(SETTLE_CYCLES + 16);
    end
    rest_watch = "";
    check_registers();
  endtask

  // THRESHOLD and MAP_SHIFT written with the value in use and cut by hresetn, under a stream of hidden splits
  // and random clusters
  task automatic cut_settings_in_traffic();
    setting_t    in_use;
    logic [11:0] addresses[2];
    string       names[2];
    int          values[2];
    int          errors_before;
    longint      release_edge;
    addresses = '{ADDR_THRESHOLD, ADDR_MAP_SHIFT};
    names = '{"THRESHOLD", "MAP_SHIFT"};
    in_use = '{threshold: 'h200, valley: 2, map_shift: 2, lat_min: 2, sat_veto: 0, cycle: 0};
    values = '{in_use.threshold, in_use.map_shift};
    configure(in_use.threshold, in_use.valley, in_use.map_shift, in_use.lat_min, 'h1000);

    feeding = 1;
    fork
      feed_hidden_splits(in_use);
    join_none

    foreach (addresses[k]) begin
      for (int position = 0; position < CUT_POSITIONS; position++) begin
        errors_before = model.errors;
        repeat (position) @(negedge hclk);
        cut_write(addresses[k], values[k], $urandom_range(39, 10));
        release_edge = edge_count;
        configure(in_use.threshold, in_use.valley, in_use.map_shift, in_use.lat_min, 'h1000);

        // A cluster that entered pass 1 before the reset values arrived closed before then as well. The fixed
        // wait covers its record and keeps the next address phase one hclk cycle on against the round.
        wait_cycles(300);
        while (model.ordered.size() > 0 && model.ordered[0].close_cycle <= release_edge + SETTLE_CYCLES)
          @(negedge clk);
        if (model.errors != errors_before)
          bench_fail($sformatf("%s cut at position %0d: %0d records match no setting in use",
                               names[k], position, model.errors - errors_before));
      end
    end
    feeding = 0;
    drain("writes cut by hresetn");
    check_registers();
    check_counters("writes cut by hresetn");
  endtask

  // Clusters of 4 to 30 cells in batches of eight, every other one a hidden split, kept ahead of the port
  // while feeding is set
  task automatic feed_hidden_splits(setting_t in_use);
    setting_t reset_values;
    setting_t zero_threshold;
    setting_t zero_shift;
    int       tag;
    int       unplanned;
    reset_values = '{threshold: 'h400, valley: 1, map_shift: 3, lat_min: 2, sat_veto: 0, cycle: 0};
    zero_threshold = in_use;
    zero_threshold.threshold = 0;
    zero_shift = in_use;
    zero_shift.map_shift = 0;
    tag = 0;
    unplanned = 0;
    while (feeding) begin
      if (beat_queue.size() < 32) begin
        source_cluster batch[$];
        for (int i = 0; i < 8; i++) begin
          source_cluster c;
          tag = tag % 250 + 1;
          if (i % 2 == 0) begin
            c = make_hidden_split(tag, $urandom_range(30, 4));
            if (kind_under(c, in_use) != 0 || kind_under(c, reset_values) != 0 || kind_under(c, zero_threshold) != 1
                || kind_under(c, zero_shift) != 2)
              unplanned++;
          end else begin
            c = make_cluster(tag, $urandom_range(30, 4));
          end
          batch.push_back(c);
        end
        queue_prepared(batch, 8);
      end
      @(negedge clk);
    end
    if (unplanned > 0)
      bench_fail($sformatf("%0d hidden splits without the planned kinds", unplanned));
  endtask

  // hresetn is low at one hclk edge only, so the registers' one reset load comes at the end of the data phase
  // of the read in the first hclk cycle after the release.
  task automatic read_after_short_reset(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hresetn = 0;
    @(negedge hclk);
    hresetn = 1;
    note_reset_values();
    ahb_address(address, 0);
    @(negedge hclk);
    ahb_idle();
    data = hrdata;
    ahb_check_response("read after a one-edge hresetn pulse");
  endtask

  // One pulse per register, under traffic. Before each pulse every setting is written away from its reset
  // value, or the status register is seen nonzero.
  task automatic one_edge_resets();
    logic [11:0] settings[6];
    string       setting_names[6];
    int          away[6];
    int          reset_values[6];
    logic [11:0] counters[6];
    string       counter_names[6];
    int          sizes[$];
    int          reset_settings[$];
    int          matched_before;
    int          under_reset;
    logic [31:0] data;
    settings = '{ADDR_CTRL, ADDR_THRESHOLD, ADDR_VALLEY, ADDR_MAP_SHIFT, ADDR_IDLE_LIMIT, ADDR_LAT_MIN};
    setting_names = '{"CTRL", "THRESHOLD", "VALLEY", "MAP_SHIFT", "IDLE_LIMIT", "LAT_MIN"};
    away = '{3, 'h100, 3, 2, 'h2000, 4};
    reset_values = '{1, 'h400, 1, 3, 'h1000, 2};
    counters = '{ADDR_STATUS, ADDR_DROPPED, ADDR_NO_SLOT, ADDR_TRUNCATED, ADDR_CLUSTERS, ADDR_RECORDS};
    counter_names = '{"STATUS", "DROPPED", "NO_SLOT", "TRUNCATED", "CLUSTERS", "RECORDS"};

    // A ninth first cell and a first cell on an open tag move the counters that clean traffic leaves at 0.
    for (int t = 10; t < 18; t++)
      push_beat(cell_of(t, 1), cell_of(t));
    push_beat(cell_of(18, 1), cell_of(10, 1));
    for (int t = 10; t < 18; t++)
      push_beat(cell_of(t, 0, 1));
    drain("ninth cluster before the one-edge pulses");

    sizes.delete();
    uniform_sizes(sizes, 6000, 8, 60);
    mix_saturated(sizes, 3);
    queue_clusters(sizes, 8);
    matched_before = model.matched_setting.size();

    // settings
    foreach (settings[k]) begin
      foreach (settings[i])
        write_register(settings[i], away[i]);
      wait_cycles(SETTLE_CYCLES + 16);
      read_after_short_reset(settings[k], data);
      reset_settings.push_back(model.history.size() - 1);
      if (data !== reset_values[k])
        bench_fail($sformatf("%s reads %08h in the first hclk cycle after a one-edge hresetn pulse, expected %08h",
                             setting_names[k], data, reset_values[k]));
      wait_cycles(200);
    end

    // status registers, each after a status transfer
    foreach (counters[k]) begin
      repeat (STATUS_LAG + 8) @(posedge hclk);
      ahb_read(counters[k], data);
      if (data == 0)
        bench_fail($sformatf("%s reads 0 before the one-edge hresetn pulse, expected a nonzero value",
                             counter_names[k]));
      read_after_short_reset(counters[k], data);
      if (data !== 0)
        bench_fail($sformatf("%s reads %08h in the first hclk cycle after a one-edge hresetn pulse, expected 00000000",
                             counter_names[k], data));
    end
    drain("one-edge hresetn pulses");

    // A cluster that closes 40 cycles or more after a pulse must match the reset values or a later setting.
    under_reset = 0;
    for (int i = matched_before; i < model.matched_setting.size(); i++)
      foreach (reset_settings[j])
        if (model.matched_setting[i] == reset_settings[j])
          under_reset++;
    $display("one-edge hresetn: 12 registers read in the first hclk cycle after, %0d clusters under the reset values",
             under_reset);
    if (under_reset < 4)
      bench_fail($sformatf("only %0d clusters checked under the reset values after one-edge hresetn pulses",
                           under_reset));
    check_counters("one-edge hresetn");
  endtask

  // A delay of 0 puts the address phase in the first hclk cycle with hresetn high.
  task automatic disable_after_fabric_reset(int delay);
    longint write_edge;
    longint fall_edge;
    if (!cell_ready)
      bench_fail("cell_ready low before the hresetn pulse");
    @(negedge hclk);
    hresetn = 0;
    repeat (4) @(negedge hclk);
    hresetn = 1;
    repeat (delay) @(negedge hclk);
    ahb_address(ADDR_CTRL, 1);
    @(negedge hclk);
    ahb_idle();
    hwdata = 0;
    ahb_check_response("CTRL write after hresetn");
    @(posedge hclk);
    write_edge = edge_count;
    reg_threshold = 'h400;
    reg_valley = 1;
    reg_map_shift = 3;
    reg_lat_min = 2;
    reg_idle_limit = 'h1000;
    reg_ctrl = 0;
    model.idle_limit = reg_idle_limit;
    note_setting();
    while (cell_ready && edge_count < write_edge + READY_AFTER_RESET + 40)
      @(negedge clk);
    fall_edge = edge_count;
    $display("CTRL 0 written %0d hclk cycles after hresetn: cell_ready low %0d cycles after the data phase", delay,
             fall_edge - write_edge);
    if (cell_ready || fall_edge - write_edge > READY_AFTER_RESET)
      bench_fail($sformatf("CTRL 0 written %0d hclk cycles after hresetn: cell_ready high %0d cycles later, bound %0d",
                           delay, fall_edge - write_edge, READY_AFTER_RESET));
    write_register(ADDR_CTRL, 1);
    write_edge = edge_count;
    while (!cell_ready && edge_count < write_edge + READY_AFTER_RESET + 40)
      @(negedge clk);
    if (!cell_ready || edge_count - write_edge > READY_AFTER_RESET)
      bench_fail($sformatf("cell_ready still low %0d cycles after CTRL 1 was written", edge_count - write_edge));
  endtask

  task automatic run_malformed();
    longint idle_before;
    start_run();
    idle_garbage = 1;

    // orphan cells
    begin
      source_cluster c;
      c = make_cluster(1, 20);
      for (int i = 0; i < 10; i++)
        push_beat(c.cells.pop_front(), cell_of(200 + i, 0, i % 3 == 0));
      push_beat(50'b0, 50'b0);
      while (c.cells.size() > 0)
        push_beat(c.cells.pop_front());
      drain("orphans");
      check_counters("orphans");
    end

    // ninth cluster
    for (int t = 10; t < 18; t++)
      push_beat(cell_of(t, 1), cell_of(t));
    push_beat(cell_of(18, 1), cell_of(10));
    push_beat(cell_of(18), cell_of(18, 0, 1));
    for (int t = 10; t < 18; t++)
      push_beat(cell_of(t, 0, 1));
    drain("ninth cluster");
    check_counters("ninth cluster");

    // lost last flag and tag reuse
    for (int i = 0; i < 10; i++)
      push_beat(cell_of(20, i == 0), cell_of(21, i == 0));
    push_beat(cell_of(20, 1), cell_of(21));
    push_beat(cell_of(21), cell_of(21, 1));
    for (int i = 0; i < 6; i++)
      push_beat(cell_of(20, 0, i == 5), cell_of(21, 0, i == 5));
    drain("tag reuse");

    // first and last on an open tag
    for (int i = 0; i < 5; i++)
      push_beat(cell_of(22, i == 0));
    push_beat(cell_of(22, 1, 1));
    push_beat(cell_of(22, 0, 1));
    drain("first and last on an open tag");
    check_counters("tag reuse");

    // 255 cells without last
    begin
      source_cluster c;
      c = make_cluster(23, 257);
      for (int i = 0; i < 40; i++)
        push_beat(c.cells.pop_front(), cell_of(24, i == 0, i == 39));
      while (c.cells.size() > 0)
        push_beat(c.cells.pop_front(), c.cells.size() > 0 ? c.cells.pop_front() : 50'b0);
      drain("255 cells");
      check_counters("255 cells");
    end

    // Change the idle limit only with no cluster open, because the core takes it up at an unknown cycle.
    write_register(ADDR_IDLE_LIMIT, 40);
    wait_cycles(SETTLE_CYCLES + 16);
    for (int i = 0; i < 3; i++)
      push_beat(cell_of(30, i == 0), cell_of(31, i == 0));
    for (int i = 0; i < 60; i++)
      push_beat(cell_of(31), cell_of(31));
    push_beat(cell_of(30, 0, 1), cell_of(31, 0, 1));
    drain("idle limit");

    // idle limit boundary
    push_beat(cell_of(32, 1));
    push_idle(39);
    push_beat(cell_of(32));
    push_idle(40);
    push_beat(cell_of(32, 0, 1));
    drain("idle limit boundary");
    check_counters("idle limit");

    // sorter stall past the idle limit
    idle_before = model.idle_closes;
    sorter_mode = 2;
    for (int i = 0; i < 400; i++)
      push_beat(cell_of(40 + i % 4, i < 4, i >= 396), cell_of(100 + i % 100, 1, 1));
    while (longest_ready_low < 200 && beat_queue.size() > 0)
      @(negedge clk);
    if (longest_ready_low < 200)
      bench_fail("the stalled sorter never held cell_ready low for 200 cycles");
    sorter_mode = 0;
    drain("stall past the idle limit");
    if (model.idle_closes != idle_before)
      bench_fail("an open cluster expired because of a sorter stall");
    check_counters("stall");
    idle_closes_at_full_queue();
    idle_slot_reuse();

    // saturating counters, with the idle limit off
    write_register(ADDR_IDLE_LIMIT, 0);
    wait_cycles(SETTLE_CYCLES + 16);
    for (int t = 80; t < 88; t++)
      push_beat(cell_of(t, 1));
    for (int i = 0; i < 32800; i++)
      push_beat(cell_of(90 + i % 100, 1), cell_of(190 + i % 50, 1, 1));
    for (int t = 80; t < 88; t++)
      push_beat(cell_of(t, 0, 1));
    drain("saturation");
    check_counters("saturation");

    // Eight clusters, each fed through one lane only and for longer than the idle limit, so that every
    // slot must restart its idle count on cells of either lane.
    write_register(ADDR_IDLE_LIMIT, 40);
    wait_cycles(SETTLE_CYCLES + 16);
    for (int pattern = 0; pattern < 4; pattern++) begin
      source_cluster group[8];
      for (int k = 0; k < 8; k++)
        group[k] = make_cluster(50 + k, 20);
      for (int i = 0; i < 20; i++) begin
        for (int k = 0; k < 8; k += 2) begin
          bit [49:0] even;
          bit [49:0] odd;
          even = group[k].cells.pop_front();
          odd = group[k + 1].cells.pop_front();
          case (pattern)
            0: begin
              push_beat(even);
              push_beat(odd);
            end
            1: begin
              push_beat(50'b0, even);
              push_beat(50'b0, odd);
            end
            2: push_beat(even, odd);
            default: push_beat(odd, even);
          endcase
        end
      end
      drain("one lane");
    end
    check_counters("one lane");

    // idle close on every slot, with lateral splits around negative and then positive seeds
    write_register(ADDR_IDLE_LIMIT, 60);
    wait_cycles(SETTLE_CYCLES + 16);
    for (int round = 0; round < 2; round++) begin
      source_cluster idle_set[$];
      int            lateral;
      lateral = 0;
      for (int k = 0; k < 8; k++) begin
        source_cluster c;
        int            seed_y;
        seed_y = round == 0 ? 0 - int'($urandom_range(220, 40)) : int'($urandom_range(220, 40));
        c = make_two_maxima(60 + 8 * round + k, $urandom_range(400) - 200, seed_y, model.map_side / 2, 0, 3, 3, 0, 0);
        if (planned_kind(c) == 2)
          lateral++;
        idle_set.push_back(c);
      end
      if (lateral < 8)
        bench_fail($sformatf("only %0d of the eight idle clusters split laterally", lateral));
      queue_prepared(idle_set, 8);
      wait_closed(2000, "idle close on every slot");
      drain("idle close on every slot");
    end
    check_counters("idle close on every slot");

    write_register(ADDR_IDLE_LIMIT, 'h1000);
    wait_cycles(SETTLE_CYCLES + 16);
  endtask

  // One-cell clusters at full rate hold cell_ready at the queue term, and every 40th transfer opens a cluster
  // that gets no further cell. The idle closes must not wait for the stream to end.
  task automatic idle_closes_at_full_queue();
    logic [31:0] no_slot;
    int          no_slot_before;
    int          idle_before;
    int          overdue;
    longint      stream_start;
    write_register(ADDR_IDLE_LIMIT, 6);
    wait_cycles(SETTLE_CYCLES + 16);
    stream_start = edge_count;
    no_slot_before = model.no_slot;
    idle_before = model.idle_closes;
    for (int i = 0; i < 600; i++)
      push_beat(cell_of(i % 200, 1, 1), i % 40 == 39 ? cell_of(200 + (i / 40) % 10, 1) : 50'b0);
    wait_sent(2000, "one-cell clusters with idle closes");
    overdue = 0;
    foreach (model.idle_pool[i])
      if (edge_count - model.idle_pool[i].close_cycle > IDLE_RECORD_CYCLES)
        overdue++;
    ahb_read(ADDR_NO_SLOT, no_slot);
    $display("idle closes at a full queue: %0d closes over %0d cycles, %0d records overdue, NO_SLOT %0d",
             model.idle_closes - idle_before, edge_count - stream_start, overdue, no_slot);
    if (model.idle_closes - idle_before < 14)
      bench_fail($sformatf("only %0d idle closes in the one-cell stream", model.idle_closes - idle_before));
    if (overdue > 0)
      bench_fail($sformatf("%0d clusters closed by the idle limit more than %0d cycles ago have no record yet",
                           overdue, IDLE_RECORD_CYCLES));
    if (no_slot != model.no_slot || model.no_slot != no_slot_before)
      bench_fail($sformatf("NO_SLOT reads %0d in the one-cell stream, expected %0d", no_slot, no_slot_before));
    drain("idle closes at a full queue");
    check_counters("idle closes at a full queue");
  endtask

  // Seven clusters get a cell at least every fourth edge and stay open. A chain of clusters that get one cell
  // each takes the eighth slot, every link opening IDLE_FREE_WINDOW edges after the idle close of the one before.
  task automatic idle_slot_reuse();
    int keeper;
    keeper = 0;
    for (int t = 0; t < 7; t += 2)
      push_beat(cell_of(216 + t, 1), t < 6 ? cell_of(217 + t, 1) : 50'b0);
    for (int link = 0; link < 20; link++) begin
      for (int beat = 0; beat < 6 + IDLE_FREE_WINDOW; beat++) begin
        bit [49:0] lanes[2];
        for (int lane = 0; lane < 2; lane++) begin
          if (beat == 0 && lane == link % 2) begin
            lanes[lane] = cell_of(224 + link, 1);
          end else begin
            lanes[lane] = cell_of(216 + keeper);
            keeper = (keeper + 1) % 7;
          end
        end
        push_beat(lanes[0], lanes[1]);
      end
    end
    for (int t = 0; t < 7; t += 2)
      push_beat(cell_of(216 + t, 0, 1), t < 6 ? cell_of(217 + t, 0, 1) : 50'b0);
    drain("slot reuse after idle closes");
    check_counters("slot reuse after idle closes");
  endtask

  task automatic run_config();
    logic [11:0] unmapped[5] = '{12'h01C, 12'h03C, 12'h040, 12'h400, 12'hFFC};
    int          sizes[$];
    longint      cells_at_disable;
    longint      cells_before;
    int          trail_start;
    start_run();

    // reset values
    ahb_expect(ADDR_ID, ID_VALUE);
    check_registers();
    ahb_expect(ADDR_PARAM, model.map_side);
    repeat (120) @(posedge hclk);
    ahb_expect(ADDR_STATUS, 1024 << 16);
    ahb_expect(ADDR_DROPPED, 0);
    ahb_expect(ADDR_NO_SLOT, 0);
    ahb_expect(ADDR_TRUNCATED, 0);
    ahb_expect(ADDR_CLUSTERS, 0);
    ahb_expect(ADDR_RECORDS, 0);
    foreach (unmapped[i])
      ahb_expect(unmapped[i], 0);

    // unused bits and odd accesses
    write_register(ADDR_THRESHOLD, 32'hffff_ffff);
    write_register(ADDR_VALLEY, 32'hffff_ffff);
    write_register(ADDR_MAP_SHIFT, 32'hffff_ffff);
    write_register(ADDR_LAT_MIN, 32'hffff_ffff);
    write_register(ADDR_IDLE_LIMIT, 32'hffff_ffff);
    check_registers();
    ahb_write(ADDR_ID, 32'h1234_5678);
    ahb_write(12'h01C, 32'hffff_ffff);
    ahb_write(ADDR_PARAM, 32'hffff_ffff);
    ahb_write(ADDR_DROPPED, 32'hffff_ffff);
    ahb_expect(ADDR_ID, ID_VALUE);
    ahb_expect(12'h01C, 0);
    ahb_expect(ADDR_PARAM, model.map_side);
    ahb_expect(ADDR_DROPPED, 0);
    ahb_write(ADDR_THRESHOLD, 32'h0000_1234, 3'd0);
    reg_threshold = 'h1234;
    note_setting();
    ahb_expect(ADDR_THRESHOLD, 'h1234);
    ahb_write_read(ADDR_LAT_MIN, 7, 7);
    reg_lat_min = 7;
    note_setting();

    // CTRL bits
    ahb_write_read(ADDR_CTRL, 32'hffff_ffff, 3);
    reg_ctrl = 3;
    note_setting();
    check_registers();
    ahb_write_read(ADDR_CTRL, 32'hffff_fffe, 2);
    reg_ctrl = 2;
    note_setting();
    ahb_write_read(ADDR_CTRL, 32'hffff_fffd, 1);
    reg_ctrl = 1;
    note_setting();
    configure('h400, 1, 3, 2, 'h1000);
    check_registers();

    // setting changes under traffic
    uniform_sizes(sizes, 14000, 8, 255);
    queue_clusters(sizes, 8);
    wait_cycles(500);
    write_register(ADDR_THRESHOLD, 'h200);
    wait_cycles(400);
    write_register(ADDR_VALLEY, 3);
    wait_cycles(400);
    write_register(ADDR_MAP_SHIFT, 2);
    wait_cycles(400);
    write_register(ADDR_LAT_MIN, 4);
    wait_cycles(400);
    write_register(ADDR_MAP_SHIFT, 4);
    wait_cycles(400);
    write_register(ADDR_VALLEY, 0);
    wait_cycles(400);
    write_register(ADDR_LAT_MIN, 0);
    wait_cycles(400);
    write_register(ADDR_MAP_SHIFT, 0);

    // enable low
    wait_cycles(300);
    write_register(ADDR_CTRL, 0);
    wait_cycles(SETTLE_CYCLES);
    cells_at_disable = accepted_cells;
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (cell_ready)
        bench_fail("cell_ready high with enable 0");
    end
    if (accepted_cells != cells_at_disable)
      bench_fail("cells accepted with enable 0");
    write_register(ADDR_CTRL, 1);
    write_register(ADDR_MAP_SHIFT, 3);
    write_register(ADDR_VALLEY, 1);

    drain("config");
    $display("config: %0d settings written, last one used %0d", model.history.size(), model.setting_pos);
    if (model.setting_pos != model.history.size() - 1)
      bench_fail("the last setting was never used");
    check_registers();
    check_counters("config");

    // Another slave stretches its data phase while this slave's address phase waits. A write to CTRL is held
    // under the other slave's write data of 0, so a write taken early would drop cell_ready.
    fork
      begin
        @(negedge hclk);
        ahb_address(ADDR_CTRL, 1);
        hwdata = 0;
        other_wait = 1;
        repeat (60) @(negedge hclk);
        other_wait = 0;
        @(negedge hclk);
        ahb_idle();
        hwdata = 1;
        @(negedge hclk);
      end
      begin
        repeat (300) begin
          @(negedge clk);
          if (!cell_ready)
            bench_fail("cell_ready fell during another slave's wait states");
        end
      end
    join
    ahb_expect(ADDR_CTRL, 1);

    // saturated clusters, sat_veto clear
    configure('h400, 1, 3, 2, 'h1000);
    check_veto_batch("sat_veto clear");

    // sat_veto set under traffic
    trail_start = model.veto_trail.size();
    sizes.delete();
    uniform_sizes(sizes, 6000, 8, 60);
    mix_saturated(sizes, 1);
    cells_before = accepted_cells;
    queue_clusters(sizes, 8);
    while (accepted_cells < cells_before + 3000)
      @(negedge clk);
    write_register(ADDR_CTRL, 3);
    drain("sat_veto set under traffic");
    check_veto_switch(trail_start, 0, 8, "sat_veto set under traffic");
    check_veto_batch("sat_veto set");

    // Both resets with sat_veto set. The mirror takes the reset values first, because the model copies the
    // current setting when rst_n rises.
    reg_ctrl = 1;
    note_setting();
    start_run();
    check_registers();
    check_veto_batch("sat_veto after both resets");
    check_counters("sat_veto");
  endtask

  // Saturated clusters with a layer split, a third of them with two map maxima, and random clusters with
  // layer groups, all checked against the kinds that the setting gives
  task automatic check_veto_batch(string where);
    source_cluster batch[$];
    int            from;
    int            unexpected;
    bit            sat_veto;
    sat_veto = reg_ctrl[1];
    from = model.veto_trail.size();
    unexpected = 0;
    for (int i = 0; i < 48; i++) begin
      source_cluster c;
      if (i % 3 == 2) begin
        batch.push_back(make_cluster(1 + i, $urandom_range(60, 8), 55 + i % 20));
      end else begin
        c = make_saturated(1 + i, i % 3 == 1);
        if (planned_kind(c) != (i % 3 == 1 ? 2 : (sat_veto ? 0 : 1)))
          unexpected++;
        batch.push_back(c);
      end
    end
    if (unexpected > 0)
      bench_fail($sformatf("%s: %0d saturated clusters without the planned kind", where, unexpected));
    queue_prepared(batch, 8);
    drain(where);
    $display("%s: %0d saturated clusters decided by sat_veto %0d", where, veto_count(from, sat_veto), sat_veto);
    if (veto_count(from, sat_veto) < 16 || veto_count(from, !sat_veto) > 0)
      bench_fail($sformatf("%s: %0d saturated clusters checked under sat_veto %0d, %0d under %0d", where,
                           veto_count(from, sat_veto), sat_veto, veto_count(from, !sat_veto), !sat_veto));
  endtask

  task automatic run_backpressure();
    int sizes[$];
    start_run();
    idle_garbage = 1;

    // long sorter stalls
    uniform_sizes(sizes, 9000, 8, 255);
    queue_clusters(sizes, 8);
    for (int round = 0; round < 3; round++) begin
      logic [31:0] status;
      sorter_mode = 2;
      wait_cycles(1800);
      ahb_read(ADDR_STATUS, status);
      $display("backpressure: stall %0d, ready low for %0d cycles, STATUS %08h", round, ready_low_run, status);
      sorter_mode = 1;
      sorter_percent = 30;
      wait_cycles(600);
    end
    if (longest_ready_low < 500)
      bench_fail($sformatf("the buffer never filled, cell_ready low for at most %0d cycles", longest_ready_low));
    sorter_mode = 0;
    drain("stalls");
    check_counters("stalls");

    // eight 254-cell clusters
    for (int pass = 0; pass < 2; pass++) begin
      source_cluster big[8];
      int left;
      sorter_mode = pass == 0 ? 2 : 0;
      for (int k = 0; k < 8; k++)
        big[k] = make_cluster(60 + k, 255);
      left = 8 * 254;
      while (left > 0) begin
        bit [49:0] lanes[2];
        for (int lane = 0; lane < 2; lane++) begin
          int pick;
          do pick = $urandom_range(7); while (big[pick].cells.size() <= 1);
          lanes[lane] = big[pick].cells.pop_front();
          left--;
        end
        push_beat(lanes[0], lanes[1]);
      end
      while (beat_queue.size() > 0 || holding) begin
        @(negedge clk);
        if (ready_low_run > 3000) begin
          bench_fail($sformatf("cell_ready low for 3000 cycles with %0d beats of eight 254-cell clusters left",
                               beat_queue.size()));
          finish_run();
        end
      end
      for (int k = 0; k < 8; k += 2)
        push_beat(big[k].cells.pop_front(), big[k + 1].cells.pop_front());
      wait_cycles(300);
      sorter_mode = 0;
      drain("eight full clusters");
    end
    check_counters("full buffer");
  endtask

  // Rate of clusters of one size in the workload's pattern, from the first to the last transfer
  task automatic small_cluster_rate(int size, int count, real least);
    int     sizes[$];
    longint cells_before;
    real    rate;
    for (int i = 0; i < count; i++)
      sizes.push_back(size);
    cells_before = accepted_cells;
    first_transfer_edge = -1;
    queue_clusters(sizes, 8);
    drain($sformatf("%0d-cell clusters", size));
    rate = real'(accepted_cells - cells_before) / real'(last_transfer_edge - first_transfer_edge + 1);
    $display("FIGURE cells_per_cycle_%0d %0.3f", size, rate);
    if (rate < least)
      bench_fail($sformatf("%0d-cell clusters at %0.3f cells per cycle, below %0.2f", size, rate, least));
  endtask

  task automatic run_small_clusters();
    int sizes[$];
    start_run();
    idle_garbage = 1;
    small_cluster_rate(8, 250, 1.0);
    small_cluster_rate(16, 150, 2.0 * 8.0 / 9.0);
    for (int i = 0; i < 250; i++)
      sizes.push_back(8);

    sorter_mode = 1;
    sorter_percent = 50;
    queue_clusters(sizes, 8);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(500);
      sorter_mode = 2;
      wait_cycles(300);
      sorter_mode = 1;
    end
    drain("8-cell clusters with stalls");

    sizes.delete();
    for (int i = 0; i < 300; i++)
      sizes.push_back($urandom_range(2, 1));
    queue_clusters(sizes, 8);
    drain("1- and 2-cell clusters with stalls");
    sorter_mode = 0;
    queue_clusters(sizes, 8);
    drain("1- and 2-cell clusters");
    check_counters("small clusters");

    // map maxima at every bin
    begin
      source_cluster sweep[$];
      int            half;
      int            lateral;
      int            tag;
      half = model.map_side / 2;
      lateral = 0;
      tag = 0;
      for (int bin = 0; bin < model.map_side * model.map_side; bin++) begin
        int row;
        int column;
        row = bin / model.map_side;
        column = bin % model.map_side;
        if ((row - half) * (row - half) <= 1 && (column - half) * (column - half) <= 1)
          continue;
        for (int tie = 0; tie < 2; tie++) begin
          for (int count_a = 2; count_a <= 4; count_a++) begin
            source_cluster c;
            c = make_two_maxima(1 + tag % 250, $urandom_range(400) - 200, $urandom_range(400) - 200, row, column,
                                count_a, 3, tie);
            tag++;
            if (planned_kind(c) == 2)
              lateral++;
            sweep.push_back(c);
          end
        end
      end
      $display("map sweep: %0d clusters, %0d lateral", sweep.size(), lateral);
      if (lateral < sweep.size() * 9 / 10)
        bench_fail($sformatf("map sweep gives only %0d lateral splits of %0d", lateral, sweep.size()));
      queue_prepared(sweep, 8);
      drain("map sweep");
      check_counters("map sweep");
    end
  endtask

  task automatic run_lanes();
    start_run();

    // close and open in one beat
    for (int t = 1; t <= 8; t++)
      push_beat(cell_of(t, 1), cell_of(t));
    push_beat(cell_of(9, 1), cell_of(1, 0, 1));
    push_beat(cell_of(2, 0, 1), cell_of(10, 1));
    push_beat(cell_of(9), cell_of(10));
    for (int t = 3; t <= 10; t += 2)
      push_beat(cell_of(t, 0, 1), cell_of(t + 1, 0, 1));
    drain("close and open in one beat");

    // one-beat cluster and stray cell
    push_beat(cell_of(11, 1), cell_of(11, 0, 1));
    push_beat(cell_of(12, 1), cell_of(13, 1));
    push_beat(cell_of(12, 0, 1), cell_of(12));
    push_beat(cell_of(13, 0, 1));
    drain("one-beat cluster");
    check_counters("lane order");

    // two closes a beat
    for (int pass = 0; pass < 3; pass++) begin
      // Fill the close queue behind a stalled sorter, then let a few records out so that it is nearly full.
      if (pass > 0) begin
        longint taken;
        sorter_mode = 2;
        for (int i = 0; i < 300; i++)
          push_beat(cell_of(100 + 2 * (i % 50), 1, 1), cell_of(101 + 2 * (i % 50), 1, 1));
        while (ready_low_run < 20 && beat_queue.size() > 0)
          @(negedge clk);
        flush_source();
        taken = records_taken;
        sorter_mode = 0;
        while (records_taken < taken + 4 * pass)
          @(negedge clk);
        sorter_mode = 2;
      end
      for (int t = 40; t < 48; t += 2)
        push_beat(cell_of(t, 1), cell_of(t + 1, 1));
      for (int t = 40; t < 48; t += 2)
        push_beat(cell_of(t, 0, 1), cell_of(t + 1, 0, 1));
      wait_cycles(200);
      sorter_mode = 0;
      drain("double closes");
    end
    check_counters("double closes");

    // eight odd cells completed together
    for (int odd = 1; odd <= 7; odd += 2) begin
      sorter_mode = odd == 5 ? 2 : 0;
      for (int i = 0; i < odd; i++)
        for (int t = 50; t < 58; t += 2)
          push_beat(cell_of(t, i == 0), cell_of(t + 1, i == 0));
      for (int t = 50; t < 58; t += 2)
        push_beat(cell_of(t), cell_of(t + 1));
      for (int t = 50; t < 58; t += 2)
        push_beat(cell_of(t + 1, 0, 1), cell_of(t, 0, 1));
      wait_cycles(100);
      sorter_mode = 0;
      drain("odd cells");
    end

    // two truncations in one beat
    for (int i = 0; i < 3; i++)
      push_beat(cell_of(60, i == 0), cell_of(61, i == 0));
    push_beat(cell_of(60, 1, 1), cell_of(61, 1, 1));
    drain("two truncations in one beat");

    // slot freed by first and last
    for (int t = 62; t < 70; t++)
      push_beat(cell_of(t, 1), cell_of(t));
    push_beat(cell_of(62, 1, 1), cell_of(70, 1));
    push_beat(cell_of(71, 1), cell_of(63, 1, 1));
    push_beat(cell_of(72, 1));
    for (int t = 64; t < 72; t += 2)
      push_beat(cell_of(t, 0, 1), cell_of(t + 1, 0, 1));
    drain("freed slot");
    check_counters("lanes");

    // one-cell cluster in the slot that the other lane frees
    for (int count = 1; count <= 10; count++)
      one_cell_in_freed_slot(count, 0, 0);
    for (int count = 2; count <= 7; count++)
      one_cell_in_freed_slot(count, 1, 0);
    for (int count = 2; count <= 7; count++)
      one_cell_in_freed_slot(count, 0, 1);
    one_cell_in_freed_slot(254, 2, 0);
    one_cell_in_freed_slot(254, 2, 1);
    check_counters("one-cell cluster in a freed slot");

    // 255th cell frees a slot for a first cell in the other lane, on every slot
    for (int round = 0; round < 2; round++) begin
      source_cluster big[8];
      source_cluster fresh[8];
      int            left;
      for (int k = 0; k < 8; k++) begin
        big[k] = make_cluster(120 + 16 * round + k, 256);
        void'(big[k].cells.pop_back());
        fresh[k] = make_cluster(128 + 16 * round + k, 6);
      end
      left = 8 * 254;
      while (left > 0) begin
        bit [49:0] lanes[2];
        for (int lane = 0; lane < 2; lane++) begin
          int pick;
          do pick = $urandom_range(7); while (big[pick].cells.size() <= 1);
          lanes[lane] = big[pick].cells.pop_front();
          left--;
        end
        push_beat(lanes[0], lanes[1]);
      end
      drain("254 cells in eight clusters");
      check_open("eight clusters of 254 cells");

      for (int k = 0; k < 8; k++) begin
        if (round == 0)
          push_beat(fresh[k].cells.pop_front(), big[k].cells.pop_front());
        else
          push_beat(big[k].cells.pop_front(), fresh[k].cells.pop_front());
      end
      drain("255th cells");
      check_open("eight clusters after the 255th cells");
      for (int i = 0; i < 5; i++)
        for (int k = 0; k < 8; k += 2)
          push_beat(fresh[k].cells.pop_front(), fresh[k + 1].cells.pop_front());
      drain("after the 255th cells");
      check_counters("255th cell");
    end
  endtask

  // Cluster 0x20 holds `count` cells among eight open clusters. One transfer then frees its slot and carries a
  // first-and-last cell of tag 0x50 in the other lane. Closer 0 is the cluster's last cell, 1 a first-and-last
  // cell on its tag, 2 its 255th cell. Swapped puts the one-cell cluster in lane 1.
  task automatic one_cell_in_freed_slot(int count, int closer, bit swapped);
    bit [49:0] freeing;
    bit [49:0] single;
    for (int t = 'h21; t < 'h28; t++)
      push_beat(cell_of(t, 1), cell_of(t));
    for (int i = 0; i < count; i++)
      push_beat(cell_of('h20, i == 0), i < 7 ? cell_of('h21 + i) : 50'b0);
    case (closer)
      0: freeing = cell_of('h20, 0, 1);
      1: freeing = cell_of('h20, 1, 1);
      default: freeing = cell_of('h20);
    endcase
    single = cell_of('h50, 1, 1);
    if (swapped)
      push_beat(freeing, single);
    else
      push_beat(single, freeing);
    for (int t = 'h21; t < 'h28; t++)
      push_beat(cell_of(t, 0, 1));
    drain($sformatf("one-cell cluster in the slot of a %0d-cell cluster, closer %0d, swapped %0d", count, closer,
                    swapped));
  endtask

  task automatic run_partial();
    int  sizes[$];
    real rate;
    start_run();
    uniform_sizes(sizes, 6000, 8, 255);
    queue_clusters(sizes, 8, 3);
    $display("FIGURE partial_start_ns %0.1f", $realtime);
    drain("partial load");
    $display("FIGURE partial_end_ns %0.1f", $realtime);
    rate = real'(accepted_cells) / real'(last_transfer_edge - first_transfer_edge + 1);
    $display("FIGURE partial_cells_per_cycle %0.3f", rate);
    check_counters("partial load");
  endtask

  task automatic run_idle();
    start_run();
    configure('h400, 1, 3, 2, 'h1000);
    check_registers();
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (!cell_ready)
      bench_fail("cell_ready low in the idle block");
    if (sub_valid_seen)
      bench_fail("a record appeared without traffic");
    check_counters("idle");
  endtask

  // Two cells of one cluster a beat, the clusters in turn
  function automatic void queue_pairs(source_cluster group[8], int pairs);
    for (int i = 0; i < pairs; i++) begin
      for (int k = 0; k < 8; k++) begin
        bit [49:0] lane0;
        bit [49:0] lane1;
        lane0 = group[k].cells.pop_front();
        lane1 = group[k].cells.pop_front();
        push_beat(lane0, lane1);
      end
    end
  endfunction

  // Every cell but the last, two beats of each cluster in turn, except one beat in the first round for the
  // clusters at even places. Those clusters then hold an odd block count between rounds, the odd block in the
  // pair of their start bank.
  function automatic void queue_pairs_staggered(source_cluster group[8]);
    for (int round = 0; round < 64; round++) begin
      for (int k = 0; k < 8; k++) begin
        for (int beat = 0; beat < (round == 0 && k % 2 == 0 ? 1 : 2) && group[k].cells.size() > 2; beat++) begin
          bit [49:0] lane0;
          bit [49:0] lane1;
          lane0 = group[k].cells.pop_front();
          lane1 = group[k].cells.pop_front();
          push_beat(lane0, lane1);
        end
      end
    end
  endfunction

  task automatic wait_sent(int limit, string where);
    while (beat_queue.size() > 0 || holding) begin
      @(negedge clk);
      if (ready_low_run > limit) begin
        bench_fail($sformatf("%s: cell_ready low for %0d cycles with %0d beats left", where, limit,
                             beat_queue.size()));
        finish_run();
      end
    end
  endtask

  // Use only while the free count is steady, with no cell on its way and no block being returned, because
  // STATUS lags the core.
  task automatic check_free(string where, int wanted);
    logic [31:0] status;
    repeat (STATUS_LAG + 8) @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    if (status[26:16] != wanted || status[3:0] != model.open_count())
      bench_fail($sformatf("%s: STATUS %08h, expected %0d free blocks and %0d clusters open", where, status,
                           wanted, model.open_count()));
  endtask

  task automatic run_full_buffer();
    source_cluster big[8];
    source_cluster fill[8];
    logic [31:0]   status;
    int            held;
    start_run();
    write_register(ADDR_IDLE_LIMIT, 0);
    wait_cycles(SETTLE_CYCLES + 16);

    // every block in use
    for (int k = 0; k < 8; k++)
      big[k] = make_cluster(1 + k, 255);
    queue_pairs(big, 127);
    wait_sent(1000, "eight 254-cell clusters");
    check_free("eight 254-cell clusters", 1024 - model_blocks());
    for (int k = 0; k < 8; k += 2)
      push_beat(big[k].cells.pop_front(), big[k + 1].cells.pop_front());
    drain("every block in use");
    check_counters("every block in use");

    // Closed clusters behind the stalled sorter keep blocks that the open clusters alone could not fill.
    // They are spaced out to keep the queue of closed clusters short.
    sorter_mode = 2;
    held = 28;
    for (int i = 0; i < held; i++) begin
      push_beat(cell_of(20 + i, 1, 1));
      push_idle(15);
    end
    wait_sent(1000, "one-cell clusters");
    wait_cycles(64 * held + 2 * held);

    // free count at a quiet edge
    repeat (STATUS_LAG + 8) @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    fill_free = status[26:16];
    fill_watch = 1;
    wait_cycles(2);
    if (fill_free < 1024 - held || fill_free > 1019)
      bench_fail($sformatf("STATUS %08h behind %0d closed one-cell clusters, expected %0d to 1019 free blocks",
                           status, held, 1024 - held));

    // fill to the limit
    for (int k = 0; k < 8; k++)
      fill[k] = make_cluster(60 + k, 255);
    queue_pairs(fill, 127);
    for (int i = 0; i < 3000 && fill_observed < 0; i++)
      @(negedge clk);
    wait_cycles(200);
    check_free("buffer full", fill_free - int'(fill_used[fill_used.size() - 1]));
    wait_cycles(100);
    fill_watch = 0;
    $display("full buffer: F %0d before edge %0d, cell_ready fell at edge %0d, predicted %0d, %0d blocks stored",
             fill_free, fill_start, fill_observed, fill_predicted, fill_used[fill_used.size() - 1]);
    if (fill_observed < 0 || fill_predicted < 0)
      bench_fail($sformatf("no fall of cell_ready, observed %0d, predicted %0d", fill_observed, fill_predicted));

    // release and close
    sorter_mode = 0;
    for (int k = 0; k < 8; k += 2)
      push_beat(fill[k].cells.pop_front(), fill[k + 1].cells.pop_front());
    drain("full buffer");
    check_counters("full buffer");

    // one bank pair short
    // Clusters of one and two blocks alternate behind the stalled sorter. Start banks alternate in parity, so
    // every one-block cluster lies in the same bank pair, and the fill below empties that pair while the other
    // still has free blocks. Of 28 clusters the first six reach the record queues and 22 keep their blocks,
    // the most for which the list is known to go quiet.
    sorter_mode = 2;
    held = 28;
    for (int i = 0; i < held; i++) begin
      if (i % 2 == 0)
        push_beat(cell_of(120 + i, 1, 1));
      else
        queue_lone(make_cluster(120 + i, $urandom_range(4, 3)));
      push_idle(15);
    end
    wait_sent(1000, "clusters of one and two blocks");
    wait_cycles(64 * held + 4 * held);

    // free count at a quiet edge
    repeat (STATUS_LAG + 8) @(posedge hclk);
    ahb_read(ADDR_STATUS, status);
    fill_free = status[26:16];
    if (fill_free < 1024 - model_blocks() || status[3:0] != 0)
      bench_fail($sformatf("STATUS %08h behind %0d closed clusters of %0d blocks, expected at least %0d free blocks",
                           status, held, model_blocks(), 1024 - model_blocks()));
    fill_start = -1;
    fill_used.delete();
    fill_lanes.delete();
    fill_predicted = -1;
    fill_observed = -1;
    fill_bound = 1;
    fill_watch = 1;
    wait_cycles(2);

    // The fill ends once cell_ready has stayed low, because term C can stop it before term A does.
    for (int k = 0; k < 8; k++)
      fill[k] = make_cluster(200 + k, 255);
    queue_pairs_staggered(fill);
    for (int i = 0; i < 3000 && ready_low_run < 200; i++)
      @(negedge clk);
    check_free("one pair short", fill_free - int'(fill_used[fill_used.size() - 1]));
    wait_cycles(100);
    fill_watch = 0;
    fill_bound = 0;
    $display("one pair short: F %0d before edge %0d, cell_ready fell at edge %0d, term A at %0d, %0d blocks stored",
             fill_free, fill_start, fill_observed, fill_predicted, fill_used[fill_used.size() - 1]);
    if (fill_observed < 0)
      bench_fail("no fall of cell_ready with one bank pair short");

    // release and close
    sorter_mode = 0;
    for (int k = 0; k < 8; k += 2)
      push_beat(fill[k].cells.pop_front(), fill[k + 1].cells.pop_front());
    drain("one pair short");
    check_counters("one pair short");
  endtask

  // MAIN
  initial begin
    model = new(8);
    rst_n = 0;
    hresetn = 0;
    ahb_idle();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s", test);
    case (test)
      "workload":       begin watchdog_cycles = 60000;  run_workload();       end
      "latency":        begin watchdog_cycles = 10000;  run_latency();        end
      "core_reset":     begin watchdog_cycles = 30000;  run_core_reset();     end
      "fabric_reset":   begin watchdog_cycles = 60000;  run_fabric_reset();   end
      "malformed":      begin watchdog_cycles = 100000; run_malformed();      end
      "config":         begin watchdog_cycles = 40000;  run_config();         end
      "backpressure":   begin watchdog_cycles = 50000;  run_backpressure();   end
      "small_clusters": begin watchdog_cycles = 40000;  run_small_clusters(); end
      "lanes":          begin watchdog_cycles = 40000;  run_lanes();          end
      "partial":        begin watchdog_cycles = 60000;  run_partial();        end
      "idle":           begin watchdog_cycles = 10000;  run_idle();           end
      "full_buffer":    begin watchdog_cycles = 30000;  run_full_buffer();    end
      default: bench_fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
