// ============================================================================
// mmtp_reset_reg.sv : registered copy of a synchronous reset
// ============================================================================

module mmtp_reset_reg #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= STAGES'({stage_n, reset_in_n});
  end

  assign reset_out_n = stage_n[STAGES-1];

endmodule
