// ============================================================================
// mmtp_table_ctrl.sv : fit and control access to the tables
// ============================================================================

module mmtp_table_ctrl
  import mmtp_pkg::*;
(
  input  logic                      core_clk,

  // Fit reads
  input  logic [NUM_TABLES-1:0]     fit_read,
  input  logic [8*NUM_TABLES-1:0]   fit_addr,
  output logic [32*NUM_TABLES-1:0]  table_rdata,

  // Control access
  input  logic [NUM_TABLES-1:0]     ctrl_request,
  input  logic                      ctrl_write,
  input  logic [7:0]                ctrl_index,
  input  logic [31:0]               ctrl_wdata,
  output logic                      ctrl_grant,

  // SRAM pins
  output logic [NUM_TABLES-1:0]     sram_ce,
  output logic [NUM_TABLES-1:0]     sram_we,
  output logic [8*NUM_TABLES-1:0]   sram_addr,
  output logic [31:0]               sram_wdata,
  input  logic [32*NUM_TABLES-1:0]  sram_rdata
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------
  logic [NUM_TABLES-1:0] ctrl_drive;

  assign ctrl_drive = ctrl_request & ~fit_read;
  assign ctrl_grant = |ctrl_drive;

  // --------------------------------------------------------------------------
  // SRAM inputs
  // --------------------------------------------------------------------------
  always_comb begin
    for (int t = 0; t < NUM_TABLES; t++) begin
      sram_ce[t]          = fit_read[t] | ctrl_drive[t];
      sram_we[t]          = ctrl_drive[t] & ctrl_write;
      sram_addr[8*t +: 8] = fit_read[t] ? fit_addr[8*t +: 8] : ctrl_index;
    end
  end

  assign sram_wdata = ctrl_wdata;

  // --------------------------------------------------------------------------
  // Read data registers
  // --------------------------------------------------------------------------
  // Loaded every cycle. The macro output only moves after a read, so the
  // register shows the last entry read until the next read of that table.
  always_ff @(posedge core_clk) begin
    table_rdata <= sram_rdata;
  end

endmodule
