// ============================================================================
// scan_shift_tb.sv : scan chains and tables of the layout netlists
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import mmtp_pkg::*;
`ifdef MMTP_TOP
  import mmtp_model_pkg::table_entry;
  import mmtp_model_pkg::TABLE_ENTRIES;
  import mmtp_model_pkg::ADDR_ID;
  import mmtp_model_pkg::ADDR_TABLE;
  import mmtp_model_pkg::ID_VALUE;
`endif

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
`ifdef MMTP_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = TILE_CHAINS;
`endif
  localparam int  PATTERNS   = 4;
  localparam int  MAX_REPORT = 8;
  localparam real PERIOD     = 10.0;

  localparam string PATTERN_NAME [PATTERNS + 1] = '{"zeros", "ones", "alternating", "random", "fill"};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks shift at PERIOD with aligned edges. In functional mode
  // ctrl_clk rises at every second rising edge of core_clk.
  logic core_clk     = 1'b0;
  logic ctrl_clk     = 1'b0;
  bit   ctrl_divided = 1'b0;
  int   core_edges   = 0;

  always begin
    #(PERIOD / 2);
    core_clk = 1'b1;
    ctrl_clk = !ctrl_divided || (core_edges % 2 == 0);
    core_edges++;
    #(PERIOD / 2);
    core_clk = 1'b0;
    if (!ctrl_divided) ctrl_clk = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic              core_rst_n = 1'b0;
  logic              scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef MMTP_TOP
  logic        ctrl_rst_n    = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  mmtp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .hit_valid     ('0),
    .hit_strip     ('0),
    .hit_bc_strobe (1'b0),
    .hit_bc_id     ('0),
    .seg_valid     (),
    .seg_word      (),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mmtp_tile dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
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
  // At the top, tile t's chain c is top chain TILE_CHAINS * t + c and has the
  // tile chain's length. Only the last top chain shifts on ctrl_clk.
  int length [CHAINS];

  function automatic string chain_clock(int chain);
`ifdef MMTP_TOP
    return (chain == SCAN_CHAINS - 1) ? "ctrl_clk" : "core_clk";
`else
    return "core_clk";
`endif
  endfunction

  task automatic read_chains(input string file, input int step, input int copies);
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
        int index = copy * step + chain;
        if (index < 0 || index >= CHAINS) $fatal(1, "chain %0d of %s is out of range", chain, file);
        if (length[index] != 0) $fatal(1, "chain %0d is listed twice", index);
        if (flops <= 0) $fatal(1, "chain %0d has no flops", index);
        if (clock != chain_clock(index)) $fatal(1, "chain %0d shifts on %s, expected %s", index, clock, chain_clock(index));
        length[index] = flops;
      end
    end
    $fclose(handle);
  endtask

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain takes zeros, ones, alternating and pseudo-random bits, one
  // chain length of each, and then the fill until the last cycle.
  int total_cycles;

  function automatic bit random_bit(int chain, int position);
    bit [31:0] hash;
    hash = 32'(position) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[16];
  endfunction

  function automatic int pattern_of(int chain, int cycle);
    int segment = cycle / length[chain];
    return (segment < PATTERNS) ? segment : PATTERNS;
  endfunction

  // Every SDFH stage passes QN to the next scan input, so a bit changes
  // polarity at each stage. Alternating bits at scan_in therefore leave every
  // flop at the same value, and the fill is phased to end with all at 1.
  function automatic bit stream_bit(int chain, int cycle);
    case (pattern_of(chain, cycle))
      0:       return 1'b0;
      1:       return 1'b1;
      2:       return cycle[0];
      3:       return random_bit(chain, cycle);
      default: return (total_cycles - 1 - cycle) % 2 == 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // The bit shifted in at cycle c leaves the chain at cycle c + length,
  // complemented where the length is odd. Every bit after the chain's first
  // contents is compared.
  int mismatches [CHAINS][PATTERNS + 1];
  int checked    [CHAINS][PATTERNS + 1];

  task automatic shift_patterns();
    total_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_cycles = (PATTERNS + 1) * length[chain] > total_cycles ? (PATTERNS + 1) * length[chain] : total_cycles;
      for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
        mismatches[chain][pattern] = 0;
        checked[chain][pattern]    = 0;
      end
    end

    // Sample after each rising edge, then drive the next bit.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int shifted = cycle - length[chain];
        if (shifted >= 0) begin
          automatic int pattern  = pattern_of(chain, shifted);
          automatic bit expected = stream_bit(chain, shifted) ^ length[chain][0];
          checked[chain][pattern]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain][pattern] < MAX_REPORT) begin
              $display("chain %0d, %s bit %0d: scan_out %b, expected %b",
                       chain, PATTERN_NAME[pattern], shifted % length[chain], scan_out[chain], expected);
            end
            mismatches[chain][pattern]++;
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end
    @(negedge core_clk);
  endtask

  // The fill leaves every last flop at 1, whose QN drives scan_out low.
  function automatic int filled_chains();
    int count = 0;
    for (int chain = 0; chain < CHAINS; chain++) count += (scan_out[chain] === 1'b0);
    return count;
  endfunction

  function automatic int failed_chains();
    int count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = (scan_out[chain] !== 1'b0);
      for (int pattern = 0; pattern <= PATTERNS; pattern++) errors += mismatches[chain][pattern];
      for (int pattern = 0; pattern < PATTERNS; pattern++) errors += (checked[chain][pattern] != length[chain]);
      count += (errors != 0);
    end
    return count;
  endfunction

  task automatic report_chains();
    $display("");
    $display("chain  clock      flops    zeros     ones  alternating   random  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      for (int pattern = 0; pattern <= PATTERNS; pattern++) errors += mismatches[chain][pattern];
      $display("%5d  %s  %6d  %7d  %7d  %11d  %7d  %10d", chain, chain_clock(chain), length[chain],
               checked[chain][0], checked[chain][1], checked[chain][2], checked[chain][3], errors);
    end
    $display("");
  endtask

`ifdef MMTP_TOP
  // --------------------------------------------------------------------------
  // Table SRAMs
  // --------------------------------------------------------------------------
  // The arrays of the five SRAM models, reached by their instance names in
  // the layout netlist.
  localparam int AXI_TIMEOUT = 200;
  localparam bit [1:0] OKAY  = 2'b00;

  function automatic bit [31:0] preload_entry(int t, int i);
    return ~table_entry(t, i);
  endfunction

  function automatic logic [31:0] array_entry(int t, int i);
    case (t)
      0:       return dut.\u_control.u_table_0.u_ram .mem[i];
      1:       return dut.\u_control.u_table_1.u_ram .mem[i];
      2:       return dut.\u_control.u_table_2.u_ram .mem[i];
      3:       return dut.\u_control.u_table_3.u_ram .mem[i];
      default: return dut.\u_control.u_table_4.u_ram .mem[i];
    endcase
  endfunction

  task automatic preload_tables();
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      dut.\u_control.u_table_0.u_ram .mem[i] = preload_entry(0, i);
      dut.\u_control.u_table_1.u_ram .mem[i] = preload_entry(1, i);
      dut.\u_control.u_table_2.u_ram .mem[i] = preload_entry(2, i);
      dut.\u_control.u_table_3.u_ram .mem[i] = preload_entry(3, i);
      dut.\u_control.u_table_4.u_ram .mem[i] = preload_entry(4, i);
    end
  endtask

  // Compares every array entry with the preload (expect_reload 0) or with
  // the table contents, and returns the number of differences.
  function automatic int compare_arrays(bit expect_reload);
    int differences = 0;
    for (int t = 0; t < NUM_TABLES; t++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        logic [31:0] held     = array_entry(t, i);
        bit   [31:0] expected = expect_reload ? table_entry(t, i) : preload_entry(t, i);
        if (held !== expected) begin
          if (differences < MAX_REPORT) $display("table %0d entry %0d holds %h, expected %h", t, i, held, expected);
          differences++;
        end
      end
    end
    return differences;
  endfunction

  // The SRAM inputs as the first functional edge will see them
  task automatic show_sram_pins();
    $display("table 0 pins: ce_in %b, we_in %b, addr_in %h, wd_in %h", dut.\u_control.u_table_0.u_ram .ce_in,
             dut.\u_control.u_table_0.u_ram .we_in, dut.\u_control.u_table_0.u_ram .addr_in, dut.\u_control.u_table_0.u_ram .wd_in);
    $display("table 1 pins: ce_in %b, we_in %b, addr_in %h, wd_in %h", dut.\u_control.u_table_1.u_ram .ce_in,
             dut.\u_control.u_table_1.u_ram .we_in, dut.\u_control.u_table_1.u_ram .addr_in, dut.\u_control.u_table_1.u_ram .wd_in);
    $display("table 2 pins: ce_in %b, we_in %b, addr_in %h, wd_in %h", dut.\u_control.u_table_2.u_ram .ce_in,
             dut.\u_control.u_table_2.u_ram .we_in, dut.\u_control.u_table_2.u_ram .addr_in, dut.\u_control.u_table_2.u_ram .wd_in);
    $display("table 3 pins: ce_in %b, we_in %b, addr_in %h, wd_in %h", dut.\u_control.u_table_3.u_ram .ce_in,
             dut.\u_control.u_table_3.u_ram .we_in, dut.\u_control.u_table_3.u_ram .addr_in, dut.\u_control.u_table_3.u_ram .wd_in);
    $display("table 4 pins: ce_in %b, we_in %b, addr_in %h, wd_in %h", dut.\u_control.u_table_4.u_ram .ce_in,
             dut.\u_control.u_table_4.u_ram .we_in, dut.\u_control.u_table_4.u_ram .addr_in, dut.\u_control.u_table_4.u_ram .wd_in);
  endtask

  // --------------------------------------------------------------------------
  // Control port
  // --------------------------------------------------------------------------
  // Inputs change 1 ns after a rising ctrl_clk edge and handshakes are
  // sampled at the next one.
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
      if (s_axi_bvalid === 1'b1) break;
      if (++cycles > AXI_TIMEOUT) $fatal(1, "no write response for address %h", addr);
      #1;
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done)    s_axi_wvalid  = 1'b0;
    end
    resp = s_axi_bresp;
    if (!address_done || !data_done) $error("write response before address and data were taken");
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input bit [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit address_done = 1'b0;
    int cycles       = 0;
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    forever begin
      @(posedge ctrl_clk);
      if (s_axi_arvalid && s_axi_arready) address_done = 1'b1;
      if (s_axi_rvalid === 1'b1) break;
      if (++cycles > AXI_TIMEOUT) $fatal(1, "no read data for address %h", addr);
      #1;
      if (address_done) s_axi_arvalid = 1'b0;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    if (!address_done) $error("read data before the address was taken");
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  function automatic bit [15:0] table_addr(int t, int i);
    return ADDR_TABLE + 16'(16'h400 * t + 4 * i);
  endfunction

  // --------------------------------------------------------------------------
  // Tables through scan and reset
  // --------------------------------------------------------------------------
  // Runs after the shift, with every flop at 1 and both resets asserted.
  localparam int RESET_EDGES = 32;
  localparam int IDLE_EDGES  = 32;

  int table_changes;
  int held_ones_faults;
  int write_errors;
  int read_errors;
  int reload_differences;

  task automatic edges_in_reset(input string fill);
    int changes;
    int ones;

    scan_en      = 1'b0;
    ctrl_divided = 1'b1;
    #1;
    $display("");
    $display("%s:", fill);
    show_sram_pins();
    repeat (RESET_EDGES) @(negedge core_clk);

    ones = 0;
    for (int t = 0; t < NUM_TABLES; t++) ones += (array_entry(t, TABLE_ENTRIES - 1) === 32'hFFFF_FFFF);
    changes = compare_arrays(1'b0);
    $display("after %0d functional edges in reset: %0d table entries differ from the preload, %0d tables with entry %0d at FFFFFFFF",
             RESET_EDGES, changes, ones, TABLE_ENTRIES - 1);
    table_changes = changes > table_changes ? changes : table_changes;
  endtask

  task automatic check_tables();
    logic [31:0] data;
    logic [1:0]  resp;
    int          longest;

    table_changes = 0;
    edges_in_reset("every flop at 1");

    // With scan_in held at 1 the flops alternate along each chain, and the
    // last one leaves scan_out at the inverse of the length's low bit.
    @(negedge ctrl_clk);
    @(negedge core_clk);
    ctrl_divided = 1'b0;
    scan_en      = 1'b1;
    scan_in      = '1;
    longest      = 0;
    for (int chain = 0; chain < CHAINS; chain++) longest = length[chain] > longest ? length[chain] : longest;
    repeat (longest) @(negedge core_clk);
    held_ones_faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== !length[chain][0]) begin
        $display("chain %0d: scan_out %b with scan_in held at 1, expected %b", chain, scan_out[chain], !length[chain][0]);
        held_ones_faults++;
      end
    end
    edges_in_reset("scan_in held at 1");

    // Release both resets
    @(posedge ctrl_clk);
    #1;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (IDLE_EDGES) @(negedge core_clk);

    axi_read(ADDR_ID, data, resp);
    if (resp !== OKAY || data !== ID_VALUE) $fatal(1, "ID reads %h with response %b", data, resp);

    // Reload every table, then read every entry back
    write_errors = 0;
    for (int t = 0; t < NUM_TABLES; t++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        bit [1:0] write_resp;
        axi_write(table_addr(t, i), table_entry(t, i), write_resp);
        if (write_resp !== OKAY) begin
          if (write_errors < MAX_REPORT) $display("write of table %0d entry %0d answered %b", t, i, write_resp);
          write_errors++;
        end
      end
    end

    read_errors = 0;
    for (int t = 0; t < NUM_TABLES; t++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        axi_read(table_addr(t, i), data, resp);
        if (resp !== OKAY || data !== table_entry(t, i)) begin
          if (read_errors < MAX_REPORT) begin
            $display("read of table %0d entry %0d gave %h with response %b, expected %h",
                     t, i, data, resp, table_entry(t, i));
          end
          read_errors++;
        end
      end
    end

    reload_differences = compare_arrays(1'b1);
    $display("reload: %0d write faults, %0d read-back faults, %0d array differences",
             write_errors, read_errors, reload_differences);
  endtask
`endif

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string chains_file;
    string tile_chains_file;
    int    failed;
    int    filled;
    bit    passed;

    if ($bits(dut.scan_in) != CHAINS || $bits(dut.scan_out) != CHAINS) begin
      $fatal(1, "netlist has %0d scan inputs and %0d scan outputs, expected %0d",
             $bits(dut.scan_in), $bits(dut.scan_out), CHAINS);
    end

    // Chain summaries
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains= summary given");
`ifdef MMTP_TOP
    if (!$value$plusargs("tile_chains=%s", tile_chains_file)) $fatal(1, "no +tile_chains= summary given");
    read_chains(tile_chains_file, TILE_CHAINS, NUM_TILES);
`endif
    read_chains(chains_file, 0, 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "chain %0d has no length in the summaries", chain);
    end

`ifdef MMTP_TOP
    preload_tables();
`endif

    // Shift with both resets asserted
    shift_patterns();
    filled = filled_chains();
    failed = failed_chains();
    report_chains();
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      automatic int errors = 0;
      for (int chain = 0; chain < CHAINS; chain++) errors += mismatches[chain][pattern];
      $display("%11s  %0d mismatches", PATTERN_NAME[pattern], errors);
    end
    $display("%11s  %0d of %0d chains end with every flop at 1", "fill", filled, CHAINS);
    passed = (failed == 0);

`ifdef MMTP_TOP
    check_tables();
    passed &= (table_changes == 0 && held_ones_faults == 0);
    passed &= (write_errors == 0 && read_errors == 0 && reload_differences == 0);
    if (passed) begin
      $display("scan shift: passed, %0d chains, %0d patterns, tables kept through 2 fills in reset, %0d entries reloaded",
               CHAINS, PATTERNS, NUM_TABLES * TABLE_ENTRIES);
    end else begin
      $error("scan shift: failed, %0d of %0d chains, %0d wrong with scan_in held at 1, %0d entries changed in reset, %0d reload faults",
             failed, CHAINS, held_ones_faults, table_changes, write_errors + read_errors + reload_differences);
    end
`else
    if (passed) begin
      $display("scan shift: passed, %0d chains, %0d patterns", CHAINS, PATTERNS);
    end else begin
      $error("scan shift: failed, %0d of %0d chains", failed, CHAINS);
    end
`endif
    $finish;
  end

endmodule
