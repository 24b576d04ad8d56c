// ============================================================================
// mmtp_mapper.sv : strip to slope, bin and offset per plane
// ============================================================================

module mmtp_mapper
  import mmtp_pkg::*;
#(
  localparam int ALIGN_BITS = 14,
  localparam int INVZ_BITS  = 16,
  localparam int XING_BITS  = 4
) (
  input  logic                               core_clk,
  input  logic                               reset_n,

  input  logic [NUM_LANES*ALIGN_BITS-1:0]    plane_align,
  input  logic [NUM_LANES*ALIGN_BITS-1:0]    plane_stereo,
  input  logic [NUM_LANES*INVZ_BITS-1:0]     plane_invz,

  input  logic [NUM_LANES-1:0]               in_valid,
  input  logic [NUM_LANES*STRIP_BITS-1:0]    in_strip,
  input  logic                               in_close,
  input  logic [XING_BITS-1:0]               in_xing,

  output logic [NUM_LANES-1:0]               out_valid,
  output logic [NUM_LANES*ROAD_BITS-1:0]     out_road,
  output logic [NUM_LANES*OFFSET_BITS-1:0]   out_offset,
  output logic                               out_close,
  output logic [XING_BITS-1:0]               out_xing,

  output logic [3:0]                         ev_range_drops
);

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int POSITION_BITS = 16;
  localparam int GAIN_PARTS    = 2;
  localparam int PART_BITS     = INVZ_BITS / GAIN_PARTS;
  localparam int PARTIAL_BITS  = POSITION_BITS + PART_BITS;
  localparam int PRODUCT_BITS  = POSITION_BITS + INVZ_BITS;
  localparam int FRACTION_BITS = 15;
  localparam int RANGE_BITS    = PRODUCT_BITS - FRACTION_BITS - SLOPE_BITS;

  // --------------------------------------------------------------------------
  // Division by the bin width
  // --------------------------------------------------------------------------
  // floor(s / W) is taken as (s * RECIP) >> RECIP_SHIFT. The shift is the
  // smallest for which RECIP * W - 2^shift <= 2^(shift - SLOPE_BITS), which
  // is enough for every slope below 2^SLOPE_BITS.
  function automatic int reciprocal_shift(longint divisor, int bits);
    longint power;
    int     shift;
    shift = bits;
    power = longint'(1) << bits;
    while ((power + divisor - 1) / divisor * divisor - power > (power >> bits)) begin
      shift = shift + 1;
      power = power << 1;
    end
    return shift;
  endfunction

  function automatic bit reciprocal_exact(longint divisor, longint factor, int shift, int bits);
    bit exact;
    exact = 1'b1;
    for (longint s = 0; s < (longint'(1) << bits); s++) begin
      if (((s * factor) >> shift) != s / divisor) begin
        exact = 1'b0;
      end
    end
    return exact;
  endfunction

  localparam longint DIVISOR     = longint'(BIN_WIDTH);
  localparam int     RECIP_SHIFT = reciprocal_shift(DIVISOR, SLOPE_BITS);
  localparam longint RECIP       = ((longint'(1) << RECIP_SHIFT) + DIVISOR - 1) / DIVISOR;
  localparam int     RECIP_BITS  = $clog2(RECIP + 1);
  localparam int     SCALED_BITS = SLOPE_BITS + RECIP_BITS;

  if (!reciprocal_exact(DIVISOR, RECIP, RECIP_SHIFT, SLOPE_BITS)) begin : g_reciprocal_inexact
    $fatal(1, "reciprocal of BIN_WIDTH is not exact over all slopes");
  end

  // --------------------------------------------------------------------------
  // Plane constants
  // --------------------------------------------------------------------------
  // The plane registers sit at the far end of the west strip, so they are
  // copied here with no logic on the way. A write reaches the lanes one
  // cycle after the relay, which the register bus allows.
  logic signed [ALIGN_BITS-1:0]  align  [NUM_LANES];
  logic signed [ALIGN_BITS-1:0]  stereo [NUM_LANES];
  logic        [INVZ_BITS-1:0]   gain   [NUM_LANES];

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < NUM_LANES; p++) begin
      align[p]  <= plane_align[p*ALIGN_BITS +: ALIGN_BITS];
      stereo[p] <= plane_stereo[p*ALIGN_BITS +: ALIGN_BITS];
      gain[p]   <= plane_invz[p*INVZ_BITS +: INVZ_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: position
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]             valid_1;
  logic                             close_1;
  logic [XING_BITS-1:0]             xing_1;
  logic signed [POSITION_BITS-1:0]  position [NUM_LANES];

  // The ingest already clears its outputs in reset. A reset here would come
  // from the hub copy, one cycle behind the ingest's, and would drop hits
  // taken at the first edge after reset ends.
  always_ff @(posedge core_clk) begin
    valid_1 <= in_valid;
    close_1 <= in_close;
  end

  always_ff @(posedge core_clk) begin
    xing_1 <= in_xing;
    for (int p = 0; p < NUM_LANES; p++) begin
      position[p] <= signed'(POSITION_BITS'(in_strip[p*STRIP_BITS +: STRIP_BITS]))
                   + POSITION_BITS'(align[p])
                   + POSITION_BITS'(stereo[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]             valid_2;
  logic                             close_2;
  logic [XING_BITS-1:0]             xing_2;
  logic signed [PARTIAL_BITS-1:0]   partial [NUM_LANES][GAIN_PARTS];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_2 <= '0;
      close_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      close_2 <= close_1;
    end
  end

  always_ff @(posedge core_clk) begin
    xing_2 <= xing_1;
    for (int p = 0; p < NUM_LANES; p++) begin
      for (int q = 0; q < GAIN_PARTS; q++) begin
        partial[p][q] <= position[p] * signed'({1'b0, gain[p][q*PART_BITS +: PART_BITS]});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: slope and range
  // --------------------------------------------------------------------------
  logic signed [PRODUCT_BITS-1:0]   product [NUM_LANES];
  logic [NUM_LANES-1:0]             in_range;

  always_comb begin
    for (int p = 0; p < NUM_LANES; p++) begin
      product[p] = '0;
      for (int q = 0; q < GAIN_PARTS; q++) begin
        product[p] = product[p] + (PRODUCT_BITS'(partial[p][q]) <<< (q*PART_BITS));
      end
      in_range[p] = product[p][PRODUCT_BITS-1 -: RANGE_BITS] == '0;
    end
  end

  logic [NUM_LANES-1:0]             valid_3;
  logic [NUM_LANES-1:0]             dropped_3;
  logic                             close_3;
  logic [XING_BITS-1:0]             xing_3;
  logic [SLOPE_BITS-1:0]            slope_3 [NUM_LANES];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_3   <= '0;
      dropped_3 <= '0;
      close_3   <= 1'b0;
    end else begin
      valid_3   <= valid_2 & in_range;
      dropped_3 <= valid_2 & ~in_range;
      close_3   <= close_2;
    end
  end

  always_ff @(posedge core_clk) begin
    xing_3 <= xing_2;
    for (int p = 0; p < NUM_LANES; p++) begin
      slope_3[p] <= product[p][FRACTION_BITS +: SLOPE_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: bin
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]             valid_4;
  logic                             close_4;
  logic [XING_BITS-1:0]             xing_4;
  logic [OFFSET_BITS-1:0]           slope_low_4 [NUM_LANES];
  logic [ROAD_BITS-1:0]             bin_4       [NUM_LANES];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_4 <= '0;
      close_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      close_4 <= close_3;
    end
  end

  always_ff @(posedge core_clk) begin
    xing_4         <= xing_3;
    ev_range_drops <= 4'($countones(dropped_3));
    for (int p = 0; p < NUM_LANES; p++) begin
      slope_low_4[p] <= slope_3[p][OFFSET_BITS-1:0];
      bin_4[p]       <= ROAD_BITS'((SCALED_BITS'(slope_3[p]) * SCALED_BITS'(RECIP)) >> RECIP_SHIFT);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: offset from the road centre
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_valid <= '0;
      out_close <= 1'b0;
    end else begin
      out_valid <= valid_4;
      out_close <= close_4;
    end
  end

  // The offset lies in -H to W - 1 - H, so the low OFFSET_BITS of the slope
  // and of bin x W are enough to give its exact two's complement.
  always_ff @(posedge core_clk) begin
    out_xing <= xing_4;
    for (int p = 0; p < NUM_LANES; p++) begin
      out_road[p*ROAD_BITS +: ROAD_BITS]       <= bin_4[p];
      out_offset[p*OFFSET_BITS +: OFFSET_BITS] <= slope_low_4[p]
                                                - OFFSET_BITS'(bin_4[p] * BIN_WIDTH)
                                                - OFFSET_BITS'(BIN_HALF);
    end
  end

endmodule
