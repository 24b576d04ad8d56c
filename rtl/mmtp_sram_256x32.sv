// ============================================================================
// mmtp_sram_256x32.sv : table SRAM with guarded chip enable
// ============================================================================

module mmtp_sram_256x32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic enable;

  // The gate sits after the last register, so an edge taken in reset or in
  // scan shift never reaches the array, whatever the registers hold.
  assign enable = ce & reset_n & ~scan_en;

  fakeram7_256x32 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
