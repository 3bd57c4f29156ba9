// Sizes, beat layout and codes shared by the tile and the top
package rqd_pkg;

  // pivot stages per tile; the plan allows 3 to 5, and only 4 meets the latency limit
  localparam int STAGES = 4;

  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int TILES = TILE_ROWS * TILE_COLS;
  localparam int COLUMNS = TILES * STAGES;
  localparam int COEF_BEATS = (COLUMNS + 7) / 8;
  localparam int SYMBOL_BEATS = 8;
  localparam int ROW_BEATS = COEF_BEATS + SYMBOL_BEATS;

  localparam int INDEX_W = $clog2(ROW_BEATS);
  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int LENGTH_W = $clog2(COLUMNS + 1);
  localparam int TILE_INDEX_W = $clog2(TILES);

  // passing bus
  localparam int BUS_W = 576;
  localparam int BUS_SLICE_W = BUS_W / TILE_ROWS;

  // scan
  localparam int TILE_CHAINS = 10;
  localparam int TOP_CHAINS = 13;
  localparam int SCAN_PORTS = TILES * TILE_CHAINS + TOP_CHAINS;

  // credits
  localparam int ROW_CREDITS = 16;
  localparam int SYMBOL_CREDITS = 8;
  localparam int CREDIT_DELAY = 8;

  // row_type of a configuration packet; types 0 to 2 are rows
  localparam logic [1:0] ROW_CONFIG = 2'd3;

  // beat kinds on the chain
  typedef enum logic [2:0] {
    KIND_ROW = 3'd0,
    KIND_ABSORBED = 3'd1,
    KIND_SLOT = 3'd2,
    KIND_DRAIN = 3'd3,
    KIND_START = 3'd4
  } kind_t;

  // one chain beat, 82 bits at STAGES = 4
  typedef struct packed {
    logic valid;
    kind_t kind;
    logic [INDEX_W-1:0] index;
    logic coef;
    logic last;
    logic [COLUMN_W-1:0] column;
    logic flag;
    logic flush_end;
    logic [63:0] data;
  } beat_t;

  localparam int BEAT_W = $bits(beat_t);

  // output beat codes in bits 63:60
  localparam logic [3:0] CODE_HEADER = 4'h1;
  localparam logic [3:0] CODE_TRAILER = 4'h2;
  localparam logic [3:0] CODE_STATUS = 4'h3;

  // symbol status in trailer bits 17:16
  localparam logic [1:0] STATUS_SOLVED = 2'd0;
  localparam logic [1:0] STATUS_UNRESOLVED = 2'd1;
  localparam logic [1:0] STATUS_MISSING = 2'd2;

endpackage
