// ============================================================================
// mmtp_core_regs.sv : identifier, threshold, plane registers and counters
// ============================================================================

module mmtp_core_regs
  import mmtp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  // Register port
  input  logic                       write_en,
  input  logic [13:0]                addr,
  input  logic [31:0]                wdata,
  output logic                       mapped,
  output logic [31:0]                rdata,

  // Events
  input  logic                       ev_ignored_strobe,
  input  logic                       ev_short_crossing,
  input  logic [3:0]                 ev_dropped_hits,
  input  logic [3:0]                 ev_range_drops,

  // Settings
  output logic [THR_BITS-1:0]        thr_h,
  output logic [THR_BITS-1:0]        thr_s,
  output logic [NUM_LANES-1:0]       plane_off,
  output logic [14*NUM_LANES-1:0]    plane_align,
  output logic [14*NUM_LANES-1:0]    plane_stereo,
  output logic [16*NUM_LANES-1:0]    plane_invz
);

  // --------------------------------------------------------------------------
  // Map, in word addresses
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE     = 32'h4D4D_5450;
  localparam logic [13:0] ADDR_ID      = 14'h0000;
  localparam logic [13:0] ADDR_THRESH  = 14'h0001;
  localparam logic [13:0] ADDR_COUNT   = 14'h0004;
  localparam logic [8:0]  PLANE_BLOCK  = 9'h002;
  localparam int          NUM_COUNTERS = 4;

  // --------------------------------------------------------------------------
  // Regional reset
  // --------------------------------------------------------------------------
  logic reset_q;

  mmtp_reset_reg u_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .reset_out_n (reset_q)
  );

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic                    id_sel;
  logic                    thresh_sel;
  logic [NUM_COUNTERS-1:0] count_sel;
  logic                    plane_block;
  logic [NUM_LANES-1:0]    plane_sel;
  logic [NUM_LANES-1:0]    align_sel;
  logic [NUM_LANES-1:0]    stereo_sel;
  logic [NUM_LANES-1:0]    invz_sel;

  assign id_sel      = addr == ADDR_ID;
  assign thresh_sel  = addr == ADDR_THRESH;
  assign plane_block = addr[13:5] == PLANE_BLOCK;

  always_comb begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      count_sel[k] = addr == ADDR_COUNT + 14'(k);
    end
    for (int p = 0; p < NUM_LANES; p++) begin
      plane_sel[p]  = plane_block & (addr[4:2] == 3'(p));
      align_sel[p]  = plane_sel[p] & (addr[1:0] == 2'd0);
      stereo_sel[p] = plane_sel[p] & (addr[1:0] == 2'd1);
      invz_sel[p]   = plane_sel[p] & (addr[1:0] == 2'd2);
    end
  end

  assign mapped = id_sel | thresh_sel | (|count_sel) | (|align_sel) | (|stereo_sel) | (|invz_sel);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // Each gate also opens while the regional reset is asserted, because the
  // registers behind it take their reset values on its edges.
  logic                 thresh_load;
  logic [NUM_LANES-1:0] align_load;
  logic [NUM_LANES-1:0] stereo_load;
  logic [NUM_LANES-1:0] invz_load;
  logic                 thresh_clk;
  logic [NUM_LANES-1:0] align_clk;
  logic [NUM_LANES-1:0] stereo_clk;
  logic [NUM_LANES-1:0] invz_clk;

  assign thresh_load = !reset_q || (write_en && thresh_sel);
  assign align_load  = {NUM_LANES{!reset_q}} | ({NUM_LANES{write_en}} & align_sel);
  assign stereo_load = {NUM_LANES{!reset_q}} | ({NUM_LANES{write_en}} & stereo_sel);
  assign invz_load   = {NUM_LANES{!reset_q}} | ({NUM_LANES{write_en}} & invz_sel);

  mmtp_clock_gate u_thresh_gate (
    .clk         (core_clk),
    .enable      (thresh_load),
    .test_enable (scan_en),
    .gated_clk   (thresh_clk)
  );

  for (genvar p = 0; p < NUM_LANES; p++) begin : g_plane_gate
    mmtp_clock_gate u_align_gate (
      .clk         (core_clk),
      .enable      (align_load[p]),
      .test_enable (scan_en),
      .gated_clk   (align_clk[p])
    );

    mmtp_clock_gate u_stereo_gate (
      .clk         (core_clk),
      .enable      (stereo_load[p]),
      .test_enable (scan_en),
      .gated_clk   (stereo_clk[p])
    );

    mmtp_clock_gate u_invz_gate (
      .clk         (core_clk),
      .enable      (invz_load[p]),
      .test_enable (scan_en),
      .gated_clk   (invz_clk[p])
    );
  end

  // --------------------------------------------------------------------------
  // Threshold
  // --------------------------------------------------------------------------
  logic [THR_BITS-1:0]  thr_h_q;
  logic [THR_BITS-1:0]  thr_s_q;
  logic [NUM_LANES-1:0] plane_off_q;

  always_ff @(posedge thresh_clk) begin
    if (!reset_q) begin
      thr_h_q     <= 3'd3;
      thr_s_q     <= 3'd3;
      plane_off_q <= '0;
    end else begin
      thr_h_q     <= wdata[2:0];
      thr_s_q     <= wdata[6:4];
      plane_off_q <= wdata[15:8];
    end
  end

  assign thr_h     = thr_h_q;
  assign thr_s     = thr_s_q;
  assign plane_off = plane_off_q;

  // --------------------------------------------------------------------------
  // Plane registers
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0][13:0] align_q;
  logic [NUM_LANES-1:0][13:0] stereo_q;
  logic [NUM_LANES-1:0][15:0] invz_q;

  for (genvar p = 0; p < NUM_LANES; p++) begin : g_plane
    always_ff @(posedge align_clk[p]) begin
      if (!reset_q) begin
        align_q[p] <= '0;
      end else begin
        align_q[p] <= wdata[13:0];
      end
    end

    always_ff @(posedge stereo_clk[p]) begin
      if (!reset_q) begin
        stereo_q[p] <= '0;
      end else begin
        stereo_q[p] <= wdata[13:0];
      end
    end

    always_ff @(posedge invz_clk[p]) begin
      if (!reset_q) begin
        invz_q[p] <= 16'h8000;
      end else begin
        invz_q[p] <= wdata[15:0];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_LANES; p++) begin
      plane_align[14*p +: 14]  = align_q[p];
      plane_stereo[14*p +: 14] = stereo_q[p];
      plane_invz[16*p +: 16]   = invz_q[p];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Events are registered on arrival because they come from the hub, at the
  // far side of the block. The counters therefore lag the events by a cycle.
  logic [3:0]  increment_q [NUM_COUNTERS];
  logic [15:0] count_q     [NUM_COUNTERS];
  logic [4:0]  low_sum     [NUM_COUNTERS];
  logic [11:0] high_next   [NUM_COUNTERS];
  logic        high_full   [NUM_COUNTERS];

  always_ff @(posedge core_clk) begin
    increment_q[0] <= {3'd0, ev_ignored_strobe};
    increment_q[1] <= {3'd0, ev_short_crossing};
    increment_q[2] <= ev_dropped_hits;
    increment_q[3] <= ev_range_drops;
  end

  // The upper twelve bits are incremented in parallel with the low nibble sum
  // and taken on its carry, so the two carry chains are not in series.
  always_comb begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      low_sum[k]   = {1'b0, count_q[k][3:0]} + {1'b0, increment_q[k]};
      high_next[k] = count_q[k][15:4] + 12'd1;
      high_full[k] = &count_q[k][15:4];
    end
  end

  // Saturating count, cleared by any write
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      if (!reset_q || (write_en && count_sel[k])) begin
        count_q[k] <= '0;
      end else if (low_sum[k][4] && high_full[k]) begin
        count_q[k] <= 16'hFFFF;
      end else if (low_sum[k][4]) begin
        count_q[k] <= {high_next[k], low_sum[k][3:0]};
      end else begin
        count_q[k][3:0] <= low_sum[k][3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    rdata = '0;
    rdata |= {32{id_sel}} & ID_VALUE;
    rdata |= {32{thresh_sel}} & {16'd0, plane_off_q, 1'b0, thr_s_q, 1'b0, thr_h_q};
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      rdata |= {32{count_sel[k]}} & {16'd0, count_q[k]};
    end
    for (int p = 0; p < NUM_LANES; p++) begin
      rdata |= {32{align_sel[p]}} & {18'd0, align_q[p]};
      rdata |= {32{stereo_sel[p]}} & {18'd0, stereo_q[p]};
      rdata |= {32{invz_sel[p]}} & {16'd0, invz_q[p]};
    end
  end

endmodule
