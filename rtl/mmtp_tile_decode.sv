// ============================================================================
// mmtp_tile_decode.sv : lane position and corrected offsets
// ============================================================================

module mmtp_tile_decode
  import mmtp_pkg::*;
#(
  parameter int WIDTH = SUM_H_BITS
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         hit_valid,
  input  logic [ROAD_BITS-1:0]         hit_road,
  input  logic [OFFSET_BITS-1:0]       hit_offset,
  input  logic [ROAD_BITS-1:0]         tile_base,
  output logic [ROADS_PER_TILE+3:0]    position,
  output logic [WIDTH-1:0]             offset_below,
  output logic [WIDTH-1:0]             offset_own,
  output logic [WIDTH-1:0]             offset_above
);

  // --------------------------------------------------------------------------
  // Position in the tile
  // --------------------------------------------------------------------------
  // Position p holds bin tile_base + p - 2, so road j of the tile sees bins
  // g - 1, g and g + 1 at positions j, j + 1 and j + 2.
  localparam int POSITIONS     = ROADS_PER_TILE + 4;
  localparam int DISTANCE_BITS = ROAD_BITS + 1;

  logic signed [DISTANCE_BITS-1:0] distance;
  logic [POSITIONS-1:0]            position_next;

  assign distance = $signed({1'b0, hit_road}) - $signed({1'b0, tile_base});

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      position_next[p] = hit_valid && (distance == DISTANCE_BITS'(p - 2));
    end
  end

  // --------------------------------------------------------------------------
  // Corrected offsets
  // --------------------------------------------------------------------------
  // The sums wrap at their field width, so the offsets are cut to it here.
  logic [WIDTH-1:0] offset_short;

  assign offset_short = hit_offset[WIDTH-1:0];

  // --------------------------------------------------------------------------
  // Position clock gate
  // --------------------------------------------------------------------------
  // The clock is held only while the register and its next value are both
  // zero, when a load would not change it.
  logic position_clk;

  mmtp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((|position_next) || (|position)),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge position_clk) begin
    position <= position_next;
  end

  always_ff @(posedge clk) begin
    offset_below <= offset_short - WIDTH'(BIN_WIDTH);
    offset_own   <= offset_short;
    offset_above <= offset_short + WIDTH'(BIN_WIDTH);
  end

endmodule
