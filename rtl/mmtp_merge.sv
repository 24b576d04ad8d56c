// ============================================================================
// mmtp_merge.sv : best four tile candidates of a crossing
// ============================================================================

module mmtp_merge
  import mmtp_pkg::*;
(
  input  logic       core_clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       xing_done,
  input  logic [3:0] xing_id,
  input  candidate_t tile_cand [NUM_TILES],
  output candidate_t out_cand,
  output logic [3:0] out_xing_id
);

  // --------------------------------------------------------------------------
  // Rank keys
  // --------------------------------------------------------------------------
  // A larger key ranks higher. The short key has no road field, and where it
  // is used ties are broken by tile order.
  localparam int SHORT_KEY_BITS = 1 + 4 + SUM_H_BITS;
  localparam int FULL_KEY_BITS  = SHORT_KEY_BITS + ROAD_BITS;
  localparam int PICKS          = 4;

  function automatic logic [SHORT_KEY_BITS-1:0] short_key(candidate_t cand);
    logic [3:0]            hits;
    logic [SUM_H_BITS-1:0] magnitude;
    hits = '0;
    for (int p = 0; p < NUM_LANES; p++) begin
      hits = hits + 4'(cand.mask[p]);
    end
    magnitude = cand.sum_h[SUM_H_BITS-1] ? -cand.sum_h : cand.sum_h;
    return {cand.valid, hits, ~magnitude};
  endfunction

  function automatic logic [FULL_KEY_BITS-1:0] full_key(candidate_t cand);
    return {short_key(cand), ~cand.road};
  endfunction

  // --------------------------------------------------------------------------
  // Crossing tag
  // --------------------------------------------------------------------------
  logic [2:0] xing_stage;
  logic [3:0] xing_id_held;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      xing_stage <= '0;
    end else begin
      xing_stage <= {xing_stage[1:0], xing_done};
    end
  end

  always_ff @(posedge core_clk) begin
    if (xing_done) begin
      xing_id_held <= xing_id;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: tile slots
  // --------------------------------------------------------------------------
  // No logic goes in front of these flops, because the wire from the farthest
  // tile takes most of the cycle. The gate enable reads the tile wires, so
  // its OR must stay a shallow tree.
  //
  // Candidates are zero outside the two output cycles of a crossing. A slot
  // and its stage 2 copy are clocked only while they or their next values are
  // nonzero, so they always hold what an ungated load would give.
  candidate_t [NUM_TILES-1:0] slot_q;
  logic       [NUM_TILES-1:0] slot_clk;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_slot
    mmtp_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      ((|tile_cand[t]) || (|slot_q[t])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[t])
    );

    always_ff @(posedge slot_clk[t]) begin
      slot_q[t] <= tile_cand[t];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: pairwise order of the slot 0 candidates
  // --------------------------------------------------------------------------
  // Ties go to the lower tile. Tile t sends only roads of its own range, so
  // the lower tile always holds the lower road and the short key suffices.
  logic [SHORT_KEY_BITS-1:0]  slot_key [NUM_TILES];
  logic [NUM_TILES-1:0]       ahead_q [NUM_TILES];
  candidate_t [NUM_TILES-1:0] first_q;
  logic       [NUM_TILES-1:0] first_clk;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_first
    mmtp_clock_gate u_first_gate (
      .clk         (core_clk),
      .enable      ((|slot_q[t]) || (|first_q[t])),
      .test_enable (scan_en),
      .gated_clk   (first_clk[t])
    );

    always_ff @(posedge first_clk[t]) begin
      first_q[t] <= slot_q[t];
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      slot_key[t] = short_key(slot_q[t]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < NUM_TILES; i++) begin
      for (int j = i + 1; j < NUM_TILES; j++) begin
        ahead_q[i][j] <= slot_key[i] >= slot_key[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: best four slot 0 candidates and the slot 1 behind each
  // --------------------------------------------------------------------------
  // In this cycle first_q holds slot 0 and slot_q already holds slot 1. Slot
  // 1 of a tile ranks below its slot 0, so it can only reach the result
  // behind a slot 0 that did, and the one behind the fourth never can. Each
  // place is taken by exactly one tile, so the OR below is a plain select.
  logic [NUM_TILES-1:0] picked [PICKS];
  candidate_t           lead_q [PICKS];
  candidate_t           trail_q [PICKS-1];

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      logic [3:0] place;
      place = '0;
      for (int u = 0; u < NUM_TILES; u++) begin
        if (u < t) begin
          place = place + 4'(ahead_q[u][t]);
        end else if (u > t) begin
          place = place + 4'(!ahead_q[t][u]);
        end
      end
      for (int k = 0; k < PICKS; k++) begin
        picked[k][t] = place == 4'(k);
      end
    end
  end

  // A lead is nonzero only while some slot 0 copy is, and a trail only while
  // some slot is. Each register is clocked only then or while it still holds
  // a nonzero value, so it always holds what an ungated load would give.
  candidate_t lead_next [PICKS];
  candidate_t trail_next [PICKS-1];
  logic       first_busy;
  logic       slot_busy;

  always_comb begin
    for (int k = 0; k < PICKS; k++) begin
      lead_next[k] = '0;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (picked[k][t]) begin
          lead_next[k] = lead_next[k] | first_q[t];
        end
      end
    end
    for (int k = 0; k < PICKS - 1; k++) begin
      trail_next[k] = '0;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (picked[k][t]) begin
          trail_next[k] = trail_next[k] | slot_q[t];
        end
      end
    end
  end

  assign first_busy = |first_q;
  assign slot_busy  = |slot_q;

  // Each lead and trail is a register of its own generate block, because
  // elements of one array on different clocks read as a memory.
  for (genvar k = 0; k < PICKS; k++) begin : g_lead
    logic       lead_clk;
    candidate_t lead;

    mmtp_clock_gate u_lead_gate (
      .clk         (core_clk),
      .enable      (first_busy || (|lead)),
      .test_enable (scan_en),
      .gated_clk   (lead_clk)
    );

    always_ff @(posedge lead_clk) begin
      lead <= lead_next[k];
    end

    assign lead_q[k] = lead;
  end

  for (genvar k = 0; k < PICKS - 1; k++) begin : g_trail
    logic       trail_clk;
    candidate_t trail;

    mmtp_clock_gate u_trail_gate (
      .clk         (core_clk),
      .enable      (slot_busy || (|trail)),
      .test_enable (scan_en),
      .gated_clk   (trail_clk)
    );

    always_ff @(posedge trail_clk) begin
      trail <= trail_next[k];
    end

    assign trail_q[k] = trail;
  end

  // --------------------------------------------------------------------------
  // Stage 4: final order and output queue
  // --------------------------------------------------------------------------
  // Members 0 to 3 are the leads and 4 to 6 the trails. Lead k beats every
  // later lead and every trail j >= k, so only trail j against lead k > j and
  // the trails among themselves need a comparison.
  localparam int MEMBERS = 2 * PICKS - 1;

  logic [FULL_KEY_BITS-1:0] lead_key [PICKS];
  logic [FULL_KEY_BITS-1:0] trail_key [PICKS-1];
  logic [PICKS-1:0]         trail_over_lead [PICKS-1];
  logic [PICKS-2:0]         trail_over_trail [PICKS-1];
  candidate_t               member [MEMBERS];
  logic [MEMBERS-1:0]       beats [MEMBERS];
  logic [MEMBERS-1:0]       placed [PICKS];
  candidate_t               ordered [PICKS];
  candidate_t               queue_q [PICKS];
  logic [3:0]               queue_xing_id;

  always_comb begin
    for (int k = 0; k < PICKS; k++) begin
      lead_key[k] = full_key(lead_q[k]);
      member[k]   = lead_q[k];
    end
    for (int j = 0; j < PICKS - 1; j++) begin
      trail_key[j]    = full_key(trail_q[j]);
      member[PICKS+j] = trail_q[j];
    end

    for (int j = 0; j < PICKS - 1; j++) begin
      trail_over_lead[j]  = '0;
      trail_over_trail[j] = '0;
      for (int k = j + 1; k < PICKS; k++) begin
        trail_over_lead[j][k] = trail_key[j] > lead_key[k];
      end
      for (int l = j + 1; l < PICKS - 1; l++) begin
        trail_over_trail[j][l] = trail_key[j] >= trail_key[l];
      end
    end

    for (int e = 0; e < MEMBERS; e++) begin
      for (int f = 0; f < MEMBERS; f++) begin
        if (e < PICKS && f < PICKS) begin
          beats[e][f] = e < f;
        end else if (e < PICKS) begin
          beats[e][f] = f - PICKS >= e || !trail_over_lead[f-PICKS][e];
        end else if (f < PICKS) begin
          beats[e][f] = e - PICKS < f && trail_over_lead[e-PICKS][f];
        end else if (e < f) begin
          beats[e][f] = trail_over_trail[e-PICKS][f-PICKS];
        end else if (e > f) begin
          beats[e][f] = !trail_over_trail[f-PICKS][e-PICKS];
        end else begin
          beats[e][f] = 1'b0;
        end
      end
    end

    for (int f = 0; f < MEMBERS; f++) begin
      logic [2:0] place;
      place = '0;
      for (int e = 0; e < MEMBERS; e++) begin
        place = place + 3'(beats[e][f]);
      end
      for (int k = 0; k < PICKS; k++) begin
        placed[k][f] = place == 3'(k);
      end
    end

    // Places behind the last valid member may be shared or left empty by the
    // invalid ones, which still gives an invalid entry there.
    for (int k = 0; k < PICKS; k++) begin
      ordered[k] = '0;
      for (int e = 0; e < MEMBERS; e++) begin
        if (placed[k][e]) begin
          ordered[k] = ordered[k] | member[e];
        end
      end
    end
  end

  // One word leaves per cycle. The next crossing loads five cycles later at
  // the earliest, after the queue has run empty.
  always_ff @(posedge core_clk) begin
    if (xing_stage[2]) begin
      queue_q       <= ordered;
      queue_xing_id <= xing_id_held;
    end else begin
      for (int k = 0; k < PICKS - 1; k++) begin
        queue_q[k] <= queue_q[k+1];
      end
      queue_q[PICKS-1].valid <= 1'b0;
    end
    if (!reset_n) begin
      for (int k = 0; k < PICKS; k++) begin
        queue_q[k].valid <= 1'b0;
      end
    end
  end

  assign out_cand    = queue_q[0];
  assign out_xing_id = queue_xing_id;

endmodule
