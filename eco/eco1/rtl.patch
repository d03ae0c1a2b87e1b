--- a/rtl/csu_ahb_regs.sv
+++ b/rtl/csu_ahb_regs.sv
@@ -86,6 +86,7 @@
   // CONFIGURATION REGISTERS
   // The reset values are taken through a net because Icarus cannot select a member of a struct parameter.
   cfg_t        reset_value;
+  logic        sat_veto;
   logic        enable;
   logic [15:0] threshold;
   logic [1:0]  valley;
@@ -122,7 +123,8 @@
   );
 
   always_ff @(posedge ctrl_gated_clk) begin
-    enable <= hresetn ? hwdata[0] : reset_value.enable;
+    enable   <= hresetn ? hwdata[0] : reset_value.enable;
+    sat_veto <= hresetn ? hwdata[1] : reset_value.sat_veto;
   end
 
   csu_clock_gate u_threshold_gate (
@@ -180,6 +182,7 @@
     lat_min <= hresetn ? hwdata[7:0] : reset_value.lat_min;
   end
 
+  assign cfg.sat_veto   = sat_veto;
   assign cfg.enable     = enable;
   assign cfg.threshold  = threshold;
   assign cfg.valley     = valley;
@@ -193,7 +196,7 @@
     read_data = '0;
     case (index)
       REG_ID:         read_data = ID;
-      REG_CTRL:       read_data[0] = enable;
+      REG_CTRL:       read_data[1:0] = {sat_veto, enable};
       REG_THRESHOLD:  read_data[15:0] = threshold;
       REG_VALLEY:     read_data[1:0] = valley;
       REG_MAP_SHIFT:  read_data[2:0] = map_shift;
--- a/rtl/csu_cluster_proc.sv
+++ b/rtl/csu_cluster_proc.sv
@@ -48,6 +48,7 @@
   logic signed [8:0]                 read_seed_x;
   logic signed [8:0]                 read_seed_y;
   logic                              read_saturated;
+  logic                              read_veto;
 
   // SPLIT TO PASS 2
   logic                              decision_valid;
@@ -93,6 +94,7 @@
     .valley          (cfg.valley),
     .map_shift       (cfg.map_shift),
     .lat_min         (cfg.lat_min),
+    .sat_veto        (cfg.sat_veto),
     .cluster_start   (cluster_start),
     .start_seed_x    (start_seed_x),
     .start_seed_y    (start_seed_y),
@@ -110,7 +112,8 @@
     .read_level      (read_level),
     .read_seed_x     (read_seed_x),
     .read_seed_y     (read_seed_y),
-    .read_saturated  (read_saturated)
+    .read_saturated  (read_saturated),
+    .read_veto       (read_veto)
   );
 
   csu_split #(
@@ -129,6 +132,7 @@
     .read_seed_x        (read_seed_x),
     .read_seed_y        (read_seed_y),
     .read_saturated     (read_saturated),
+    .read_veto          (read_veto),
     .capture_release    (capture_release),
     .decision_valid     (decision_valid),
     .decision_kind      (decision_kind),
--- a/rtl/csu_hist_ctrl.sv
+++ b/rtl/csu_hist_ctrl.sv
@@ -9,6 +9,7 @@
   input  logic [1:0]                        valley,
   input  logic [2:0]                        map_shift,
   input  logic [7:0]                        lat_min,
+  input  logic                              sat_veto,
 
   // CLUSTER START
   input  logic                              cluster_start,
@@ -32,7 +33,8 @@
   output logic [7:0]                        read_level,       // least count of a map maximum, at least 1
   output logic signed [8:0]                 read_seed_x,
   output logic signed [8:0]                 read_seed_y,
-  output logic                              read_saturated
+  output logic                              read_saturated,
+  output logic                              read_veto
 );
 
   localparam int SLOT_W = $clog2(HIST_DEPTH);
@@ -57,6 +59,7 @@
   logic signed [8:0] side_seed_x [HIST_DEPTH];
   logic signed [8:0] side_seed_y [HIST_DEPTH];
   logic              side_saturated [HIST_DEPTH];
+  logic              side_veto [HIST_DEPTH];
 
   for (genvar i = 0; i < HIST_DEPTH; i++) begin : g_side
     logic              start_clk;
@@ -68,6 +71,7 @@
     logic signed [8:0] seed_x;
     logic signed [8:0] seed_y;
     logic              saturated;
+    logic              stored_veto;
 
     csu_clock_gate u_gate_start (
       .clk         (clk),
@@ -90,6 +94,7 @@
       stored_level     <= (lat_min == '0) ? 8'd1 : lat_min;
       seed_x           <= start_seed_x;
       seed_y           <= start_seed_y;
+      stored_veto      <= sat_veto;
     end
 
     always_ff @(posedge snap_clk) begin
@@ -103,6 +108,7 @@
     assign side_seed_x[i]    = seed_x;
     assign side_seed_y[i]    = seed_y;
     assign side_saturated[i] = saturated;
+    assign side_veto[i]      = stored_veto;
   end
 
   // PORT SCHEDULE
@@ -185,6 +191,7 @@
   assign read_seed_x    = side_seed_x[read_slot_q];
   assign read_seed_y    = side_seed_y[read_slot_q];
   assign read_saturated = side_saturated[read_slot_q];
+  assign read_veto      = side_veto[read_slot_q];
 
   // HISTOGRAM BUFFER
   logic [5:0]        address;
--- a/rtl/csu_pkg.sv
+++ b/rtl/csu_pkg.sv
@@ -72,6 +72,7 @@
 
   // CONFIGURATION AND STATUS
   typedef struct packed {
+    logic        sat_veto;                     // ECO 1, top field so that the others keep their bits
     logic        enable;
     logic [15:0] threshold;
     logic [1:0]  valley;
@@ -80,8 +81,8 @@
     logic [7:0]  lat_min;
   } cfg_t;
 
-  // enable, threshold, valley, map_shift, idle_limit, lat_min
-  localparam cfg_t CFG_RESET = {1'b1, 16'd1024, 2'd1, 3'd3, 16'd4096, 8'd2};
+  // sat_veto, enable, threshold, valley, map_shift, idle_limit, lat_min
+  localparam cfg_t CFG_RESET = {1'b0, 1'b1, 16'd1024, 2'd1, 3'd3, 16'd4096, 8'd2};
 
   typedef struct packed {
     logic [3:0]  open_slots;
--- a/rtl/csu_split.sv
+++ b/rtl/csu_split.sv
@@ -19,6 +19,7 @@
   input  logic signed [8:0]   read_seed_x,
   input  logic signed [8:0]   read_seed_y,
   input  logic                read_saturated,
+  input  logic                read_veto,
   output logic                capture_release,
 
   // DECISIONS
@@ -85,6 +86,7 @@
   logic signed [8:0]                 cap_seed_x;
   logic signed [8:0]                 cap_seed_y;
   logic                              cap_saturated;
+  logic                              cap_veto;
   logic                              capture_full;
   logic                              cap_side_clk;
 
@@ -121,6 +123,7 @@
     cap_seed_x    <= read_seed_x;
     cap_seed_y    <= read_seed_y;
     cap_saturated <= read_saturated;
+    cap_veto      <= read_veto;
   end
 
   logic [LAYERS-1:0][15:0] profile;
@@ -356,7 +359,8 @@
       v0_between[z] <= (5'(z) > peak_a && 5'(z) < peak_b) || (5'(z) > peak_b && 5'(z) < peak_a);
     end
     v0_limit        <= peak_b_value >> cap_valley;
-    v0_longitudinal <= peak_b_value != '0 && cap_valley != '0;
+    // A clipped profile has no measured valley, so the veto fails the test (ECO 1).
+    v0_longitudinal <= peak_b_value != '0 && cap_valley != '0 && !(cap_veto && cap_saturated);
     v0_lateral      <= map_m4.b[13:6] != '0;
     v0_delta_col    <= 4'(col_b) - 4'(col_a);
     v0_delta_row    <= 4'(row_b) - 4'(row_a);
