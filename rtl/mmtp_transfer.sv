// ============================================================================
// mmtp_transfer.sv : merge to fit register stages
// ============================================================================

module mmtp_transfer
  import mmtp_pkg::*;
(
  input  logic       core_clk,
  input  logic       reset_n,
  input  candidate_t in_cand,
  input  logic [3:0] in_xing_id,
  output candidate_t out_cand,
  output logic [3:0] out_xing_id
);

  // Two stages carry a segment from the hub to the west strip. They hold no
  // logic, so each may be placed anywhere along the way.
  candidate_t near_cand;
  logic [3:0] near_xing_id;

  always_ff @(posedge core_clk) begin
    near_cand    <= in_cand;
    near_xing_id <= in_xing_id;
    out_cand     <= near_cand;
    out_xing_id  <= near_xing_id;
    if (!reset_n) begin
      near_cand.valid <= 1'b0;
      out_cand.valid  <= 1'b0;
    end
  end

endmodule
