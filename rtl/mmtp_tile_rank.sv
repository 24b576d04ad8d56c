// ============================================================================
// mmtp_tile_rank.sv : candidate rank, suppression and best two
// ============================================================================

module mmtp_tile_rank
  import mmtp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        close,
  input  logic [THR_BITS-1:0]                         thr_h,
  input  logic [THR_BITS-1:0]                         thr_s,
  input  logic [ROAD_BITS-1:0]                        tile_base,
  input  logic [ROADS_PER_TILE+1:0][NUM_LANES-1:0]    shadow_mask,
  input  logic [ROADS_PER_TILE+1:0][SUM_H_BITS-1:0]   shadow_sum_h,
  input  logic [ROADS_PER_TILE+1:0][SUM_S_BITS-1:0]   shadow_sum_u,
  input  logic [ROADS_PER_TILE+1:0][SUM_S_BITS-1:0]   shadow_sum_v,
  input  logic [ROADS_PER_TILE+1:0]                   shadow_own,
  output candidate_t                                  candidate
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // Road j of the tile is global road tile_base - 1 + j. Roads 0 and R + 1
  // are the guards. Real roads are paired into leaves (1, 2), (3, 4) and so
  // on, and at most one road of a pair survives suppression.
  localparam int ROADS      = ROADS_PER_TILE;
  localparam int HELD       = ROADS_PER_TILE + 2;
  localparam int LEAVES     = (ROADS_PER_TILE + 1) / 2;
  localparam int PAIRS      = LEAVES * (LEAVES - 1) / 2;
  localparam int COUNT_BITS = 4;
  localparam int KEY_BITS   = COUNT_BITS + SUM_H_BITS;
  localparam int INDEX_BITS = $clog2(ROADS_PER_TILE);

  typedef logic [KEY_BITS-1:0] key_t;

  function automatic int pair_index(int upper, int lower);
    return upper * LEAVES - upper * (upper + 1) / 2 + lower - upper - 1;
  endfunction

  function automatic logic [2:0] count_pair(logic [1:0] bits);
    return 3'(bits[0]) + 3'(bits[1]);
  endfunction

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------
  // The shadows are read again by the final select, four cycles after they
  // were loaded. That holds because crossings close at least
  // MIN_WINDOW_CYCLES apart, so the shadows are not reloaded before then.
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[4:0], close};
    end
  end

  logic [4:0] stage_clk;

  for (genvar s = 0; s < 5; s++) begin : g_stage_gate
    mmtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (step[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Candidate flags and keys
  // --------------------------------------------------------------------------
  logic [HELD-1:0] is_candidate;
  key_t [HELD-1:0] key;
  logic [HELD-1:0] candidate_q;
  key_t [HELD-1:0] key_q;

  always_comb begin
    for (int j = 0; j < HELD; j++) begin
      logic [NUM_LANES-1:0]  mask;
      logic [2:0]            count_h;
      logic [2:0]            count_s;
      logic [SUM_H_BITS-1:0] sum_h;
      logic [SUM_H_BITS-1:0] magnitude;

      mask      = shadow_mask[j];
      sum_h     = shadow_sum_h[j];
      count_h   = count_pair(mask[1:0]) + count_pair(mask[3:2]);
      count_s   = count_pair(mask[5:4]) + count_pair(mask[7:6]);
      magnitude = sum_h[SUM_H_BITS-1] ? -sum_h : sum_h;

      is_candidate[j] = shadow_own[j]
                     && (|mask[3:0]) && (|mask[5:4]) && (|mask[7:6])
                     && (count_h >= thr_h) && (count_s >= thr_s);
      key[j]          = {COUNT_BITS'(count_h) + COUNT_BITS'(count_s), ~magnitude};
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    candidate_q <= is_candidate;
    key_q       <= key;
  end

  // --------------------------------------------------------------------------
  // Neighbour suppression
  // --------------------------------------------------------------------------
  // On equal keys the lower road ranks higher, so ahead[j] tells whether road
  // j ranks above road j + 1.
  logic [HELD-2:0]    ahead;
  logic [HELD-1:0]    survivor;
  logic [LEAVES-1:0]  leaf_valid;
  logic [LEAVES-1:0]  leaf_lower;
  key_t [LEAVES-1:0]  leaf_key;
  logic [LEAVES-1:0]  leaf_valid_q;
  logic [LEAVES-1:0]  leaf_lower_q;
  key_t [LEAVES-1:0]  leaf_key_q;

  always_comb begin
    for (int j = 0; j < HELD - 1; j++) begin
      ahead[j] = key_q[j] >= key_q[j+1];
    end

    survivor = '0;
    for (int j = 1; j <= ROADS; j++) begin
      survivor[j] = candidate_q[j]
                 && !(candidate_q[j-1] && ahead[j-1])
                 && !(candidate_q[j+1] && !ahead[j]);
    end

    for (int i = 0; i < LEAVES; i++) begin
      leaf_lower[i] = survivor[2*i+1];
      leaf_valid[i] = survivor[2*i+1] || survivor[2*i+2];
      leaf_key[i]   = survivor[2*i+1] ? key_q[2*i+1] : key_q[2*i+2];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    leaf_valid_q <= leaf_valid;
    leaf_lower_q <= leaf_lower;
    leaf_key_q   <= leaf_key;
  end

  // --------------------------------------------------------------------------
  // Leaf comparisons
  // --------------------------------------------------------------------------
  logic [PAIRS-1:0]  above;
  logic [PAIRS-1:0]  above_q;
  logic [LEAVES-1:0] pair_valid_q;
  logic [LEAVES-1:0] pair_lower_q;

  always_comb begin
    for (int upper = 0; upper < LEAVES; upper++) begin
      for (int lower = upper + 1; lower < LEAVES; lower++) begin
        above[pair_index(upper, lower)] = leaf_key_q[upper] >= leaf_key_q[lower];
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    above_q      <= above;
    pair_valid_q <= leaf_valid_q;
    pair_lower_q <= leaf_lower_q;
  end

  // --------------------------------------------------------------------------
  // First and second
  // --------------------------------------------------------------------------
  // A leaf is first when no valid leaf ranks above it, and second when
  // exactly one does.
  logic [ROADS-1:0] first;
  logic [ROADS-1:0] second;
  logic [ROADS-1:0] first_q;
  logic [ROADS-1:0] second_q;

  always_comb begin
    first  = '0;
    second = '0;
    for (int i = 0; i < LEAVES; i++) begin
      logic none_above;
      logic one_above;
      logic beaten;

      none_above = 1'b1;
      one_above  = 1'b0;
      for (int other = 0; other < LEAVES; other++) begin
        if (other != i) begin
          if (other < i) begin
            beaten = pair_valid_q[other] && above_q[pair_index(other, i)];
          end else begin
            beaten = pair_valid_q[other] && !above_q[pair_index(i, other)];
          end
          one_above  = (one_above && !beaten) || (none_above && beaten);
          none_above = none_above && !beaten;
        end
      end

      first[2*i]  = pair_valid_q[i] && none_above && pair_lower_q[i];
      second[2*i] = pair_valid_q[i] && one_above && pair_lower_q[i];
      if (2 * i + 1 < ROADS) begin
        first[2*i+1]  = pair_valid_q[i] && none_above && !pair_lower_q[i];
        second[2*i+1] = pair_valid_q[i] && one_above && !pair_lower_q[i];
      end
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    first_q  <= first;
    second_q <= second;
  end

  // --------------------------------------------------------------------------
  // Field select
  // --------------------------------------------------------------------------
  candidate_t pick_first;
  candidate_t pick_second;
  candidate_t held;
  candidate_t candidate_next;

  function automatic candidate_t pick(
    logic [ROADS-1:0]                         select,
    logic [ROAD_BITS-1:0]                     base,
    logic [ROADS_PER_TILE+1:0][NUM_LANES-1:0]  masks,
    logic [ROADS_PER_TILE+1:0][SUM_H_BITS-1:0] sums_h,
    logic [ROADS_PER_TILE+1:0][SUM_S_BITS-1:0] sums_u,
    logic [ROADS_PER_TILE+1:0][SUM_S_BITS-1:0] sums_v
  );
    candidate_t            result;
    logic [INDEX_BITS-1:0] index;

    result = '0;
    index  = '0;
    for (int k = 0; k < ROADS; k++) begin
      if (select[k]) begin
        index        = index | INDEX_BITS'(k);
        result.mask  = result.mask | masks[k+1];
        result.sum_h = result.sum_h | sums_h[k+1];
        result.sum_u = result.sum_u | sums_u[k+1];
        result.sum_v = result.sum_v | sums_v[k+1];
      end
    end
    result.valid = |select;
    result.road  = result.valid ? base + ROAD_BITS'(index) : '0;
    return result;
  endfunction

  assign pick_first  = pick(first_q, tile_base, shadow_mask, shadow_sum_h, shadow_sum_u, shadow_sum_v);
  assign pick_second = pick(second_q, tile_base, shadow_mask, shadow_sum_h, shadow_sum_u, shadow_sum_v);

  always_ff @(posedge stage_clk[4]) begin
    held <= pick_second;
  end

  // --------------------------------------------------------------------------
  // Output slots
  // --------------------------------------------------------------------------
  always_comb begin
    candidate_next = '0;
    if (step[4]) begin
      candidate_next = pick_first;
    end
    if (step[5]) begin
      candidate_next = held;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
    if (!rst_n) begin
      candidate.valid <= 1'b0;
    end
  end

endmodule
