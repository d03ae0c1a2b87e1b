// Shared sizes, record layouts and configuration of the cluster splitting unit.
package csu_pkg;

  // CELL STREAM
  localparam int LANES = 2;
  localparam int LANE_W = 50;
  localparam int CELL_W = 39;

  typedef struct packed {
    logic [4:0]        layer;
    logic signed [8:0] y;
    logic signed [8:0] x;
    logic [15:0]       energy;
  } cell_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic       first;
    logic [7:0] tag;
    cell_t      payload;
  } lane_t;

  // CELL-LIST BUFFER
  localparam int SLOTS = 8;
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int ROW_W = 8;
  localparam int BLOCK_W = 10;                 // bank [9:8], row [7:0]
  localparam int BLOCKS = BANKS * BANK_ROWS;
  localparam int WORD_W = 128;
  localparam int MAX_CELLS = 255;
  localparam int WRITE_DEPTH = 4;              // blocks per bank write queue

  // Block word: cell a [38:0], cell b [77:39], next block [87:78], cell b valid [88], zero above
  typedef struct packed {
    logic [38:0]        unused;
    logic               b_valid;
    logic [BLOCK_W-1:0] next;
    cell_t              b;
    cell_t              a;
  } block_t;

  // Closed cluster, as it leaves the ingest
  typedef struct packed {
    logic [7:0]         tag;
    logic [7:0]         count;                 // cells, 1 to 255
    logic               truncated;
    logic signed [8:0]  seed_x;
    logic signed [8:0]  seed_y;
    logic [BLOCK_W-1:0] head0;                 // newest block of chain 0
    logic [BLOCK_W-1:0] head1;                 // newest block of chain 1, unused below 2 blocks
  } desc_t;

  // Walker to pass 1 and pass 2, one block a beat, newest block first
  localparam int BEAT_CREDITS = 6;

  typedef struct packed {
    logic   first;                             // first beat of the cluster
    logic   last;                              // last beat of the cluster
    logic   b_valid;
    cell_t  b;
    cell_t  a;
    desc_t  desc;
  } beat_t;

  // HISTOGRAM BUFFER
  localparam int LAYERS = 32;
  localparam int HIST_WORDS = 4;
  localparam int HIST_DEPTH = 16;
  localparam int HIST_W = 256;

  // CONFIGURATION AND STATUS
  typedef struct packed {
    logic        sat_veto;                     // top field, so that the others keep their bits
    logic        enable;
    logic [15:0] threshold;
    logic [1:0]  valley;
    logic [2:0]  map_shift;
    logic [15:0] idle_limit;
    logic [7:0]  lat_min;
  } cfg_t;

  // sat_veto, enable, threshold, valley, map_shift, idle_limit, lat_min
  localparam cfg_t CFG_RESET = {1'b0, 1'b1, 16'd1024, 2'd1, 3'd3, 16'd4096, 8'd2};

  typedef struct packed {
    logic [3:0]  open_slots;
    logic [10:0] free_blocks;
    logic [15:0] dropped;
    logic [15:0] no_slot;
    logic [15:0] truncated;
    logic [15:0] clusters;
    logic [15:0] records;
  } status_t;

  // SUBCLUSTER RECORD
  localparam int RECORD_W = 216;

  typedef struct packed {
    logic [33:0]        sum_ez2;
    logic [40:0]        sum_er2;
    logic [28:0]        sum_ez;
    logic signed [32:0] sum_ey;
    logic signed [32:0] sum_ex;
    logic [23:0]        sum_e;
    logic [7:0]         count;
    logic               saturated;
    logic               truncated;
    logic [1:0]         kind;                  // 0 none, 1 longitudinal, 2 lateral
    logic               last;
    logic               index;
    logic [7:0]         tag;
  } record_t;

  localparam logic [1:0] SPLIT_NONE = 2'd0;
  localparam logic [1:0] SPLIT_LONG = 2'd1;
  localparam logic [1:0] SPLIT_LAT  = 2'd2;

endpackage
