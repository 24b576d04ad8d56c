// ============================================================================
// xstate_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xstate_tb;

  import mmtp_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD    = 0.7338;
  localparam int  CORE_RESET_MIN = 16;
  localparam int  CTRL_RESET_MIN = 8;
  localparam int  IDLE_CYCLES    = 32;
  localparam int  AXI_TIMEOUT    = 200;

  localparam bit [15:0] ID_ADDR     = 16'h0000;
  localparam bit [31:0] ID_VALUE    = 32'h4D4D_5450;
  localparam bit [15:0] THRESH_ADDR = 16'h0004;
  localparam bit [31:0] THRESH_TEST = 32'h0000_0045;
  localparam bit [1:0]  OKAY        = 2'b00;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                            core_clk   = 1'b0;
  logic                            ctrl_clk   = 1'b0;
  logic                            core_rst_n = 1'b0;
  logic                            ctrl_rst_n = 1'b0;
  logic [NUM_LANES-1:0]            hit_valid  = '0;
  logic [NUM_LANES*STRIP_BITS-1:0] hit_strip  = 'x;
  logic                            hit_bc_strobe = 1'b0;
  logic [BCID_BITS-1:0]            hit_bc_id  = 'x;
  logic                            seg_valid;
  logic [31:0]                     seg_word;
  logic                            s_axi_awvalid = 1'b0;
  logic                            s_axi_awready;
  logic [15:0]                     s_axi_awaddr  = 'x;
  logic                            s_axi_wvalid  = 1'b0;
  logic                            s_axi_wready;
  logic [31:0]                     s_axi_wdata   = 'x;
  logic [3:0]                      s_axi_wstrb   = 'x;
  logic                            s_axi_bvalid;
  logic                            s_axi_bready  = 1'b0;
  logic [1:0]                      s_axi_bresp;
  logic                            s_axi_arvalid = 1'b0;
  logic                            s_axi_arready;
  logic [15:0]                     s_axi_araddr  = 'x;
  logic                            s_axi_rvalid;
  logic                            s_axi_rready  = 1'b0;
  logic [31:0]                     s_axi_rdata;
  logic [1:0]                      s_axi_rresp;
  logic [SCAN_CHAINS-1:0]          scan_out;

  mmtp dut (
    .core_clk, .core_rst_n, .ctrl_clk, .ctrl_rst_n,
    .hit_valid, .hit_strip, .hit_bc_strobe, .hit_bc_id,
    .seg_valid, .seg_word,
    .s_axi_awvalid, .s_axi_awready, .s_axi_awaddr,
    .s_axi_wvalid, .s_axi_wready, .s_axi_wdata, .s_axi_wstrb,
    .s_axi_bvalid, .s_axi_bready, .s_axi_bresp,
    .s_axi_arvalid, .s_axi_arready, .s_axi_araddr,
    .s_axi_rvalid, .s_axi_rready, .s_axi_rdata, .s_axi_rresp,
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // ctrl_clk rises at every second rising edge of core_clk.
  int core_edges = 0;

  always begin
    #(CORE_PERIOD / 2);
    core_clk = 1'b1;
    ctrl_clk = (core_edges % 2 == 0);
    core_edges++;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------
  // Checked at every falling core edge once both resets have ended, so each
  // value is seen after the rising edge that made it.
  bit checking  = 1'b0;
  int unknowns  = 0;
  int samples   = 0;

  function automatic void check_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknowns < 16) $display("%0.3f ns: %s is %h", $realtime, name, value);
      unknowns++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check_known("seg_valid",     32'(seg_valid));
      check_known("seg_word",      seg_word);
      check_known("s_axi_awready", 32'(s_axi_awready));
      check_known("s_axi_wready",  32'(s_axi_wready));
      check_known("s_axi_bvalid",  32'(s_axi_bvalid));
      check_known("s_axi_bresp",   32'(s_axi_bresp));
      check_known("s_axi_arready", 32'(s_axi_arready));
      check_known("s_axi_rvalid",  32'(s_axi_rvalid));
      check_known("s_axi_rresp",   32'(s_axi_rresp));
      check_known("s_axi_rdata",   s_axi_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // Inputs change just after a rising ctrl_clk edge and handshakes are
  // sampled at the next one.
  task automatic ctrl_cycle();
    @(posedge ctrl_clk);
    #0.05;
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, output bit [1:0] resp);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int cycles       = 0;
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    forever begin
      @(posedge ctrl_clk);
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)   data_done    = 1'b1;
      if (s_axi_bvalid) break;
      if (++cycles > AXI_TIMEOUT) $fatal(1, "no write response for address %h", addr);
      #0.05;
      if (address_done) begin s_axi_awvalid = 1'b0; s_axi_awaddr = 'x; end
      if (data_done)    begin s_axi_wvalid  = 1'b0; s_axi_wdata  = 'x; s_axi_wstrb = 'x; end
    end
    resp = s_axi_bresp;
    if (!address_done || !data_done) $error("write response before address and data were taken");
    #0.05;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
    bit address_done = 1'b0;
    int cycles       = 0;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    forever begin
      @(posedge ctrl_clk);
      if (s_axi_arvalid && s_axi_arready) address_done = 1'b1;
      if (s_axi_rvalid) break;
      if (++cycles > AXI_TIMEOUT) $fatal(1, "no read data for address %h", addr);
      #0.05;
      if (address_done) begin s_axi_arvalid = 1'b0; s_axi_araddr = 'x; end
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    if (!address_done) $error("read data before the address was taken");
    #0.05;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int        core_release;
    int        ctrl_release;
    bit [1:0]  resp;
    bit [31:0] data;

    // The seed picks which reset ends first and by how much. Both are held
    // for at least their minimum length.
    core_release = CORE_RESET_MIN + $urandom_range(0, 6);
    ctrl_release = 2 * CTRL_RESET_MIN + 2 * $urandom_range(0, 3);
    $display("core reset for %0d core cycles, control reset for %0d control cycles",
             core_release, ctrl_release / 2);

    // Resets
    fork
      begin
        repeat (core_release) @(posedge core_clk);
        #0.05 core_rst_n = 1'b1;
      end
      begin
        repeat (ctrl_release) @(posedge core_clk);
        #0.05 ctrl_rst_n = 1'b1;
      end
    join
    hit_strip    = '0;
    hit_bc_id    = '0;
    @(negedge core_clk);
    checking = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // One write and two reads
    ctrl_cycle();
    axi_write(THRESH_ADDR, THRESH_TEST, resp);
    if (resp !== OKAY) $error("THRESH write answered %b", resp);
    ctrl_cycle();
    axi_read(THRESH_ADDR, data, resp);
    if (resp !== OKAY || data !== THRESH_TEST) $error("THRESH read %h (%b), expected %h", data, resp, THRESH_TEST);
    ctrl_cycle();
    axi_read(ID_ADDR, data, resp);
    if (resp !== OKAY || data !== ID_VALUE) $error("ID read %h (%b), expected %h", data, resp, ID_VALUE);

    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    if (unknowns != 0) begin
      $error("%0d unknown output values in %0d samples after reset", unknowns, samples);
    end else begin
      $display("x check: no unknown control output in %0d core cycles after reset", samples);
    end
    $finish;
  end

endmodule
