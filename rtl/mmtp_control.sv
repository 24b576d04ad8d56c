// ============================================================================
// mmtp_control.sv : control port, core registers and table SRAMs
// ============================================================================

module mmtp_control
  import mmtp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      ctrl_clk,
  input  logic                      core_reset_n,
  input  logic                      ctrl_reset_n,
  input  logic                      scan_en,

  // AXI4-Lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [15:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [15:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // Events
  input  logic                      ev_ignored_strobe,
  input  logic                      ev_short_crossing,
  input  logic [3:0]                ev_dropped_hits,
  input  logic [3:0]                ev_range_drops,

  // Settings
  output logic [14*NUM_LANES-1:0]   plane_align,
  output logic [14*NUM_LANES-1:0]   plane_stereo,
  output logic [16*NUM_LANES-1:0]   plane_invz,
  output logic [THR_BITS-1:0]       thr_h,
  output logic [THR_BITS-1:0]       thr_s,
  output logic [NUM_LANES-1:0]      plane_off,

  // Fit tables
  input  logic [NUM_TABLES-1:0]     fit_read,
  input  logic [8*NUM_TABLES-1:0]   fit_addr,
  output logic [32*NUM_TABLES-1:0]  table_rdata
);

  // --------------------------------------------------------------------------
  // Reset of the logic behind the port
  // --------------------------------------------------------------------------
  // READY takes the core reset three core cycles after its port sample, the
  // latest that meets the output budget. The register bus, the core registers
  // and the table enables take it only once core_rst_n has been sampled low
  // at seven core edges in a row. Counted from the first low sample, a
  // transfer accepted at the last ctrl edge before READY falls starts by the
  // third edge, gets its table by the third too, since the fit's reads stop
  // with the west region's reset at the second, and is acknowledged by the
  // fifth. The slave takes the acknowledge at the next ctrl edge, the seventh
  // at the latest, which still sees it as the bus is first reset. Every
  // accepted transfer is so performed and answered as it would be without the
  // reset. The release is not delayed.
  localparam int RESET_HOLD = 7;

  logic [RESET_HOLD-2:0] core_reset_history_q;
  logic                  bus_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_history_q <= {core_reset_history_q[RESET_HOLD-3:0], core_reset_n};
  end

  assign bus_reset_n = core_reset_n | (|core_reset_history_q);

  // --------------------------------------------------------------------------
  // Control clock side
  // --------------------------------------------------------------------------
  logic        req_valid;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  mmtp_axi_slave u_axi (
    .ctrl_clk      (ctrl_clk),
    .ctrl_reset_n  (ctrl_reset_n),
    .core_reset_n  (core_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  // --------------------------------------------------------------------------
  // Core clock side
  // --------------------------------------------------------------------------
  logic                     reg_write;
  logic                     reg_mapped;
  logic [31:0]              reg_rdata;
  logic [NUM_TABLES-1:0]    table_request;
  logic                     table_grant;

  mmtp_regbus_core u_bus (
    .core_clk      (core_clk),
    .core_reset_n  (bus_reset_n),
    .ctrl_reset_n  (ctrl_reset_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .reg_write     (reg_write),
    .reg_mapped    (reg_mapped),
    .reg_rdata     (reg_rdata),
    .table_request (table_request),
    .table_grant   (table_grant),
    .table_rdata   (table_rdata)
  );

  mmtp_core_regs u_regs (
    .core_clk          (core_clk),
    .core_reset_n      (bus_reset_n),
    .scan_en           (scan_en),
    .write_en          (reg_write),
    .addr              (req_addr),
    .wdata             (req_wdata),
    .mapped            (reg_mapped),
    .rdata             (reg_rdata),
    .ev_ignored_strobe (ev_ignored_strobe),
    .ev_short_crossing (ev_short_crossing),
    .ev_dropped_hits   (ev_dropped_hits),
    .ev_range_drops    (ev_range_drops),
    .thr_h             (thr_h),
    .thr_s             (thr_s),
    .plane_off         (plane_off),
    .plane_align       (plane_align),
    .plane_stereo      (plane_stereo),
    .plane_invz        (plane_invz)
  );

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  logic [NUM_TABLES-1:0]    sram_ce;
  logic [NUM_TABLES-1:0]    sram_we;
  logic [8*NUM_TABLES-1:0]  sram_addr;
  logic [31:0]              sram_wdata;
  logic [32*NUM_TABLES-1:0] sram_rdata;

  mmtp_table_ctrl u_tables (
    .core_clk     (core_clk),
    .fit_read     (fit_read),
    .fit_addr     (fit_addr),
    .table_rdata  (table_rdata),
    .ctrl_request (table_request),
    .ctrl_write   (req_write),
    .ctrl_index   (req_addr[7:0]),
    .ctrl_wdata   (req_wdata),
    .ctrl_grant   (table_grant),
    .sram_ce      (sram_ce),
    .sram_we      (sram_we),
    .sram_addr    (sram_addr),
    .sram_wdata   (sram_wdata),
    .sram_rdata   (sram_rdata)
  );

  mmtp_sram_256x32 u_table_0 (
    .clk     (core_clk),
    .reset_n (bus_reset_n),
    .scan_en (scan_en),
    .ce      (sram_ce[TABLE_RECIP_H]),
    .we      (sram_we[TABLE_RECIP_H]),
    .addr    (sram_addr[8*TABLE_RECIP_H +: 8]),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata[32*TABLE_RECIP_H +: 32])
  );

  mmtp_sram_256x32 u_table_1 (
    .clk     (core_clk),
    .reset_n (bus_reset_n),
    .scan_en (scan_en),
    .ce      (sram_ce[TABLE_RECIP_P]),
    .we      (sram_we[TABLE_RECIP_P]),
    .addr    (sram_addr[8*TABLE_RECIP_P +: 8]),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata[32*TABLE_RECIP_P +: 32])
  );

  mmtp_sram_256x32 u_table_2 (
    .clk     (core_clk),
    .reset_n (bus_reset_n),
    .scan_en (scan_en),
    .ce      (sram_ce[TABLE_ATAN_TH]),
    .we      (sram_we[TABLE_ATAN_TH]),
    .addr    (sram_addr[8*TABLE_ATAN_TH +: 8]),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata[32*TABLE_ATAN_TH +: 32])
  );

  mmtp_sram_256x32 u_table_3 (
    .clk     (core_clk),
    .reset_n (bus_reset_n),
    .scan_en (scan_en),
    .ce      (sram_ce[TABLE_ATAN_PHI]),
    .we      (sram_we[TABLE_ATAN_PHI]),
    .addr    (sram_addr[8*TABLE_ATAN_PHI +: 8]),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata[32*TABLE_ATAN_PHI +: 32])
  );

  mmtp_sram_256x32 u_table_4 (
    .clk     (core_clk),
    .reset_n (bus_reset_n),
    .scan_en (scan_en),
    .ce      (sram_ce[TABLE_ATAN_DEF]),
    .we      (sram_we[TABLE_ATAN_DEF]),
    .addr    (sram_addr[8*TABLE_ATAN_DEF +: 8]),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata[32*TABLE_ATAN_DEF +: 32])
  );

endmodule
