--- a/tb/csu_model.sv
+++ b/tb/csu_model.sv
@@ -22,6 +22,7 @@
     int     valley;
     int     map_shift;
     int     lat_min;
+    bit     sat_veto;
     longint cycle;                             // clk edge at which the write completed
   } setting_t;
 
@@ -63,6 +64,7 @@
     int         matched;
     int         matched_setting[$];
     int         kinds[3];
+    int         veto_trail[$];                 // setting used by each cluster that sat_veto decides, in close order
     int         saturated_clusters;
     int         truncated_clusters;
 
@@ -72,7 +74,7 @@
     function new(int side);
       setting_t reset_setting;
       map_side = side;
-      reset_setting = '{threshold: 'h400, valley: 1, map_shift: 3, lat_min: 2, cycle: 0};
+      reset_setting = '{threshold: 'h400, valley: 1, map_shift: 3, lat_min: 2, sat_veto: 0, cycle: 0};
       history.push_back(reset_setting);
       setting_pos = 0;
       idle_limit = 'h1000;
@@ -96,6 +98,7 @@
       idle_closes = 0;
       matched = 0;
       matched_setting.delete();
+      veto_trail.delete();
     endfunction
 
     function void fail(string text);
@@ -105,12 +108,13 @@
     endfunction
 
     // CONFIGURATION HISTORY
-    function void add_setting(int threshold, int valley, int map_shift, int lat_min, longint cycle);
+    function void add_setting(int threshold, int valley, int map_shift, int lat_min, bit sat_veto, longint cycle);
       setting_t entry;
       entry.threshold = threshold & 'hffff;
       entry.valley = valley & 3;
       entry.map_shift = map_shift & 7;
       entry.lat_min = lat_min & 'hff;
+      entry.sat_veto = sat_veto;
       entry.cycle = cycle;
       history.push_back(entry);
     endfunction
@@ -376,6 +380,8 @@
         longitudinal = valley_level <= ((profile[peak_a] < profile[peak_b] ? profile[peak_a] : profile[peak_b])
                                         >> s.valley);
       end
+      if (saturated && s.sat_veto)
+        longitudinal = 0;
 
       // lateral test
       limit = s.lat_min < 1 ? 1 : s.lat_min;
@@ -510,6 +516,19 @@
       return index;
     endfunction
 
+    // A cluster counts when its kind under the setting changes with sat_veto alone
+    function bit veto_decides(csu_cluster c, setting_t s);
+      record_t records[2];
+      int      count;
+      int      kind;
+      int      other_kind;
+      bit      saturated;
+      evaluate(c, s, records, count, kind, saturated);
+      s.sat_veto = !s.sat_veto;
+      evaluate(c, s, records, count, other_kind, saturated);
+      return kind != other_kind;
+    endfunction
+
     function int try_cluster(csu_cluster c, record_t got[$], int lowest);
       record_t wanted[2];
       int count;
@@ -558,6 +577,8 @@
         if (used >= 0) begin
           setting_pos = used;
           matched_setting.push_back(used);
+          if (veto_decides(ordered[0], history[used]))
+            veto_trail.push_back(used);
           matched++;
           void'(ordered.pop_front());
           return;
--- a/tb/csu_tb.sv
+++ b/tb/csu_tb.sv
@@ -405,7 +405,7 @@
   task automatic write_register(logic [11:0] address, int value);
     ahb_write(address, value);
     case (address)
-      ADDR_CTRL:       reg_ctrl = value & 1;
+      ADDR_CTRL:       reg_ctrl = value & 3;
       ADDR_THRESHOLD:  reg_threshold = value & 'hffff;
       ADDR_VALLEY:     reg_valley = value & 3;
       ADDR_MAP_SHIFT:  reg_map_shift = value & 7;
@@ -419,7 +419,7 @@
   endtask
 
   function automatic void note_setting();
-    model.add_setting(reg_threshold, reg_valley, reg_map_shift, reg_lat_min, edge_count + 1);
+    model.add_setting(reg_threshold, reg_valley, reg_map_shift, reg_lat_min, reg_ctrl[1], edge_count + 1);
   endfunction
 
   task automatic check_registers();
@@ -490,6 +490,40 @@
     return value > 65535 ? 65535 : int'(value);
   endfunction
 
+  // SAT_VETO TRAIL
+  function automatic int veto_count(int from, bit sat_veto);
+    int total;
+    total = 0;
+    for (int i = from; i < model.veto_trail.size(); i++)
+      if (model.history[model.veto_trail[i]].sat_veto == sat_veto)
+        total++;
+    return total;
+  endfunction
+
+  function automatic int veto_switches(int from);
+    int total;
+    total = 0;
+    for (int i = from + 1; i < model.veto_trail.size(); i++)
+      if (model.history[model.veto_trail[i]].sat_veto != model.history[model.veto_trail[i - 1]].sat_veto)
+        total++;
+    return total;
+  endfunction
+
+  // The bench cannot see when a cluster enters pass 1, so it takes any single switch in close order.
+  function automatic void check_veto_switch(int from, bit initial_veto, int least, string where);
+    int switches;
+    bit leading;
+    switches = veto_switches(from);
+    leading = model.veto_trail.size() > from ? model.history[model.veto_trail[from]].sat_veto : initial_veto;
+    $display("%s: %0d saturated clusters with sat_veto %0d, then %0d with %0d, %0d switches", where,
+             veto_count(from, initial_veto), initial_veto, veto_count(from, !initial_veto), !initial_veto,
+             switches);
+    if (leading != initial_veto || switches != 1 || veto_count(from, initial_veto) < least
+        || veto_count(from, !initial_veto) < least)
+      bench_fail($sformatf("%s: expected one switch of sat_veto from %0d to %0d and %0d clusters each side",
+                           where, initial_veto, !initial_veto, least));
+  endfunction
+
   // WAITS
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
@@ -648,6 +682,21 @@
       beat_queue.push_back({1'b0, 100'b0});
   endfunction
 
+  // A size of 0 in a size list stands for a saturated cluster with a layer split
+  function automatic source_cluster sized_cluster(int tag, int size, int shape);
+    return size == 0 ? make_saturated(tag, 0) : make_cluster(tag, size, shape);
+  endfunction
+
+  function automatic void mix_saturated(ref int sizes[$], input int every);
+    int mixed[$];
+    foreach (sizes[i]) begin
+      mixed.push_back(sizes[i]);
+      if (i % every == every - 1)
+        mixed.push_back(0);
+    end
+    sizes = mixed;
+  endfunction
+
   // Clusters of the given sizes, `open` at a time, cells picked at random among the open clusters.
   // idle_odds of n leaves each cycle idle with probability n/(n+1).
   function automatic void queue_clusters(int sizes[$], int open, int idle_odds = 0, int shape = -1);
@@ -655,7 +704,7 @@
     int next;
     next = 0;
     while (active.size() < open && next < sizes.size()) begin
-      active.push_back(make_cluster(new_tag(active), sizes[next], shape));
+      active.push_back(sized_cluster(new_tag(active), sizes[next], shape));
       next++;
     end
     while (active.size() > 0) begin
@@ -668,7 +717,7 @@
           lanes[lane] = active[pick].cells.pop_front();
           if (active[pick].cells.size() == 0) begin
             if (next < sizes.size()) begin
-              active[pick] = make_cluster(new_tag(active), sizes[next], shape);
+              active[pick] = sized_cluster(new_tag(active), sizes[next], shape);
               next++;
             end else begin
               active.delete(pick);
@@ -735,6 +784,60 @@
     return c;
   endfunction
 
+  // Two layer peaks over an empty or shallow valley, the one that the seed opens clipped. The cells lie in the
+  // seed bin, or every other one in a second map maximum three or four bins away.
+  function automatic source_cluster make_saturated(int tag, bit two_maxima);
+    source_cluster c;
+    int            seed_x;
+    int            seed_y;
+    int            layer_low;
+    int            layer_high;
+    int            clipped;
+    int            other;
+    int            valley;
+    int            step;
+    int            energies[$];
+    int            layers[$];
+    c = new();
+    seed_x = $urandom_range(400) - 200;
+    seed_y = $urandom_range(400) - 200;
+    layer_low = $urandom_range(12, 1);
+    layer_high = layer_low + $urandom_range(14, 4);
+    clipped = $urandom_range(1) ? layer_low : layer_high;
+    other = clipped == layer_low ? layer_high : layer_low;
+    valley = $urandom_range(layer_high - 1, layer_low + 1);
+
+    // Valley cells stay below every threshold in use, so they never form a layer maximum.
+    repeat (4) begin
+      energies.push_back($urandom_range(65535, 20000));
+      layers.push_back(clipped);
+    end
+    repeat ($urandom_range(4, 2)) begin
+      energies.push_back($urandom_range(15000, 3000));
+      layers.push_back(other);
+    end
+    repeat ($urandom_range(2)) begin
+      energies.push_back($urandom_range(200, 1));
+      layers.push_back(valley);
+    end
+
+    step = 1 << reg_map_shift;
+    foreach (energies[i]) begin
+      int x;
+      int y;
+      x = seed_x;
+      y = seed_y;
+      if (i > 0) begin
+        x += $urandom_range(step - 1);
+        y += $urandom_range(step - 1);
+        if (two_maxima && i % 2 == 1)
+          x -= (model.map_side / 2) * step;
+      end
+      c.cells.push_back(pack_lane(energies[i], x, y, layers[i], tag, i == 0, i == energies.size() - 1));
+    end
+    return c;
+  endfunction
+
   function automatic int planned_kind(source_cluster source);
     csu_cluster c;
     record_t    records[2];
@@ -861,6 +964,7 @@
     logic [31:0] clusters_during;
     longint      release_edge;
     start_run();
+    write_register(ADDR_CTRL, 3);
     configure('h300, 2, 2, 3, 'h800);
 
     // rst_n alone in mid-traffic
@@ -892,6 +996,7 @@
     flush_source();
     sizes.delete();
     uniform_sizes(sizes, 4000, 8, 255);
+    mix_saturated(sizes, 2);
     queue_clusters(sizes, 8);
     watch_first_ready = 1;
     @(posedge clk);
@@ -911,6 +1016,9 @@
     foreach (model.matched_setting[i])
       if (model.matched_setting[i] != 0)
         bench_fail("a cluster after rst_n did not use the written setting");
+    $display("core reset: %0d saturated clusters under sat_veto", veto_count(0, 1));
+    if (veto_count(0, 1) < 8)
+      bench_fail("too few saturated clusters checked under sat_veto after rst_n");
     check_counters("after rst_n");
   endtask
 
@@ -919,10 +1027,16 @@
     longint      cells_at_reset;
     int          settings_before;
     int          after_switch;
+    int          trail_start;
+    int          veto_setting;
+    int          before_switch;
+    longint      cells_before;
     start_run();
+    write_register(ADDR_CTRL, 3);
     configure('h200, 2, 2, 3, 'h2000);
 
     uniform_sizes(sizes, 9000, 8, 255);
+    mix_saturated(sizes, 1);
     queue_clusters(sizes, 8);
     while (accepted_cells < 3000)
       @(negedge clk);
@@ -933,6 +1047,7 @@
     cells_at_reset = accepted_cells;
     @(negedge hclk);
     ahb_expect(ADDR_THRESHOLD, 0);
+    ahb_expect(ADDR_CTRL, 0);
     ahb_write(ADDR_THRESHOLD, 'h123);
     ahb_expect(ADDR_ID, 0);
     ahb_expect(ADDR_RECORDS, 0);
@@ -978,7 +1093,44 @@
              model.matched - after_switch, after_switch);
     if (after_switch < 4)
       bench_fail("too few clusters checked under the reset values");
+    check_veto_switch(0, 1, 4, "first hresetn");
     check_counters("after hresetn");
+
+    // hresetn with sat_veto set, and CTRL written and read in the first cycle after
+    trail_start = model.veto_trail.size();
+    write_register(ADDR_CTRL, 3);
+    wait_cycles(SETTLE_CYCLES + 16);
+    sizes.delete();
+    uniform_sizes(sizes, 3000, 8, 120);
+    mix_saturated(sizes, 1);
+    cells_before = accepted_cells;
+    queue_clusters(sizes, 8);
+    while (accepted_cells < cells_before + 1200)
+      @(negedge clk);
+    @(negedge hclk);
+    hresetn = 0;
+    repeat (120) @(negedge hclk);
+    ahb_write_read(ADDR_CTRL, 3, 3, 1);
+
+    // The reset values still go to the core ahead of the write, and a cluster may enter pass 1 between the two.
+    reg_ctrl = 1;
+    note_setting();
+    reg_ctrl = 3;
+    note_setting();
+    veto_setting = model.history.size() - 1;
+    check_registers();
+    drain("hresetn with sat_veto set");
+
+    after_switch = 0;
+    for (int i = trail_start; i < model.veto_trail.size(); i++)
+      if (model.veto_trail[i] == veto_setting)
+        after_switch++;
+    before_switch = veto_count(trail_start, 1) - after_switch;
+    $display("hresetn with sat_veto set: %0d saturated clusters before, %0d with the reset values, %0d after",
+             before_switch, veto_count(trail_start, 0), after_switch);
+    if (before_switch < 4 || after_switch < 4)
+      bench_fail("too few saturated clusters checked around hresetn with sat_veto set");
+    check_counters("hresetn with sat_veto set");
   endtask
 
   task automatic run_malformed();
@@ -1148,6 +1300,8 @@
     logic [11:0] unmapped[5] = '{12'h01C, 12'h03C, 12'h040, 12'h400, 12'hFFC};
     int          sizes[$];
     longint      cells_at_disable;
+    longint      cells_before;
+    int          trail_start;
     start_run();
 
     // reset values
@@ -1186,6 +1340,18 @@
     ahb_write_read(ADDR_LAT_MIN, 7, 7);
     reg_lat_min = 7;
     note_setting();
+
+    // CTRL bits
+    ahb_write_read(ADDR_CTRL, 32'hffff_ffff, 3);
+    reg_ctrl = 3;
+    note_setting();
+    check_registers();
+    ahb_write_read(ADDR_CTRL, 32'hffff_fffe, 2);
+    reg_ctrl = 2;
+    note_setting();
+    ahb_write_read(ADDR_CTRL, 32'hffff_fffd, 1);
+    reg_ctrl = 1;
+    note_setting();
     configure('h400, 1, 3, 2, 'h1000);
     check_registers();
 
@@ -1256,6 +1422,64 @@
       end
     join
     ahb_expect(ADDR_CTRL, 1);
+
+    // saturated clusters, sat_veto clear
+    configure('h400, 1, 3, 2, 'h1000);
+    check_veto_batch("sat_veto clear");
+
+    // sat_veto set under traffic
+    trail_start = model.veto_trail.size();
+    sizes.delete();
+    uniform_sizes(sizes, 6000, 8, 60);
+    mix_saturated(sizes, 1);
+    cells_before = accepted_cells;
+    queue_clusters(sizes, 8);
+    while (accepted_cells < cells_before + 3000)
+      @(negedge clk);
+    write_register(ADDR_CTRL, 3);
+    drain("sat_veto set under traffic");
+    check_veto_switch(trail_start, 0, 8, "sat_veto set under traffic");
+    check_veto_batch("sat_veto set");
+
+    // Both resets with sat_veto set. The mirror takes the reset values first, because the model copies the
+    // current setting when rst_n rises.
+    reg_ctrl = 1;
+    note_setting();
+    start_run();
+    check_registers();
+    check_veto_batch("sat_veto after both resets");
+    check_counters("sat_veto");
+  endtask
+
+  // Saturated clusters with a layer split, a third of them with two map maxima, and random clusters with
+  // layer groups, all checked against the kinds that the setting gives
+  task automatic check_veto_batch(string where);
+    source_cluster batch[$];
+    int            from;
+    int            unexpected;
+    bit            sat_veto;
+    sat_veto = reg_ctrl[1];
+    from = model.veto_trail.size();
+    unexpected = 0;
+    for (int i = 0; i < 48; i++) begin
+      source_cluster c;
+      if (i % 3 == 2) begin
+        batch.push_back(make_cluster(1 + i, $urandom_range(60, 8), 55 + i % 20));
+      end else begin
+        c = make_saturated(1 + i, i % 3 == 1);
+        if (planned_kind(c) != (i % 3 == 1 ? 2 : (sat_veto ? 0 : 1)))
+          unexpected++;
+        batch.push_back(c);
+      end
+    end
+    if (unexpected > 0)
+      bench_fail($sformatf("%s: %0d saturated clusters without the planned kind", where, unexpected));
+    queue_prepared(batch, 8);
+    drain(where);
+    $display("%s: %0d saturated clusters decided by sat_veto %0d", where, veto_count(from, sat_veto), sat_veto);
+    if (veto_count(from, sat_veto) < 16 || veto_count(from, !sat_veto) > 0)
+      bench_fail($sformatf("%s: %0d saturated clusters checked under sat_veto %0d, %0d under %0d", where,
+                           veto_count(from, sat_veto), sat_veto, veto_count(from, !sat_veto), !sat_veto));
   endtask
 
   task automatic run_backpressure();
