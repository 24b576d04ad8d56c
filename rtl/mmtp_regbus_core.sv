// ============================================================================
// mmtp_regbus_core.sv : core side of the register bus
// ============================================================================

module mmtp_regbus_core
  import mmtp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic                      ctrl_reset_n,

  // Request from the control domain
  input  logic                      req_valid,
  input  logic                      req_write,
  input  logic [13:0]               req_addr,
  output logic                      ack,
  output logic                      ack_error,
  output logic [31:0]               ack_rdata,

  // Register bank
  output logic                      reg_write,
  input  logic                      reg_mapped,
  input  logic [31:0]               reg_rdata,

  // Tables
  output logic [NUM_TABLES-1:0]     table_request,
  input  logic                      table_grant,
  input  logic [32*NUM_TABLES-1:0]  table_rdata
);

  localparam logic [5:0] TABLE_BASE = 6'd4;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic [NUM_TABLES-1:0] table_hit;
  logic                  table_access;
  logic [31:0]           table_word;

  always_comb begin
    table_word = '0;
    for (int t = 0; t < NUM_TABLES; t++) begin
      table_hit[t] = req_addr[13:8] == TABLE_BASE + 6'(t);
      table_word  |= {32{table_hit[t]}} & table_rdata[32*t +: 32];
    end
  end

  assign table_access = |table_hit;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // Either reset clears this side. The core reset comes here only after every
  // request that the slave accepted has been acknowledged (mmtp_control), and
  // a control reset clears the slave's request with this side, so no request
  // survives a reset on either side.
  logic ack_q;
  logic issued_q;
  logic loaded_q;
  logic link_up;
  logic start;
  logic done;

  assign link_up = core_reset_n & ctrl_reset_n;
  assign start   = link_up & req_valid & ~ack_q & ~issued_q & ~loaded_q;

  assign reg_write     = start & req_write;
  assign table_request = {NUM_TABLES{start}} & table_hit;

  // Register and unmapped accesses finish at once, table writes when the
  // SRAM takes them and table reads two cycles after the SRAM read.
  assign done = (start & ~table_access) | (table_grant & req_write) | loaded_q;

  always_ff @(posedge core_clk) begin
    if (!link_up) begin
      ack_q    <= 1'b0;
      issued_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      issued_q <= table_grant & ~req_write;
      loaded_q <= issued_q;
      if (done) begin
        ack_q <= 1'b1;
      end else if (!req_valid) begin
        ack_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  // A table entry is held here, because the fit can overwrite the read data
  // register in the next cycle. Register data and the error flag are read
  // live by the control side on the edge after the acknowledge. The address
  // has been stable since the request, so only the register leg of that path
  // is timed in one core period.
  logic [31:0] table_data_q;

  always_ff @(posedge core_clk) begin
    if (loaded_q) begin
      table_data_q <= table_word;
    end
  end

  assign ack       = ack_q;
  assign ack_error = ~table_access & ~reg_mapped;
  assign ack_rdata = table_access ? table_data_q : reg_rdata;

endmodule
