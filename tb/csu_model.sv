package csu_model_pkg;

  // SIZES
  localparam int SLOTS = 8;
  localparam int MAX_CELLS = 255;
  localparam int LAYERS = 32;
  localparam int RECORD_W = 216;
  localparam int SETTLE_CYCLES = 40;           // a write reaches the core within 40 cycles
  localparam int IDLE_FREE_WINDOW = 4;         // edges in which an idle-closed slot may still look busy

  typedef bit [RECORD_W-1:0] record_t;

  typedef struct {
    int energy;
    int x;
    int y;
    int layer;
  } cell_t;

  typedef struct {
    int     threshold;
    int     valley;
    int     map_shift;
    int     lat_min;
    bit     sat_veto;
    longint cycle;                             // clk edge at which the write completed
  } setting_t;

  // CLUSTER
  class csu_cluster;
    int     tag;
    cell_t  cells[$];
    bit     truncated;
    bit     by_idle;
    int     idle;
    bit     touched;
    longint open_cycle;
    longint close_cycle;
    int     serial;
  endclass

  // REFERENCE MODEL AND SCOREBOARD
  class csu_model;

    int         map_side;
    setting_t   history[$];
    int         setting_pos;
    int         idle_limit;

    csu_cluster open_list[$];
    csu_cluster ordered[$];
    csu_cluster idle_pool[$];
    longint     idle_free_cycles[$];
    record_t    partial[int];
    longint     now;
    int         serial;

    // counters as the ingest sees them
    int         dropped;
    int         no_slot;
    int         truncated;
    int         clusters;
    int         idle_closes;
    int         matched;
    int         matched_setting[$];
    int         kinds[3];
    int         veto_trail[$];                 // setting used by each cluster that sat_veto decides, in close order
    int         saturated_clusters;
    int         truncated_clusters;

    int         errors;
    int         max_errors;

    function new(int side);
      setting_t reset_setting;
      map_side = side;
      reset_setting = '{threshold: 'h400, valley: 1, map_shift: 3, lat_min: 2, sat_veto: 0, cycle: 0};
      history.push_back(reset_setting);
      setting_pos = 0;
      idle_limit = 'h1000;
      max_errors = 8;
      kinds = '{0, 0, 0};
      saturated_clusters = 0;
      truncated_clusters = 0;
      clear_state();
    endfunction

    function void clear_state();
      open_list.delete();
      ordered.delete();
      idle_pool.delete();
      idle_free_cycles.delete();
      partial.delete();
      dropped = 0;
      no_slot = 0;
      truncated = 0;
      clusters = 0;
      idle_closes = 0;
      matched = 0;
      matched_setting.delete();
      veto_trail.delete();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL cycle %0d: %s", now, text);
    endfunction

    // CONFIGURATION HISTORY
    function void add_setting(int threshold, int valley, int map_shift, int lat_min, bit sat_veto, longint cycle);
      setting_t entry;
      entry.threshold = threshold & 'hffff;
      entry.valley = valley & 3;
      entry.map_shift = map_shift & 7;
      entry.lat_min = lat_min & 'hff;
      entry.sat_veto = sat_veto;
      entry.cycle = cycle;
      history.push_back(entry);
    endfunction

    function setting_t current_setting();
      return history[history.size() - 1];
    endfunction

    // A core reset loses every cluster and counter. The core then takes the register values again.
    function void core_reset(longint cycle);
      setting_t entry;
      entry = current_setting();
      entry.cycle = cycle;
      history.delete();
      history.push_back(entry);
      setting_pos = 0;
      clear_state();
    endfunction

    function int open_count();
      return open_list.size();
    endfunction

    function int outstanding();
      return ordered.size() + idle_pool.size() + partial.num();
    endfunction

    function int find_open(int tag);
      foreach (open_list[i])
        if (open_list[i].tag == tag)
          return i;
      return -1;
    endfunction

    // INGEST
    function void close_cluster(int index, bit is_truncated, bit is_idle);
      csu_cluster c;
      c = open_list[index];
      open_list.delete(index);
      c.truncated = is_truncated;
      c.by_idle = is_idle;
      c.close_cycle = now;
      clusters++;
      if (is_truncated)
        truncated++;
      if (is_idle) begin
        idle_closes++;
        idle_pool.push_back(c);
        idle_free_cycles.push_back(now);
      end else begin
        ordered.push_back(c);
      end
    endfunction

    function void open_cluster(bit [49:0] lane);
      csu_cluster c;
      c = new();
      c.tag = lane[46:39];
      c.cells.push_back(unpack_cell(lane));
      c.truncated = 0;
      c.by_idle = 0;
      c.idle = 0;
      c.touched = 1;
      c.open_cycle = now;
      c.serial = serial++;
      open_list.push_back(c);
    endfunction

    function cell_t unpack_cell(bit [49:0] lane);
      cell_t result;
      result.energy = int'(lane[15:0]);
      result.x = int'($signed(lane[24:16]));
      result.y = int'($signed(lane[33:25]));
      result.layer = int'(lane[38:34]);
      return result;
    endfunction

    // A first cell in the other lane may take the slot that this lane frees
    function bit frees_slot(bit [49:0] lane, bit [49:0] other);
      int index;
      if (!lane[49])
        return 0;
      if (lane[46:39] == other[46:39])
        return 0;
      index = find_open(lane[46:39]);
      if (index < 0)
        return 0;
      if (lane[48])
        return 1;
      return !lane[47] && open_list[index].cells.size() == MAX_CELLS - 1;
    endfunction

    function void check_idle_hazard();
      int recent;
      recent = 0;
      foreach (idle_free_cycles[i])
        if (now - idle_free_cycles[i] < IDLE_FREE_WINDOW)
          recent++;
      if (open_list.size() < SLOTS && open_list.size() + recent >= SLOTS)
        fail("stimulus needs a slot that an idle close may not have freed yet");
    endfunction

    function void apply_lane(bit [49:0] lane, bit spare_slot);
      int  index;
      bit  first;
      bit  last;
      csu_cluster c;
      if (!lane[49])
        return;
      first = lane[47];
      last = lane[48];
      index = find_open(lane[46:39]);

      if (first && index >= 0) begin
        close_cluster(index, 1, 0);
        if (last)
          dropped++;
        else
          open_cluster(lane);
      end else if (first) begin
        check_idle_hazard();
        if (open_list.size() < SLOTS || spare_slot) begin
          open_cluster(lane);
          if (last)
            close_cluster(open_list.size() - 1, 0, 0);
        end else begin
          dropped++;
          no_slot++;
        end
      end else if (index < 0) begin
        dropped++;
      end else begin
        c = open_list[index];
        c.cells.push_back(unpack_cell(lane));
        c.idle = 0;
        c.touched = 1;
        if (last)
          close_cluster(index, 0, 0);
        else if (c.cells.size() == MAX_CELLS)
          close_cluster(index, 1, 0);
      end
    endfunction

    // One rising edge of clk: the ready level at that edge and the transfer, if any
    function void clock(bit ready, bit transfer, bit [99:0] data, longint cycle);
      bit spare;
      now = cycle;
      while (idle_free_cycles.size() > 0 && now - idle_free_cycles[0] >= IDLE_FREE_WINDOW)
        void'(idle_free_cycles.pop_front());
      foreach (open_list[i])
        open_list[i].touched = 0;

      if (transfer) begin
        spare = frees_slot(data[99:50], data[49:0]);
        apply_lane(data[49:0], spare);
        apply_lane(data[99:50], 0);
      end

      if (ready && idle_limit != 0) begin
        for (int i = open_list.size() - 1; i >= 0; i--) begin
          if (!open_list[i].touched) begin
            open_list[i].idle++;
            if (open_list[i].idle >= idle_limit)
              close_cluster(i, 1, 1);
          end
        end
      end
    endfunction

    // PROCESSING
    function automatic int floor_shift(int value, int shift);
      return value >>> shift;
    endfunction

    function automatic void evaluate(csu_cluster c, setting_t s, output record_t records[2],
                                     output int count, output int kind, output bit saturated);
      longint profile[LAYERS];
      int     hits[];
      int     side;
      int     half;
      int     seed_x;
      int     seed_y;
      int     maxima[$];
      int     peak_a;
      int     peak_b;
      int     valley_level;
      int     split_layer;
      int     low;
      int     high;
      bit     longitudinal;
      bit     lateral;
      int     bin_a;
      int     bin_b;
      longint centre_ax;
      longint centre_ay;
      longint centre_bx;
      longint centre_by;
      longint sum_e[2];
      longint sum_ex[2];
      longint sum_ey[2];
      longint sum_ez[2];
      longint sum_er2[2];
      longint sum_ez2[2];
      int     cells[2];
      int     limit;

      side = map_side;
      half = side / 2;
      seed_x = c.cells[0].x;
      seed_y = c.cells[0].y;
      hits = new[side * side];
      foreach (hits[i])
        hits[i] = 0;
      foreach (profile[z])
        profile[z] = 0;

      // pass 1 profiles
      foreach (c.cells[i]) begin
        int column;
        int row;
        profile[c.cells[i].layer] += c.cells[i].energy;
        column = floor_shift(c.cells[i].x - seed_x, s.map_shift) + half;
        row = floor_shift(c.cells[i].y - seed_y, s.map_shift) + half;
        if (column >= 0 && column < side && row >= 0 && row < side)
          hits[row * side + column]++;
      end
      saturated = 0;
      foreach (profile[z]) begin
        if (profile[z] > 65535) begin
          profile[z] = 65535;
          saturated = 1;
        end
      end

      // longitudinal test
      maxima.delete();
      for (int z = 0; z < LAYERS; z++) begin
        if (profile[z] > s.threshold
            && (z == 0 || profile[z] > profile[z-1])
            && (z == LAYERS - 1 || profile[z] >= profile[z+1]))
          maxima.push_back(z);
      end
      longitudinal = 0;
      split_layer = 0;
      if (maxima.size() >= 2 && s.valley != 0) begin
        peak_a = maxima[0];
        foreach (maxima[i])
          if (profile[maxima[i]] > profile[peak_a])
            peak_a = maxima[i];
        peak_b = -1;
        foreach (maxima[i])
          if (maxima[i] != peak_a && (peak_b < 0 || profile[maxima[i]] > profile[peak_b]))
            peak_b = maxima[i];
        low = peak_a < peak_b ? peak_a : peak_b;
        high = peak_a < peak_b ? peak_b : peak_a;
        valley_level = 65536;
        for (int z = low + 1; z < high; z++) begin
          if (profile[z] < valley_level) begin
            valley_level = int'(profile[z]);
            split_layer = z;
          end
        end
        longitudinal = valley_level <= ((profile[peak_a] < profile[peak_b] ? profile[peak_a] : profile[peak_b])
                                        >> s.valley);
      end
      if (saturated && s.sat_veto)
        longitudinal = 0;

      // lateral test
      limit = s.lat_min < 1 ? 1 : s.lat_min;
      maxima.delete();
      for (int i = 0; i < side * side; i++) begin
        bit is_max;
        is_max = hits[i] >= limit;
        for (int dr = -1; dr <= 1; dr++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            int r;
            int col;
            int j;
            r = i / side + dr;
            col = i % side + dc;
            if ((dr != 0 || dc != 0) && r >= 0 && r < side && col >= 0 && col < side) begin
              j = r * side + col;
              if (j < i && !(hits[i] > hits[j]))
                is_max = 0;
              if (j > i && !(hits[i] >= hits[j]))
                is_max = 0;
            end
          end
        end
        if (is_max)
          maxima.push_back(i);
      end
      lateral = maxima.size() >= 2;
      bin_a = 0;
      bin_b = 0;
      if (lateral) begin
        bin_a = maxima[0];
        foreach (maxima[i])
          if (hits[maxima[i]] > hits[bin_a])
            bin_a = maxima[i];
        bin_b = -1;
        foreach (maxima[i])
          if (maxima[i] != bin_a && (bin_b < 0 || hits[maxima[i]] > hits[bin_b]))
            bin_b = maxima[i];
      end

      // bin centres in doubled coordinates
      centre_ax = 2 * seed_x + (2 * (bin_a % side - half) + 1) * (longint'(1) << s.map_shift) - 1;
      centre_ay = 2 * seed_y + (2 * (bin_a / side - half) + 1) * (longint'(1) << s.map_shift) - 1;
      centre_bx = 2 * seed_x + (2 * (bin_b % side - half) + 1) * (longint'(1) << s.map_shift) - 1;
      centre_by = 2 * seed_y + (2 * (bin_b / side - half) + 1) * (longint'(1) << s.map_shift) - 1;

      kind = lateral ? 2 : (longitudinal ? 1 : 0);

      // pass 2 assignment and moments
      for (int k = 0; k < 2; k++) begin
        sum_e[k] = 0;
        sum_ex[k] = 0;
        sum_ey[k] = 0;
        sum_ez[k] = 0;
        sum_er2[k] = 0;
        sum_ez2[k] = 0;
        cells[k] = 0;
      end
      foreach (c.cells[i]) begin
        int     sub;
        longint e;
        longint x;
        longint y;
        longint z;
        longint distance_a;
        longint distance_b;
        e = c.cells[i].energy;
        x = c.cells[i].x;
        y = c.cells[i].y;
        z = c.cells[i].layer;
        sub = 0;
        if (kind == 2) begin
          distance_a = (2 * x - centre_ax) * (2 * x - centre_ax) + (2 * y - centre_ay) * (2 * y - centre_ay);
          distance_b = (2 * x - centre_bx) * (2 * x - centre_bx) + (2 * y - centre_by) * (2 * y - centre_by);
          sub = distance_a <= distance_b ? 0 : 1;
        end else if (kind == 1) begin
          sub = z <= split_layer ? 0 : 1;
        end
        cells[sub]++;
        sum_e[sub] += e;
        sum_ex[sub] += e * x;
        sum_ey[sub] += e * y;
        sum_ez[sub] += e * z;
        sum_er2[sub] += e * (x * x + y * y);
        sum_ez2[sub] += e * z * z;
      end

      // records
      count = kind == 0 ? 1 : 2;
      for (int k = 0; k < 2; k++) begin
        record_t r;
        r = '0;
        r[7:0] = c.tag[7:0];
        r[8] = k[0];
        r[9] = (k == count - 1);
        r[11:10] = kind[1:0];
        r[12] = c.truncated;
        r[13] = saturated;
        r[21:14] = cells[k][7:0];
        r[45:22] = sum_e[k][23:0];
        r[78:46] = sum_ex[k][32:0];
        r[111:79] = sum_ey[k][32:0];
        r[140:112] = sum_ez[k][28:0];
        r[181:141] = sum_er2[k][40:0];
        r[215:182] = sum_ez2[k][33:0];
        if (sum_e[k] >= (longint'(1) << 24) || sum_ez[k] >= (longint'(1) << 29)
            || sum_er2[k] >= (longint'(1) << 41) || sum_ez2[k] >= (longint'(1) << 34)
            || sum_ex[k] >= (longint'(1) << 32) || sum_ex[k] < -(longint'(1) << 32)
            || sum_ey[k] >= (longint'(1) << 32) || sum_ey[k] < -(longint'(1) << 32))
          fail($sformatf("model sum exceeds its field, tag %0d", c.tag));
        if (kind != 0 && cells[k] == 0)
          fail($sformatf("model split left subcluster %0d empty, tag %0d", k, c.tag));
        records[k] = r;
      end
    endfunction

    // RECORD CHECK
    function string describe(record_t r);
      string head;
      head = $sformatf("tag %0d index %0d last %0d kind %0d trunc %0d sat %0d n %0d",
                       r[7:0], r[8], r[9], r[11:10], r[12], r[13], r[21:14]);
      return $sformatf("%s e %0d ex %0d ey %0d ez %0d er2 %0d ez2 %0d", head, r[45:22],
                       $signed(r[78:46]), $signed(r[111:79]), r[140:112], r[181:141], r[215:182]);
    endfunction

    function int required_setting(csu_cluster c);
      int index;
      index = 0;
      foreach (history[i])
        if (history[i].cycle + SETTLE_CYCLES <= c.close_cycle)
          index = i;
      return index;
    endfunction

    // A cluster counts when its kind under the setting changes with sat_veto alone
    function bit veto_decides(csu_cluster c, setting_t s);
      record_t records[2];
      int      count;
      int      kind;
      int      other_kind;
      bit      saturated;
      evaluate(c, s, records, count, kind, saturated);
      s.sat_veto = !s.sat_veto;
      evaluate(c, s, records, count, other_kind, saturated);
      return kind != other_kind;
    endfunction

    function int try_cluster(csu_cluster c, record_t got[$], int lowest);
      record_t wanted[2];
      int count;
      int kind;
      bit saturated;
      for (int i = lowest; i < history.size(); i++) begin
        evaluate(c, history[i], wanted, count, kind, saturated);
        if (count == got.size() && wanted[0] == got[0] && (count == 1 || wanted[1] == got[1]))
          return i;
      end
      return -1;
    endfunction

    function void report_mismatch(csu_cluster c, record_t got[$], int lowest);
      record_t wanted[2];
      int count;
      int kind;
      bit saturated;
      evaluate(c, history[lowest], wanted, count, kind, saturated);
      fail($sformatf("record mismatch, cluster %0d tag %0d, %0d cells, closed at %0d%s, setting %0d of %0d",
                     c.serial, c.tag, c.cells.size(), c.close_cycle, c.by_idle ? " by idle limit" : "",
                     lowest, history.size()));
      for (int k = 0; k < 2; k++) begin
        if (k < count)
          $display("  expected %s", describe(wanted[k]));
        if (k < got.size())
          $display("  received %s", describe(got[k]));
      end
    endfunction

    function void check_group(record_t got[$]);
      int tag;
      int lowest;
      int used;
      tag = got[0][7:0];
      if (got[0][11:10] < 3)
        kinds[got[0][11:10]]++;
      saturated_clusters += got[0][13];
      truncated_clusters += got[0][12];

      if (ordered.size() > 0 && ordered[0].tag == tag) begin
        lowest = required_setting(ordered[0]);
        if (lowest < setting_pos)
          lowest = setting_pos;
        used = try_cluster(ordered[0], got, lowest);
        if (used >= 0) begin
          setting_pos = used;
          matched_setting.push_back(used);
          if (veto_decides(ordered[0], history[used]))
            veto_trail.push_back(used);
          matched++;
          void'(ordered.pop_front());
          return;
        end
      end

      foreach (idle_pool[i]) begin
        if (idle_pool[i].tag == tag) begin
          used = try_cluster(idle_pool[i], got, required_setting(idle_pool[i]));
          if (used >= 0) begin
            matched++;
            idle_pool.delete(i);
            return;
          end
        end
      end

      if (ordered.size() > 0 && ordered[0].tag == tag) begin
        lowest = required_setting(ordered[0]);
        if (lowest < setting_pos)
          lowest = setting_pos;
        report_mismatch(ordered[0], got, lowest);
        void'(ordered.pop_front());
      end else if (ordered.size() > 0) begin
        fail($sformatf("record out of order: %s, next expected cluster %0d tag %0d closed at %0d",
                       describe(got[0]), ordered[0].serial, ordered[0].tag, ordered[0].close_cycle));
      end else begin
        fail($sformatf("unexpected record: %s", describe(got[0])));
      end
    endfunction

    // One record taken by the sorter at a rising edge
    function void take_record(record_t r, longint cycle);
      int tag;
      record_t group[$];
      now = cycle;
      tag = r[7:0];
      if (partial.num() > 0 && !partial.exists(tag) && idle_pool.size() == 0)
        fail($sformatf("record of another cluster between the two records of a split: %s", describe(r)));
      if (!r[9]) begin
        if (r[8])
          fail($sformatf("index 1 record without last: %s", describe(r)));
        else if (partial.exists(tag))
          fail($sformatf("second index 0 record before last: %s", describe(r)));
        else
          partial[tag] = r;
        return;
      end
      if (r[8]) begin
        if (!partial.exists(tag)) begin
          fail($sformatf("index 1 record without index 0: %s", describe(r)));
          return;
        end
        group.push_back(partial[tag]);
        partial.delete(tag);
      end else if (partial.exists(tag)) begin
        fail($sformatf("index 0 record after an unfinished split: %s", describe(r)));
        partial.delete(tag);
      end
      group.push_back(r);
      check_group(group);
    endfunction

  endclass

endpackage
