// ============================================================================
// mmtp_relay.sv : register stage for static values across the die
// ============================================================================

module mmtp_relay #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_value,
  output logic [WIDTH-1:0] out_value
);

  always_ff @(posedge clk) begin
    out_value <= in_value;
  end

endmodule
