// ============================================================================
// mmtp_pkg.sv : sizes, formats and shared types
// ============================================================================

package mmtp_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
`ifdef MMTP_ROADS_PER_TILE
  localparam int ROADS_PER_TILE = `MMTP_ROADS_PER_TILE;
`else
  localparam int ROADS_PER_TILE = 25;
`endif
  localparam int NUM_TILES      = 16;
  localparam int NUM_LANES      = 8;
  localparam int TOTAL_ROADS    = NUM_TILES * ROADS_PER_TILE;
  localparam int SLOPE_BITS     = 13;
  localparam int SLOPE_CODES    = 1 << SLOPE_BITS;
  localparam int BIN_WIDTH      = (SLOPE_CODES + TOTAL_ROADS - 1) / TOTAL_ROADS;
  localparam int BIN_HALF       = BIN_WIDTH / 2;

  // --------------------------------------------------------------------------
  // Field widths
  // --------------------------------------------------------------------------
  localparam int STRIP_BITS  = 13;
  localparam int ROAD_BITS   = 9;
  localparam int OFFSET_BITS = 9;
  localparam int SUM_H_BITS  = 9;
  // A corrected offset lies in -(W + H) to 2W - 1 - H, so a sum of two lies
  // within +-4W, which SUM_S_BITS holds at every accepted size. A candidate's
  // horizontal sum has one own-bin offset, in -H to W - 1 - H, and at most
  // three others, so it lies within +-5W, which 9 bits hold up to W = 51.
  localparam int SUM_S_BITS  = $clog2(BIN_WIDTH) + 3;
  localparam int BCID_BITS   = 12;
  localparam int THR_BITS    = 3;
  localparam int BUS_BITS    = NUM_LANES * (1 + ROAD_BITS + OFFSET_BITS);

  // --------------------------------------------------------------------------
  // Crossing window
  // --------------------------------------------------------------------------
  localparam int WINDOW_CYCLES     = 34;
  localparam int MIN_WINDOW_CYCLES = 5;

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------
  // Cycles from bus_close at the tile pins to the first candidate slot at the
  // tile outputs. The top delays its crossing tag by the same amount.
  localparam int TILE_LATENCY = 7;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  localparam int NUM_TABLES      = 5;
  localparam int TABLE_RECIP_H   = 0;
  localparam int TABLE_RECIP_P   = 1;
  localparam int TABLE_ATAN_TH   = 2;
  localparam int TABLE_ATAN_PHI  = 3;
  localparam int TABLE_ATAN_DEF  = 4;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  localparam int TILE_CHAINS = 3;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_CHAINS = NUM_TILES * TILE_CHAINS + TOP_CHAINS;

  // --------------------------------------------------------------------------
  // Candidate record
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                         valid;
    logic [ROAD_BITS-1:0]         road;
    logic [NUM_LANES-1:0]         mask;
    logic signed [SUM_H_BITS-1:0] sum_h;
    logic signed [SUM_S_BITS-1:0] sum_u;
    logic signed [SUM_S_BITS-1:0] sum_v;
  } candidate_t;

endpackage
