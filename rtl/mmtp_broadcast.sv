// ============================================================================
// mmtp_broadcast.sv : hit bus to the tile rows, crossing tag
// ============================================================================

module mmtp_broadcast
  import mmtp_pkg::*;
#(
  parameter  int NUM_ROWS  = 4,
  localparam int XING_BITS = 4
) (
  input  logic                                             core_clk,
  input  logic                                             reset_n,

  input  logic [THR_BITS-1:0]                              thr_h,
  input  logic [THR_BITS-1:0]                              thr_s,

  input  logic [NUM_LANES-1:0]                             in_valid,
  input  logic [NUM_LANES*ROAD_BITS-1:0]                   in_road,
  input  logic [NUM_LANES*OFFSET_BITS-1:0]                 in_offset,
  input  logic                                             in_close,
  input  logic [XING_BITS-1:0]                             in_xing,

  output logic [NUM_ROWS-1:0][NUM_LANES-1:0]               bus_valid,
  output logic [NUM_ROWS-1:0][NUM_LANES*ROAD_BITS-1:0]     bus_road,
  output logic [NUM_ROWS-1:0][NUM_LANES*OFFSET_BITS-1:0]   bus_offset,
  output logic [NUM_ROWS-1:0]                              bus_close,
  output logic [NUM_ROWS-1:0][THR_BITS-1:0]                row_thr_h,
  output logic [NUM_ROWS-1:0][THR_BITS-1:0]                row_thr_s,

  output logic                                             xing_done,
  output logic [XING_BITS-1:0]                             xing_id
);

  // --------------------------------------------------------------------------
  // Root stage
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]              root_valid;
  logic [NUM_LANES*ROAD_BITS-1:0]    root_road;
  logic [NUM_LANES*OFFSET_BITS-1:0]  root_offset;
  logic                              root_close;
  logic [XING_BITS-1:0]              root_xing;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      root_valid <= '0;
      root_close <= 1'b0;
    end else begin
      root_valid <= in_valid;
      root_close <= in_close;
    end
  end

  always_ff @(posedge core_clk) begin
    root_road   <= in_road;
    root_offset <= in_offset;
    root_xing   <= in_xing;
  end

  // --------------------------------------------------------------------------
  // Row copies
  // --------------------------------------------------------------------------
  // Each copy is placed in its row's bus channel. The copies hold equal
  // values and must be kept apart by synthesis.
  always_ff @(posedge core_clk) begin
    for (int r = 0; r < NUM_ROWS; r++) begin
      if (!reset_n) begin
        bus_valid[r] <= '0;
        bus_close[r] <= 1'b0;
      end else begin
        bus_valid[r] <= root_valid;
        bus_close[r] <= root_close;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < NUM_ROWS; r++) begin
      bus_road[r]   <= root_road;
      bus_offset[r] <= root_offset;
      row_thr_h[r]  <= thr_h;
      row_thr_s[r]  <= thr_s;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing tag
  // --------------------------------------------------------------------------
  // The first stage of the line is level with bus_close at the tile pins,
  // and the last with the first candidate slot at the tile outputs.
  localparam int LINE_STAGES = TILE_LATENCY + 1;

  logic [LINE_STAGES-1:0]                 done_line;
  logic [LINE_STAGES-1:0][XING_BITS-1:0]  xing_line;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      done_line <= '0;
    end else begin
      done_line <= LINE_STAGES'({done_line, root_close});
    end
  end

  always_ff @(posedge core_clk) begin
    xing_line[0] <= root_xing;
    for (int i = 1; i < LINE_STAGES; i++) begin
      xing_line[i] <= xing_line[i-1];
    end
  end

  assign xing_done = done_line[LINE_STAGES-1];
  assign xing_id   = xing_line[LINE_STAGES-1];

endmodule
