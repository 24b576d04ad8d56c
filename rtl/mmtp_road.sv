// ============================================================================
// mmtp_road.sv : one road with its crossing shadow
// ============================================================================

module mmtp_road
  import mmtp_pkg::*;
#(
  parameter bit GUARD = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 enable,
  input  logic                                 clear,
  input  logic                                 close,
  input  logic [NUM_LANES-1:0]                 hit_below,
  input  logic [NUM_LANES-1:0]                 hit_own,
  input  logic [NUM_LANES-1:0]                 hit_above,
  input  logic [3:0][SUM_H_BITS-1:0]           offset_h_below,
  input  logic [3:0][SUM_H_BITS-1:0]           offset_h_own,
  input  logic [3:0][SUM_H_BITS-1:0]           offset_h_above,
  input  logic [3:0][SUM_S_BITS-1:0]           offset_s_below,
  input  logic [3:0][SUM_S_BITS-1:0]           offset_s_own,
  input  logic [3:0][SUM_S_BITS-1:0]           offset_s_above,
  output logic [NUM_LANES-1:0]                 shadow_mask,
  output logic [SUM_H_BITS-1:0]                shadow_sum_h,
  output logic [SUM_S_BITS-1:0]                shadow_sum_u,
  output logic [SUM_S_BITS-1:0]                shadow_sum_v,
  output logic                                 shadow_own
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic road_clk;
  logic shadow_clk;

  mmtp_clock_gate u_road_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (road_clk)
  );

  mmtp_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // --------------------------------------------------------------------------
  // Accept gating
  // --------------------------------------------------------------------------
  // The state is cleared as it is written, not as it is read, so the clear
  // stays off the path from the mask through the sums. The shadow takes the
  // state with this cycle's hits, before that clear.
  logic [NUM_LANES-1:0] mask;
  logic [NUM_LANES-1:0] mask_new;
  logic [NUM_LANES-1:0] accept_below;
  logic [NUM_LANES-1:0] accept_own;
  logic [NUM_LANES-1:0] accept_above;
  logic                 own;
  logic                 own_new;

  assign accept_below = hit_below & ~mask;
  assign accept_own   = hit_own & ~mask;
  assign accept_above = hit_above & ~mask;

  assign mask_new = mask | hit_below | hit_own | hit_above;
  assign own_new  = own | (|accept_own[3:0]);

  // --------------------------------------------------------------------------
  // Offset select
  // --------------------------------------------------------------------------
  logic [3:0][SUM_H_BITS-1:0] value_h;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      value_h[lane] = ({SUM_H_BITS{accept_below[lane]}} & offset_h_below[lane])
                    | ({SUM_H_BITS{accept_own[lane]}}   & offset_h_own[lane])
                    | ({SUM_H_BITS{accept_above[lane]}} & offset_h_above[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Horizontal sum
  // --------------------------------------------------------------------------
  logic [SUM_H_BITS-1:0] sum_h;
  logic [SUM_H_BITS-1:0] sum_h_new;

  assign sum_h_new = sum_h + value_h[0] + value_h[1] + value_h[2] + value_h[3];

  always_ff @(posedge road_clk) begin
    mask  <= {NUM_LANES{~clear}} & mask_new;
    own   <= ~clear & own_new;
    sum_h <= {SUM_H_BITS{~clear}} & sum_h_new;
  end

  always_ff @(posedge shadow_clk) begin
    shadow_mask  <= mask_new;
    shadow_own   <= own_new;
    shadow_sum_h <= sum_h_new;
  end

  // --------------------------------------------------------------------------
  // Stereo sums
  // --------------------------------------------------------------------------
  // Guard roads are only compared, never sent, so they keep no stereo sums.
  if (GUARD) begin : g_guard
    assign shadow_sum_u = '0;
    assign shadow_sum_v = '0;
  end else begin : g_stereo
    logic [3:0][SUM_S_BITS-1:0] value_s;
    logic [SUM_S_BITS-1:0]      sum_u;
    logic [SUM_S_BITS-1:0]      sum_v;
    logic [SUM_S_BITS-1:0]      sum_u_new;
    logic [SUM_S_BITS-1:0]      sum_v_new;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        value_s[lane] = ({SUM_S_BITS{accept_below[lane+4]}} & offset_s_below[lane])
                      | ({SUM_S_BITS{accept_own[lane+4]}}   & offset_s_own[lane])
                      | ({SUM_S_BITS{accept_above[lane+4]}} & offset_s_above[lane]);
      end
    end

    assign sum_u_new = sum_u + value_s[0] + value_s[1];
    assign sum_v_new = sum_v + value_s[2] + value_s[3];

    always_ff @(posedge road_clk) begin
      sum_u <= {SUM_S_BITS{~clear}} & sum_u_new;
      sum_v <= {SUM_S_BITS{~clear}} & sum_v_new;
    end

    always_ff @(posedge shadow_clk) begin
      shadow_sum_u <= sum_u_new;
      shadow_sum_v <= sum_v_new;
    end
  end

endmodule
