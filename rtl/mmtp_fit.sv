// ============================================================================
// mmtp_fit.sv : segment fit through the five tables
// ============================================================================

module mmtp_fit
  import mmtp_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     reset_n,
  input  candidate_t               in_cand,
  input  logic [3:0]               in_xing_id,
  output logic [NUM_TABLES-1:0]    fit_read,
  output logic [8*NUM_TABLES-1:0]  fit_addr,
  input  logic [32*NUM_TABLES-1:0] table_rdata,
  output logic                     word_valid,
  output logic [31:0]              word
);

  // Registers of stage s hold a segment s cycles after it arrived.
  localparam int STAGES   = 9;
  localparam int TAG_BITS = ROAD_BITS + 4;

  // Width of the values that the two indices saturate. (dd x r2) >>> 15
  // takes 17 bits, because |dd| < 2^13 and r2 < 2^18. (d x r1) >>> 8 takes
  // as many as the largest |d| of the accepted size needs: a stereo sum holds
  // corrected offsets of -(W + H) to 2W - 1 - H, so |d| is at most 3W - 1.
  localparam int D_MAX         = 3 * BIN_WIDTH - 1;
  localparam int PHI_VALUE_MAX = (D_MAX * (2**18 - 1)) / 256;
  localparam int INDEX_BITS    = $clog2(PHI_VALUE_MAX + 1) + 1 > 17 ? $clog2(PHI_VALUE_MAX + 1) + 1 : 17;

  // Saturated table index
  function automatic logic [7:0] table_index(logic signed [INDEX_BITS-1:0] value);
    if (value > INDEX_BITS'(127)) begin
      return 8'hFF;
    end else if (value < -INDEX_BITS'(128)) begin
      return 8'h00;
    end
    return {~value[7], value[6:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Segment tag
  // --------------------------------------------------------------------------
  logic [STAGES:1]     valid_q;
  logic [TAG_BITS-1:0] tag_q [1:STAGES];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_cand.valid};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_q[1] <= {in_cand.road, in_xing_id};
    for (int s = 2; s <= STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: mean slopes sH and sS, stereo difference d
  // --------------------------------------------------------------------------
  logic [2:0]                     hits_h;
  logic                           pair_u;
  logic                           pair_v;
  logic [SLOPE_BITS-1:0]          centre;
  logic signed [SUM_H_BITS-1:0]   sum_h;
  logic signed [SUM_H_BITS+11:0]  third_scaled;
  logic signed [SUM_H_BITS-1:0]   mean_h;
  logic signed [SUM_S_BITS-1:0]   sum_u;
  logic signed [SUM_S_BITS-1:0]   sum_v;
  logic signed [SUM_S_BITS+1:0]   u_scaled;
  logic signed [SUM_S_BITS+1:0]   v_scaled;
  logic signed [SUM_S_BITS+1:0]   stereo_sum;
  logic signed [SUM_S_BITS+1:0]   stereo_diff;
  logic signed [SUM_S_BITS:0]     mean_s;
  logic signed [SUM_S_BITS:0]     stereo_skew;

  logic [SLOPE_BITS-1:0]          slope_h_q;
  logic [SLOPE_BITS-1:0]          slope_s_q;
  logic signed [SUM_S_BITS:0]     skew_q [1:3];

  always_comb begin
    hits_h = 3'(in_cand.mask[0]) + 3'(in_cand.mask[1]) + 3'(in_cand.mask[2]) + 3'(in_cand.mask[3]);
    pair_u = &in_cand.mask[5:4];
    pair_v = &in_cand.mask[7:6];
    centre = SLOPE_BITS'(in_cand.road * BIN_WIDTH + BIN_HALF);

    // Floor division by three as (683 x + 128) / 2048, exact for every 9-bit
    // sum. 683 / 2048 is a third plus 1/6144, and any offset from 85 to 597
    // absorbs that error over the range.
    sum_h        = in_cand.sum_h;
    third_scaled = sum_h * 21'sd683 + 21'sd128;
    case (hits_h)
      3'd2:    mean_h = sum_h >>> 1;
      3'd3:    mean_h = third_scaled[SUM_H_BITS+10:11];
      3'd4:    mean_h = sum_h >>> 2;
      default: mean_h = sum_h;
    endcase

    // U and V counts are one or two, so every divisor is a power of two. A
    // zero count, which no candidate can have, acts as one here and above.
    sum_u       = in_cand.sum_u;
    sum_v       = in_cand.sum_v;
    u_scaled    = pair_v ? (SUM_S_BITS+2)'(sum_u) <<< 1 : (SUM_S_BITS+2)'(sum_u);
    v_scaled    = pair_u ? (SUM_S_BITS+2)'(sum_v) <<< 1 : (SUM_S_BITS+2)'(sum_v);
    stereo_sum  = u_scaled + v_scaled;
    stereo_diff = u_scaled - v_scaled;
    case ({pair_u, pair_v})
      2'b00: begin
        mean_s      = (SUM_S_BITS+1)'(stereo_sum >>> 1);
        stereo_skew = (SUM_S_BITS+1)'(stereo_diff);
      end
      2'b11: begin
        mean_s      = (SUM_S_BITS+1)'(stereo_sum >>> 3);
        stereo_skew = (SUM_S_BITS+1)'(stereo_diff >>> 2);
      end
      default: begin
        mean_s      = (SUM_S_BITS+1)'(stereo_sum >>> 2);
        stereo_skew = (SUM_S_BITS+1)'(stereo_diff >>> 1);
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    slope_h_q <= centre + SLOPE_BITS'(mean_h);
    slope_s_q <= centre + SLOPE_BITS'(mean_s);
    skew_q[1] <= stereo_skew;
    skew_q[2] <= skew_q[1];
    skew_q[3] <= skew_q[2];
  end

  // --------------------------------------------------------------------------
  // Stages 2 and 3: slope product p and spread dd
  // --------------------------------------------------------------------------
  // Every product is split into partial products over short slices of one
  // operand, which the next stage adds, so that no stage holds a whole
  // multiplier. The low bits of the lowest partial product take no carry and
  // feed no index, so they are dropped before the register.
  localparam int SPREAD_BITS = SLOPE_BITS + 1;

  logic [SLOPE_BITS+4:0]         product_low;
  logic [SLOPE_BITS-1:0]         product_low_q;
  logic [SLOPE_BITS+4:0]         product_mid_q;
  logic [SLOPE_BITS+2:0]         product_high_q;
  logic [2*SLOPE_BITS-6:0]       product_top;
  logic [7:0]                    recip_p_index_q;
  logic signed [SPREAD_BITS-1:0] spread_q [2:5];

  assign product_low = slope_h_q * slope_s_q[4:0];

  always_ff @(posedge core_clk) begin
    product_low_q  <= product_low[SLOPE_BITS+4:5];
    product_mid_q  <= slope_h_q * slope_s_q[9:5];
    product_high_q <= slope_h_q * slope_s_q[12:10];
    spread_q[2]    <= SPREAD_BITS'(slope_s_q) - SPREAD_BITS'(slope_h_q);
    for (int s = 3; s <= 5; s++) begin
      spread_q[s] <= spread_q[s-1];
    end
  end

  // Product over 2^5
  assign product_top = (2*SLOPE_BITS-5)'(product_low_q) + (2*SLOPE_BITS-5)'(product_mid_q) + {product_high_q, 5'b0};

  always_ff @(posedge core_clk) begin
    recip_p_index_q <= product_top[20:13];
  end

  // --------------------------------------------------------------------------
  // Stages 4 and 5: phi index
  // --------------------------------------------------------------------------
  // RECIP_H feeds the stage 4 registers and RECIP_P those of stage 6. Only
  // the low 18 bits of each entry are used, in slices of six.
  localparam int PHI_PART_BITS = SUM_S_BITS + 7;

  logic signed [6:0]               recip_h_low;
  logic signed [6:0]               recip_h_mid;
  logic signed [6:0]               recip_h_high;
  logic signed [PHI_PART_BITS-1:0] phi_low;
  logic signed [PHI_PART_BITS-7:0] phi_low_q;
  logic signed [PHI_PART_BITS-1:0] phi_mid_q;
  logic signed [PHI_PART_BITS-1:0] phi_high_q;
  logic signed [PHI_PART_BITS+5:0] phi_top;
  logic [7:0]                      phi_index_q;
  logic [7:0]                      theta_q [4:STAGES];

  assign recip_h_low  = {1'b0, table_rdata[32*TABLE_RECIP_H +: 6]};
  assign recip_h_mid  = {1'b0, table_rdata[32*TABLE_RECIP_H + 6 +: 6]};
  assign recip_h_high = {1'b0, table_rdata[32*TABLE_RECIP_H + 12 +: 6]};
  assign phi_low      = skew_q[3] * recip_h_low;

  always_ff @(posedge core_clk) begin
    phi_low_q  <= phi_low[PHI_PART_BITS-1:6];
    phi_mid_q  <= skew_q[3] * recip_h_mid;
    phi_high_q <= skew_q[3] * recip_h_high;
    theta_q[4] <= table_rdata[32*TABLE_ATAN_TH + 24 +: 8];
    for (int s = 5; s <= STAGES; s++) begin
      theta_q[s] <= theta_q[s-1];
    end
  end

  // d x r1 over 2^6, then over 2^8 at the index
  assign phi_top = (PHI_PART_BITS+6)'(phi_low_q) + (PHI_PART_BITS+6)'(phi_mid_q) + ((PHI_PART_BITS+6)'(phi_high_q) <<< 6);

  always_ff @(posedge core_clk) begin
    phi_index_q <= table_index(INDEX_BITS'(phi_top >>> 2));
  end

  // --------------------------------------------------------------------------
  // Stages 6 and 7: deflection index
  // --------------------------------------------------------------------------
  localparam int DEFL_PART_BITS = SPREAD_BITS + 6;

  logic signed [6:0]                recip_p_low;
  logic signed [6:0]                recip_p_mid;
  logic signed [6:0]                recip_p_high;
  logic signed [DEFL_PART_BITS-1:0] defl_low;
  logic signed [DEFL_PART_BITS-7:0] defl_low_q;
  logic signed [DEFL_PART_BITS-1:0] defl_mid_q;
  logic signed [DEFL_PART_BITS-1:0] defl_high_q;
  logic signed [DEFL_PART_BITS+5:0] defl_top;
  logic [7:0]                       defl_index_q;

  assign recip_p_low  = {1'b0, table_rdata[32*TABLE_RECIP_P +: 6]};
  assign recip_p_mid  = {1'b0, table_rdata[32*TABLE_RECIP_P + 6 +: 6]};
  assign recip_p_high = {1'b0, table_rdata[32*TABLE_RECIP_P + 12 +: 6]};
  assign defl_low     = spread_q[5] * recip_p_low;

  always_ff @(posedge core_clk) begin
    defl_low_q  <= defl_low[DEFL_PART_BITS-1:6];
    defl_mid_q  <= spread_q[5] * recip_p_mid;
    defl_high_q <= spread_q[5] * recip_p_high;
  end

  // dd x r2 over 2^6
  assign defl_top = (DEFL_PART_BITS+6)'(defl_low_q) + (DEFL_PART_BITS+6)'(defl_mid_q) + ((DEFL_PART_BITS+6)'(defl_high_q) <<< 6);

  always_ff @(posedge core_clk) begin
    defl_index_q <= table_index(INDEX_BITS'(defl_top >>> 9));
  end

  // --------------------------------------------------------------------------
  // Stages 8 and 9: phi entry
  // --------------------------------------------------------------------------
  logic [5:0] phi_q [8:STAGES];

  always_ff @(posedge core_clk) begin
    phi_q[8] <= table_rdata[32*TABLE_ATAN_PHI + 26 +: 6];
    phi_q[9] <= phi_q[8];
  end

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------
  // Each read is issued in the cycle after its index is registered, and its
  // entry is used two cycles later.
  always_comb begin
    fit_read[TABLE_RECIP_H]  = valid_q[1];
    fit_read[TABLE_ATAN_TH]  = valid_q[1];
    fit_read[TABLE_RECIP_P]  = valid_q[3];
    fit_read[TABLE_ATAN_PHI] = valid_q[5];
    fit_read[TABLE_ATAN_DEF] = valid_q[7];

    fit_addr[8*TABLE_RECIP_H  +: 8] = slope_h_q[12:5];
    fit_addr[8*TABLE_ATAN_TH  +: 8] = slope_h_q[12:5];
    fit_addr[8*TABLE_RECIP_P  +: 8] = recip_p_index_q;
    fit_addr[8*TABLE_ATAN_PHI +: 8] = phi_index_q;
    fit_addr[8*TABLE_ATAN_DEF +: 8] = defl_index_q;
  end

  // --------------------------------------------------------------------------
  // Segment word
  // --------------------------------------------------------------------------
  // The deflection is taken straight from the table's read register, so the
  // word is ready within the cycle for the output register.
  assign word_valid = valid_q[STAGES];
  assign word       = {theta_q[STAGES], phi_q[STAGES], table_rdata[32*TABLE_ATAN_DEF + 27 +: 5], tag_q[STAGES]};

endmodule
