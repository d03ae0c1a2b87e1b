// Processes each closed cluster from its two list walks to its subcluster records.
module csu_cluster_proc
  import csu_pkg::*;
#(
  parameter int MAP_SIDE = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  cfg_t                cfg,

  // WALKER STREAMS
  input  logic                p1_valid,
  input  beat_t               p1_beat,
  output logic                p1_credit,
  input  logic                p2_valid,
  input  beat_t               p2_beat,
  output logic                p2_credit,

  // SUBCLUSTER RECORDS
  output logic                sub_valid,
  input  logic                sub_ready,
  output logic [RECORD_W-1:0] sub_data,

  // STATUS
  output logic [15:0]         records
);

  // PASS 1 TO HISTOGRAM CONTROL
  logic                              slot_free;
  logic                              cluster_start;
  logic signed [8:0]                 start_seed_x;
  logic signed [8:0]                 start_seed_y;
  logic                              snap_load;
  logic [HIST_WORDS-1:0][HIST_W-1:0] snapshot;
  logic                              snap_saturated;
  logic                              cluster_done;

  // HISTOGRAM CONTROL TO SPLIT
  logic                              capture_ready;
  logic                              profile_release;
  logic                              read_valid;
  logic [1:0]                        read_word;
  logic [HIST_W-1:0]                 read_data;
  logic [15:0]                       read_threshold;
  logic [1:0]                        read_valley;
  logic [2:0]                        read_shift;
  logic [7:0]                        read_level;
  logic signed [8:0]                 read_seed_x;
  logic signed [8:0]                 read_seed_y;
  logic                              read_saturated;
  logic                              read_veto;

  // SPLIT TO PASS 2
  logic                              decision_valid;
  logic [1:0]                        decision_kind;
  logic [4:0]                        decision_layer;
  logic signed [3:0]                 decision_delta_col;
  logic signed [3:0]                 decision_delta_row;
  logic signed [11:0]                decision_mid_x;
  logic signed [11:0]                decision_mid_y;
  logic                              decision_saturated;
  logic                              decision_pop;

  // PASS 2 TO OUTPUT
  logic                              record_valid;
  record_t                           record;
  logic                              record_credit;

  csu_pass1 #(
    .MAP_SIDE (MAP_SIDE)
  ) u_pass1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .map_shift      (cfg.map_shift),
    .p1_valid       (p1_valid),
    .p1_beat        (p1_beat),
    .p1_credit      (p1_credit),
    .slot_free      (slot_free),
    .cluster_done   (cluster_done),
    .cluster_start  (cluster_start),
    .start_seed_x   (start_seed_x),
    .start_seed_y   (start_seed_y),
    .snap_load      (snap_load),
    .snapshot       (snapshot),
    .snap_saturated (snap_saturated)
  );

  csu_hist_ctrl u_hist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .threshold       (cfg.threshold),
    .valley          (cfg.valley),
    .map_shift       (cfg.map_shift),
    .lat_min         (cfg.lat_min),
    .sat_veto        (cfg.sat_veto),
    .cluster_start   (cluster_start),
    .start_seed_x    (start_seed_x),
    .start_seed_y    (start_seed_y),
    .slot_free       (slot_free),
    .snap_load       (snap_load),
    .snapshot        (snapshot),
    .snap_saturated  (snap_saturated),
    .capture_ready   (capture_ready),
    .profile_release (profile_release),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_data       (read_data),
    .read_threshold  (read_threshold),
    .read_valley     (read_valley),
    .read_shift      (read_shift),
    .read_level      (read_level),
    .read_seed_x     (read_seed_x),
    .read_seed_y     (read_seed_y),
    .read_saturated  (read_saturated),
    .read_veto       (read_veto)
  );

  csu_split #(
    .MAP_SIDE (MAP_SIDE)
  ) u_split (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .read_data          (read_data),
    .read_threshold     (read_threshold),
    .read_valley        (read_valley),
    .read_shift         (read_shift),
    .read_level         (read_level),
    .read_seed_x        (read_seed_x),
    .read_seed_y        (read_seed_y),
    .read_saturated     (read_saturated),
    .read_veto          (read_veto),
    .capture_ready      (capture_ready),
    .profile_release    (profile_release),
    .decision_valid     (decision_valid),
    .decision_kind      (decision_kind),
    .decision_layer     (decision_layer),
    .decision_delta_col (decision_delta_col),
    .decision_delta_row (decision_delta_row),
    .decision_mid_x     (decision_mid_x),
    .decision_mid_y     (decision_mid_y),
    .decision_saturated (decision_saturated),
    .decision_pop       (decision_pop)
  );

  csu_pass2 u_pass2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .p2_valid           (p2_valid),
    .p2_beat            (p2_beat),
    .p2_credit          (p2_credit),
    .decision_valid     (decision_valid),
    .decision_kind      (decision_kind),
    .decision_layer     (decision_layer),
    .decision_delta_col (decision_delta_col),
    .decision_delta_row (decision_delta_row),
    .decision_mid_x     (decision_mid_x),
    .decision_mid_y     (decision_mid_y),
    .decision_saturated (decision_saturated),
    .decision_pop       (decision_pop),
    .record_valid       (record_valid),
    .record             (record),
    .record_credit      (record_credit),
    .cluster_done       (cluster_done)
  );

  csu_out u_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record        (record),
    .record_credit (record_credit),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_data      (sub_data),
    .records       (records)
  );

endmodule
