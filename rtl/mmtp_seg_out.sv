// ============================================================================
// mmtp_seg_out.sv : segment port registers
// ============================================================================

module mmtp_seg_out (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        seg_valid,
  output logic [31:0] seg_word
);

  // The word register is cleared with its valid, because the port must read
  // 0 in every cycle without a segment, reset included.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      seg_valid <= 1'b0;
      seg_word  <= '0;
    end else begin
      seg_valid <= word_valid;
      seg_word  <= word_valid ? word : '0;
    end
  end

endmodule
