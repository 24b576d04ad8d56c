// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int TILE_CHAINS = 2;
`ifdef MMTP_TOP
  localparam int NUM_TILES   = 16;
  localparam int CHAINS      = NUM_TILES * TILE_CHAINS + 8;
`else
  localparam int CHAINS      = TILE_CHAINS;
`endif
  localparam int    EXTRA_BITS = 128;
  localparam int    MAX_REPORT = 8;
  localparam real   PERIOD     = 10.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef MMTP_TOP
  mmtp dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .ctrl_clk      (clk),
    .ctrl_rst_n    (1'b0),
    .hit_valid     ('0),
    .hit_strip     ('0),
    .hit_bc_strobe (1'b0),
    .hit_bc_id     ('0),
    .seg_valid     (),
    .seg_word      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mmtp_tile dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .tile_id       ('0),
    .bus_valid     ('0),
    .bus_road      ('0),
    .bus_offset    ('0),
    .bus_close     (1'b0),
    .thr_h         ('0),
    .thr_s         ('0),
    .cand_valid    (),
    .cand_road     (),
    .cand_mask     (),
    .cand_sum_h    (),
    .cand_sum_u    (),
    .cand_sum_v    (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  // Lengths come from the chain summaries of the layout. At the top, tile t's
  // chain c is top chain 2t + c and has the tile chain's length.
  int length [CHAINS];

  task automatic read_chains(input string file, input int first, input int step, input int copies);
    int    handle;
    int    chain;
    int    flops;
    string clock;
    string line;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "cannot open chain summary %s", file);
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %s %d flops", chain, clock, flops) != 3) begin
        $fatal(1, "unparsed line in %s: %s", file, line);
      end
      for (int copy = 0; copy < copies; copy++) begin
        int index = first + copy * step + chain;
        if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d of %s is out of range", chain, file);
        if (length[index] != 0) $fatal(1, "chain %0d is listed twice", index);
        if (flops <= 0) $fatal(1, "chain %0d has no flops", index);
        length[index] = flops;
      end
    end
    $fclose(handle);
  endtask

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  function automatic bit pattern_bit(int chain, int position);
    bit [31:0] hash;
    hash = 32'(position) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[16];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Every SDFH stage drives the next scan input from QN, so a chain of odd
  // length delivers the pattern complemented.
  int mismatches [CHAINS];
  int checked    [CHAINS];

  initial begin
    string chains_file;
    string tile_chains_file;
    int    cycles;
    int    failed;

    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains= summary given");
`ifdef MMTP_TOP
    if (!$value$plusargs("tile_chains=%s", tile_chains_file)) $fatal(1, "no +tile_chains= summary given");
    read_chains(tile_chains_file, 0, TILE_CHAINS, NUM_TILES);
`endif
    read_chains(chains_file, 0, 0, 1);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "chain %0d has no length in the summaries", chain);
      cycles = (length[chain] + EXTRA_BITS > cycles) ? length[chain] + EXTRA_BITS : cycles;
      mismatches[chain] = 0;
      checked[chain]    = 0;
    end

    // Sample after each rising edge, then drive the next bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - length[chain];
        bit expected;
        if (position >= 0 && position < EXTRA_BITS) begin
          expected = pattern_bit(chain, position) ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < MAX_REPORT) begin
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, position, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = (cycle < length[chain] + EXTRA_BITS) ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %5d flops  %3d bits checked  %0d mismatches",
               chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != EXTRA_BITS) failed++;
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
