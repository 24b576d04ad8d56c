// ============================================================================
// mmtp_ingest.sv : hit port registers and crossing windows
// ============================================================================

module mmtp_ingest
  import mmtp_pkg::*;
#(
  localparam int XING_BITS = 4
) (
  input  logic                             core_clk,
  input  logic                             reset_n,

  input  logic [NUM_LANES-1:0]             hit_valid,
  input  logic [NUM_LANES*STRIP_BITS-1:0]  hit_strip,
  input  logic                             hit_bc_strobe,
  input  logic [XING_BITS-1:0]             hit_bc_id,
  input  logic [NUM_LANES-1:0]             plane_off,

  output logic [NUM_LANES-1:0]             lane_valid,
  output logic [NUM_LANES*STRIP_BITS-1:0]  lane_strip,
  output logic                             close,
  output logic [XING_BITS-1:0]             close_xing,

  output logic                             ev_ignored_strobe,
  output logic                             ev_short_crossing,
  output logic [3:0]                       ev_dropped_hits
);

  localparam int SLOT_BITS  = $clog2(WINDOW_CYCLES);
  localparam int SLOT_LAST  = WINDOW_CYCLES - 1;
  localparam int SLOT_SHORT = MIN_WINDOW_CYCLES - 1;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]  port_valid;
  logic                  port_strobe;
  logic [XING_BITS-1:0]  port_xing;

  always_ff @(posedge core_clk) begin
    port_valid  <= hit_valid;
    lane_strip  <= hit_strip;
    port_strobe <= hit_bc_strobe;
    port_xing   <= hit_bc_id;
  end

  // reset_n was sampled at the same edge as the port registers, so it
  // qualifies them directly. The hits of that edge are dropped in reset
  // without being counted. A plane that is switched off loses its hits here,
  // ahead of the window and the counters.
  logic [NUM_LANES-1:0]  taken;
  logic                  strobe;

  assign taken  = port_valid & ~plane_off & {NUM_LANES{reset_n}};
  assign strobe = port_strobe & reset_n;

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------
  // window_open and slot describe the previous cycle. The current cycle
  // continues that window unless its slot was the last.
  logic                  window_open;
  logic [SLOT_BITS-1:0]  slot;
  logic [XING_BITS-1:0]  window_xing;

  logic                  running;
  logic                  early;
  logic                  ignored;
  logic                  short_close;
  logic                  opens;
  logic                  in_window;

  assign running     = window_open & (slot != SLOT_BITS'(SLOT_LAST));
  assign early       = slot < SLOT_BITS'(SLOT_SHORT);
  assign ignored     = strobe & running & early;
  assign short_close = strobe & running & ~early;
  assign opens       = strobe & ~ignored;
  assign in_window   = running | strobe;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      window_open <= 1'b0;
    end else begin
      window_open <= in_window;
    end
  end

  // slot is read only while window_open is set, so it needs no reset.
  always_ff @(posedge core_clk) begin
    if (opens) begin
      slot        <= '0;
      window_xing <= port_xing;
    end else begin
      slot        <= slot + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs to the mapper
  // --------------------------------------------------------------------------
  assign lane_valid = taken & {NUM_LANES{in_window}};
  assign close      = (window_open & ~running) | short_close;
  assign close_xing = window_xing;

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    ev_ignored_strobe <= ignored;
    ev_short_crossing <= short_close;
    ev_dropped_hits   <= in_window ? 4'd0 : 4'($countones(taken));
  end

endmodule
