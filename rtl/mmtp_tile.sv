// ============================================================================
// mmtp_tile.sv : road-finder tile
// ============================================================================

module mmtp_tile
  import mmtp_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic [$clog2(NUM_TILES)-1:0]       tile_id,
  input  logic [NUM_LANES-1:0]               bus_valid,
  input  logic [NUM_LANES*ROAD_BITS-1:0]     bus_road,
  input  logic [NUM_LANES*OFFSET_BITS-1:0]   bus_offset,
  input  logic                               bus_close,
  input  logic [THR_BITS-1:0]                thr_h,
  input  logic [THR_BITS-1:0]                thr_s,
  output logic                               cand_valid,
  output logic [ROAD_BITS-1:0]               cand_road,
  output logic [NUM_LANES-1:0]               cand_mask,
  output logic [SUM_H_BITS-1:0]              cand_sum_h,
  output logic [SUM_S_BITS-1:0]              cand_sum_u,
  output logic [SUM_S_BITS-1:0]              cand_sum_v,
  input  logic                               scan_en,
  input  logic [TILE_CHAINS-1:0]             scan_in,
  output logic [TILE_CHAINS-1:0]             scan_out
);

  localparam int HELD      = ROADS_PER_TILE + 2;
  localparam int POSITIONS = ROADS_PER_TILE + 4;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic                             rst_n;
  logic [$clog2(NUM_TILES)-1:0]     tile_id_q;
  logic [ROAD_BITS-1:0]             tile_base;
  logic [NUM_LANES-1:0]             valid_q;
  logic [NUM_LANES*ROAD_BITS-1:0]   road_q;
  logic [NUM_LANES*OFFSET_BITS-1:0] offset_q;
  logic                             close_q;
  logic [THR_BITS-1:0]              thr_h_q;
  logic [THR_BITS-1:0]              thr_s_q;

  always_ff @(posedge core_clk) begin
    rst_n     <= core_rst_n;
    tile_id_q <= tile_id;
    tile_base <= ROAD_BITS'(tile_id_q * ROADS_PER_TILE);
    road_q    <= bus_road;
    offset_q  <= bus_offset;
    thr_h_q   <= thr_h;
    thr_s_q   <= thr_s;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      close_q <= 1'b0;
    end else begin
      valid_q <= bus_valid;
      close_q <= bus_close;
    end
  end

  // --------------------------------------------------------------------------
  // Lane decode
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0][POSITIONS-1:0]  position;
  logic [3:0][SUM_H_BITS-1:0]           offset_h_below;
  logic [3:0][SUM_H_BITS-1:0]           offset_h_own;
  logic [3:0][SUM_H_BITS-1:0]           offset_h_above;
  logic [3:0][SUM_S_BITS-1:0]           offset_s_below;
  logic [3:0][SUM_S_BITS-1:0]           offset_s_own;
  logic [3:0][SUM_S_BITS-1:0]           offset_s_above;

  for (genvar lane = 0; lane < 4; lane++) begin : g_horizontal
    mmtp_tile_decode #(
      .WIDTH (SUM_H_BITS)
    ) u_decode (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .hit_valid    (valid_q[lane]),
      .hit_road     (road_q[lane*ROAD_BITS +: ROAD_BITS]),
      .hit_offset   (offset_q[lane*OFFSET_BITS +: OFFSET_BITS]),
      .tile_base    (tile_base),
      .position     (position[lane]),
      .offset_below (offset_h_below[lane]),
      .offset_own   (offset_h_own[lane]),
      .offset_above (offset_h_above[lane])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_stereo
    mmtp_tile_decode #(
      .WIDTH (SUM_S_BITS)
    ) u_decode (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .hit_valid    (valid_q[lane+4]),
      .hit_road     (road_q[(lane+4)*ROAD_BITS +: ROAD_BITS]),
      .hit_offset   (offset_q[(lane+4)*OFFSET_BITS +: OFFSET_BITS]),
      .tile_base    (tile_base),
      .position     (position[lane+4]),
      .offset_below (offset_s_below[lane]),
      .offset_own   (offset_s_own[lane]),
      .offset_above (offset_s_above[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Roads
  // --------------------------------------------------------------------------
  // The close is taken from the input register, one cycle ahead of the hits
  // of the same cycle, so the roads load the shadows and clear at the edge
  // that takes the last hits of the crossing. The reset clears the roads the
  // same way, but leaves the shadows alone.
  logic                                  clear;
  logic [POSITIONS-1:0]                  position_hit;
  logic [HELD-1:0][NUM_LANES-1:0]        shadow_mask;
  logic [HELD-1:0][SUM_H_BITS-1:0]       shadow_sum_h;
  logic [HELD-1:0][SUM_S_BITS-1:0]       shadow_sum_u;
  logic [HELD-1:0][SUM_S_BITS-1:0]       shadow_sum_v;
  logic [HELD-1:0]                       shadow_own;

  assign clear = close_q || !rst_n;

  always_comb begin
    position_hit = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      position_hit = position_hit | position[lane];
    end
  end

  for (genvar j = 0; j < HELD; j++) begin : g_road
    logic [NUM_LANES-1:0] hit_below;
    logic [NUM_LANES-1:0] hit_own;
    logic [NUM_LANES-1:0] hit_above;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign hit_below[lane] = position[lane][j];
      assign hit_own[lane]   = position[lane][j+1];
      assign hit_above[lane] = position[lane][j+2];
    end

    mmtp_road #(
      .GUARD (j == 0 || j == HELD - 1)
    ) u_road (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .enable         (clear || (|position_hit[j +: 3])),
      .clear          (clear),
      .close          (close_q),
      .hit_below      (hit_below),
      .hit_own        (hit_own),
      .hit_above      (hit_above),
      .offset_h_below (offset_h_below),
      .offset_h_own   (offset_h_own),
      .offset_h_above (offset_h_above),
      .offset_s_below (offset_s_below),
      .offset_s_own   (offset_s_own),
      .offset_s_above (offset_s_above),
      .shadow_mask    (shadow_mask[j]),
      .shadow_sum_h   (shadow_sum_h[j]),
      .shadow_sum_u   (shadow_sum_u[j]),
      .shadow_sum_v   (shadow_sum_v[j]),
      .shadow_own     (shadow_own[j])
    );
  end

  // --------------------------------------------------------------------------
  // Rank and select
  // --------------------------------------------------------------------------
  candidate_t candidate;

  mmtp_tile_rank u_rank (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .close        (close_q),
    .thr_h        (thr_h_q),
    .thr_s        (thr_s_q),
    .tile_base    (tile_base),
    .shadow_mask  (shadow_mask),
    .shadow_sum_h (shadow_sum_h),
    .shadow_sum_u (shadow_sum_u),
    .shadow_sum_v (shadow_sum_v),
    .shadow_own   (shadow_own),
    .candidate    (candidate)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign cand_valid = candidate.valid;
  assign cand_road  = candidate.road;
  assign cand_mask  = candidate.mask;
  assign cand_sum_h = candidate.sum_h;
  assign cand_sum_u = candidate.sum_u;
  assign cand_sum_v = candidate.sum_v;

  // The scan chains are stitched after placement and drive these pins then.
  assign scan_out = '0;

endmodule
