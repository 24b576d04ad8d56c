// ============================================================================
// mmtp.sv : Micromegas trigger processor top level
// ============================================================================

module mmtp
  import mmtp_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             ctrl_clk,
  input  logic                             ctrl_rst_n,

  // Hits
  input  logic [NUM_LANES-1:0]             hit_valid,
  input  logic [NUM_LANES*STRIP_BITS-1:0]  hit_strip,
  input  logic                             hit_bc_strobe,
  input  logic [BCID_BITS-1:0]             hit_bc_id,

  // Segments
  output logic                             seg_valid,
  output logic [31:0]                      seg_word,

  // AXI4-Lite
  input  logic                             s_axi_awvalid,
  output logic                             s_axi_awready,
  input  logic [15:0]                      s_axi_awaddr,
  input  logic                             s_axi_wvalid,
  output logic                             s_axi_wready,
  input  logic [31:0]                      s_axi_wdata,
  input  logic [3:0]                       s_axi_wstrb,
  output logic                             s_axi_bvalid,
  input  logic                             s_axi_bready,
  output logic [1:0]                       s_axi_bresp,
  input  logic                             s_axi_arvalid,
  output logic                             s_axi_arready,
  input  logic [15:0]                      s_axi_araddr,
  output logic                             s_axi_rvalid,
  input  logic                             s_axi_rready,
  output logic [31:0]                      s_axi_rdata,
  output logic [1:0]                       s_axi_rresp,

  // Scan
  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int NUM_ROWS  = 4;
  localparam int XING_BITS = 4;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The core reset is registered at the port and again for each region. The
  // tiles register the hub copy once more inside.
  logic core_reset_port_n;
  logic core_reset_hub_n;
  logic core_reset_west_n;
  logic ctrl_reset_port_n;

  mmtp_reset_reg u_core_reset_port (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_port_n)
  );

  mmtp_reset_reg u_core_reset_hub (
    .clk         (core_clk),
    .reset_in_n  (core_reset_port_n),
    .reset_out_n (core_reset_hub_n)
  );

  mmtp_reset_reg u_core_reset_west (
    .clk         (core_clk),
    .reset_in_n  (core_reset_port_n),
    .reset_out_n (core_reset_west_n)
  );

  mmtp_reset_reg u_ctrl_reset_port (
    .clk         (ctrl_clk),
    .reset_in_n  (ctrl_rst_n),
    .reset_out_n (ctrl_reset_port_n)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic                              ev_ignored_strobe;
  logic                              ev_short_crossing;
  logic [3:0]                        ev_dropped_hits;
  logic [3:0]                        ev_range_drops;
  logic [14*NUM_LANES-1:0]           plane_align;
  logic [14*NUM_LANES-1:0]           plane_stereo;
  logic [16*NUM_LANES-1:0]           plane_invz;
  logic [14*NUM_LANES-1:0]           relay_align;
  logic [14*NUM_LANES-1:0]           relay_stereo;
  logic [16*NUM_LANES-1:0]           relay_invz;
  logic [THR_BITS-1:0]               thr_h;
  logic [THR_BITS-1:0]               thr_s;
  logic [NUM_LANES-1:0]              plane_off;
  logic [NUM_LANES-1:0]              relay_off;
  logic [NUM_TABLES-1:0]             fit_read;
  logic [8*NUM_TABLES-1:0]           fit_addr;
  logic [32*NUM_TABLES-1:0]          table_rdata;

  mmtp_control u_control (
    .core_clk          (core_clk),
    .ctrl_clk          (ctrl_clk),
    .core_reset_n      (core_reset_port_n),
    .ctrl_reset_n      (ctrl_reset_port_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .ev_ignored_strobe (ev_ignored_strobe),
    .ev_short_crossing (ev_short_crossing),
    .ev_dropped_hits   (ev_dropped_hits),
    .ev_range_drops    (ev_range_drops),
    .plane_align       (plane_align),
    .plane_stereo      (plane_stereo),
    .plane_invz        (plane_invz),
    .thr_h             (thr_h),
    .thr_s             (thr_s),
    .plane_off         (plane_off),
    .fit_read          (fit_read),
    .fit_addr          (fit_addr),
    .table_rdata       (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Ingest
  // --------------------------------------------------------------------------
  // Only the low bits of the crossing number reach the segment word.
  logic [NUM_LANES-1:0]              ingest_valid;
  logic [NUM_LANES*STRIP_BITS-1:0]   ingest_strip;
  logic                              ingest_close;
  logic [XING_BITS-1:0]              ingest_xing;

  // The plane-off bits come from the register bus at the far end of the
  // block and are relayed once beside the valid gates.
  mmtp_relay #(.WIDTH(NUM_LANES)) u_plane_off_relay (
    .clk               (core_clk),
    .in_value          (plane_off),
    .out_value         (relay_off)
  );

  mmtp_ingest u_ingest (
    .core_clk          (core_clk),
    .reset_n           (core_reset_port_n),
    .hit_valid         (hit_valid),
    .hit_strip         (hit_strip),
    .hit_bc_strobe     (hit_bc_strobe),
    .hit_bc_id         (hit_bc_id[XING_BITS-1:0]),
    .plane_off         (relay_off),
    .lane_valid        (ingest_valid),
    .lane_strip        (ingest_strip),
    .close             (ingest_close),
    .close_xing        (ingest_xing),
    .ev_ignored_strobe (ev_ignored_strobe),
    .ev_short_crossing (ev_short_crossing),
    .ev_dropped_hits   (ev_dropped_hits)
  );

  // --------------------------------------------------------------------------
  // Mapper
  // --------------------------------------------------------------------------
  logic [NUM_LANES-1:0]              mapped_valid;
  logic [NUM_LANES*ROAD_BITS-1:0]    mapped_road;
  logic [NUM_LANES*OFFSET_BITS-1:0]  mapped_offset;
  logic                              mapped_close;
  logic [XING_BITS-1:0]              mapped_xing;

  // The plane registers sit at the north end of the west strip, a full cycle
  // of wire from the mapper, so the copy is relayed once on the way. A write
  // reaches the lanes two cycles later, which the register bus allows.
  mmtp_relay #(.WIDTH(44*NUM_LANES)) u_plane_relay (
    .clk               (core_clk),
    .in_value          ({plane_invz, plane_stereo, plane_align}),
    .out_value         ({relay_invz, relay_stereo, relay_align})
  );

  mmtp_mapper u_mapper (
    .core_clk          (core_clk),
    .reset_n           (core_reset_hub_n),
    .plane_align       (relay_align),
    .plane_stereo      (relay_stereo),
    .plane_invz        (relay_invz),
    .in_valid          (ingest_valid),
    .in_strip          (ingest_strip),
    .in_close          (ingest_close),
    .in_xing           (ingest_xing),
    .out_valid         (mapped_valid),
    .out_road          (mapped_road),
    .out_offset        (mapped_offset),
    .out_close         (mapped_close),
    .out_xing          (mapped_xing),
    .ev_range_drops    (ev_range_drops)
  );

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------
  // Rows from south to north: tiles 0 to 2, 3 to 5, 6 to 10 and 11 to 15.
  logic [NUM_ROWS-1:0][NUM_LANES-1:0]              row_valid;
  logic [NUM_ROWS-1:0][NUM_LANES*ROAD_BITS-1:0]    row_road;
  logic [NUM_ROWS-1:0][NUM_LANES*OFFSET_BITS-1:0]  row_offset;
  logic [NUM_ROWS-1:0]                             row_close;
  logic [NUM_ROWS-1:0][THR_BITS-1:0]               row_thr_h;
  logic [NUM_ROWS-1:0][THR_BITS-1:0]               row_thr_s;
  logic                                            xing_done;
  logic [XING_BITS-1:0]                            xing_id;

  mmtp_broadcast #(
    .NUM_ROWS          (NUM_ROWS)
  ) u_broadcast (
    .core_clk          (core_clk),
    .reset_n           (core_reset_hub_n),
    .thr_h             (thr_h),
    .thr_s             (thr_s),
    .in_valid          (mapped_valid),
    .in_road           (mapped_road),
    .in_offset         (mapped_offset),
    .in_close          (mapped_close),
    .in_xing           (mapped_xing),
    .bus_valid         (row_valid),
    .bus_road          (row_road),
    .bus_offset        (row_offset),
    .bus_close         (row_close),
    .row_thr_h         (row_thr_h),
    .row_thr_s         (row_thr_s),
    .xing_done         (xing_done),
    .xing_id           (xing_id)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  candidate_t tile_cand [NUM_TILES];

  mmtp_tile u_tile_0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd0),
    .bus_valid         (row_valid[0]),
    .bus_road          (row_road[0]),
    .bus_offset        (row_offset[0]),
    .bus_close         (row_close[0]),
    .thr_h             (row_thr_h[0]),
    .thr_s             (row_thr_s[0]),
    .cand_valid        (tile_cand[0].valid),
    .cand_road         (tile_cand[0].road),
    .cand_mask         (tile_cand[0].mask),
    .cand_sum_h        (tile_cand[0].sum_h),
    .cand_sum_u        (tile_cand[0].sum_u),
    .cand_sum_v        (tile_cand[0].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd1),
    .bus_valid         (row_valid[0]),
    .bus_road          (row_road[0]),
    .bus_offset        (row_offset[0]),
    .bus_close         (row_close[0]),
    .thr_h             (row_thr_h[0]),
    .thr_s             (row_thr_s[0]),
    .cand_valid        (tile_cand[1].valid),
    .cand_road         (tile_cand[1].road),
    .cand_mask         (tile_cand[1].mask),
    .cand_sum_h        (tile_cand[1].sum_h),
    .cand_sum_u        (tile_cand[1].sum_u),
    .cand_sum_v        (tile_cand[1].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd2),
    .bus_valid         (row_valid[0]),
    .bus_road          (row_road[0]),
    .bus_offset        (row_offset[0]),
    .bus_close         (row_close[0]),
    .thr_h             (row_thr_h[0]),
    .thr_s             (row_thr_s[0]),
    .cand_valid        (tile_cand[2].valid),
    .cand_road         (tile_cand[2].road),
    .cand_mask         (tile_cand[2].mask),
    .cand_sum_h        (tile_cand[2].sum_h),
    .cand_sum_u        (tile_cand[2].sum_u),
    .cand_sum_v        (tile_cand[2].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd3),
    .bus_valid         (row_valid[1]),
    .bus_road          (row_road[1]),
    .bus_offset        (row_offset[1]),
    .bus_close         (row_close[1]),
    .thr_h             (row_thr_h[1]),
    .thr_s             (row_thr_s[1]),
    .cand_valid        (tile_cand[3].valid),
    .cand_road         (tile_cand[3].road),
    .cand_mask         (tile_cand[3].mask),
    .cand_sum_h        (tile_cand[3].sum_h),
    .cand_sum_u        (tile_cand[3].sum_u),
    .cand_sum_v        (tile_cand[3].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_4 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd4),
    .bus_valid         (row_valid[1]),
    .bus_road          (row_road[1]),
    .bus_offset        (row_offset[1]),
    .bus_close         (row_close[1]),
    .thr_h             (row_thr_h[1]),
    .thr_s             (row_thr_s[1]),
    .cand_valid        (tile_cand[4].valid),
    .cand_road         (tile_cand[4].road),
    .cand_mask         (tile_cand[4].mask),
    .cand_sum_h        (tile_cand[4].sum_h),
    .cand_sum_u        (tile_cand[4].sum_u),
    .cand_sum_v        (tile_cand[4].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_5 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd5),
    .bus_valid         (row_valid[1]),
    .bus_road          (row_road[1]),
    .bus_offset        (row_offset[1]),
    .bus_close         (row_close[1]),
    .thr_h             (row_thr_h[1]),
    .thr_s             (row_thr_s[1]),
    .cand_valid        (tile_cand[5].valid),
    .cand_road         (tile_cand[5].road),
    .cand_mask         (tile_cand[5].mask),
    .cand_sum_h        (tile_cand[5].sum_h),
    .cand_sum_u        (tile_cand[5].sum_u),
    .cand_sum_v        (tile_cand[5].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_6 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd6),
    .bus_valid         (row_valid[2]),
    .bus_road          (row_road[2]),
    .bus_offset        (row_offset[2]),
    .bus_close         (row_close[2]),
    .thr_h             (row_thr_h[2]),
    .thr_s             (row_thr_s[2]),
    .cand_valid        (tile_cand[6].valid),
    .cand_road         (tile_cand[6].road),
    .cand_mask         (tile_cand[6].mask),
    .cand_sum_h        (tile_cand[6].sum_h),
    .cand_sum_u        (tile_cand[6].sum_u),
    .cand_sum_v        (tile_cand[6].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_7 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd7),
    .bus_valid         (row_valid[2]),
    .bus_road          (row_road[2]),
    .bus_offset        (row_offset[2]),
    .bus_close         (row_close[2]),
    .thr_h             (row_thr_h[2]),
    .thr_s             (row_thr_s[2]),
    .cand_valid        (tile_cand[7].valid),
    .cand_road         (tile_cand[7].road),
    .cand_mask         (tile_cand[7].mask),
    .cand_sum_h        (tile_cand[7].sum_h),
    .cand_sum_u        (tile_cand[7].sum_u),
    .cand_sum_v        (tile_cand[7].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_8 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd8),
    .bus_valid         (row_valid[2]),
    .bus_road          (row_road[2]),
    .bus_offset        (row_offset[2]),
    .bus_close         (row_close[2]),
    .thr_h             (row_thr_h[2]),
    .thr_s             (row_thr_s[2]),
    .cand_valid        (tile_cand[8].valid),
    .cand_road         (tile_cand[8].road),
    .cand_mask         (tile_cand[8].mask),
    .cand_sum_h        (tile_cand[8].sum_h),
    .cand_sum_u        (tile_cand[8].sum_u),
    .cand_sum_v        (tile_cand[8].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[8*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_9 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd9),
    .bus_valid         (row_valid[2]),
    .bus_road          (row_road[2]),
    .bus_offset        (row_offset[2]),
    .bus_close         (row_close[2]),
    .thr_h             (row_thr_h[2]),
    .thr_s             (row_thr_s[2]),
    .cand_valid        (tile_cand[9].valid),
    .cand_road         (tile_cand[9].road),
    .cand_mask         (tile_cand[9].mask),
    .cand_sum_h        (tile_cand[9].sum_h),
    .cand_sum_u        (tile_cand[9].sum_u),
    .cand_sum_v        (tile_cand[9].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[9*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_10 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd10),
    .bus_valid         (row_valid[2]),
    .bus_road          (row_road[2]),
    .bus_offset        (row_offset[2]),
    .bus_close         (row_close[2]),
    .thr_h             (row_thr_h[2]),
    .thr_s             (row_thr_s[2]),
    .cand_valid        (tile_cand[10].valid),
    .cand_road         (tile_cand[10].road),
    .cand_mask         (tile_cand[10].mask),
    .cand_sum_h        (tile_cand[10].sum_h),
    .cand_sum_u        (tile_cand[10].sum_u),
    .cand_sum_v        (tile_cand[10].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[10*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[10*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_11 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd11),
    .bus_valid         (row_valid[3]),
    .bus_road          (row_road[3]),
    .bus_offset        (row_offset[3]),
    .bus_close         (row_close[3]),
    .thr_h             (row_thr_h[3]),
    .thr_s             (row_thr_s[3]),
    .cand_valid        (tile_cand[11].valid),
    .cand_road         (tile_cand[11].road),
    .cand_mask         (tile_cand[11].mask),
    .cand_sum_h        (tile_cand[11].sum_h),
    .cand_sum_u        (tile_cand[11].sum_u),
    .cand_sum_v        (tile_cand[11].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[11*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_12 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd12),
    .bus_valid         (row_valid[3]),
    .bus_road          (row_road[3]),
    .bus_offset        (row_offset[3]),
    .bus_close         (row_close[3]),
    .thr_h             (row_thr_h[3]),
    .thr_s             (row_thr_s[3]),
    .cand_valid        (tile_cand[12].valid),
    .cand_road         (tile_cand[12].road),
    .cand_mask         (tile_cand[12].mask),
    .cand_sum_h        (tile_cand[12].sum_h),
    .cand_sum_u        (tile_cand[12].sum_u),
    .cand_sum_v        (tile_cand[12].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[12*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_13 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd13),
    .bus_valid         (row_valid[3]),
    .bus_road          (row_road[3]),
    .bus_offset        (row_offset[3]),
    .bus_close         (row_close[3]),
    .thr_h             (row_thr_h[3]),
    .thr_s             (row_thr_s[3]),
    .cand_valid        (tile_cand[13].valid),
    .cand_road         (tile_cand[13].road),
    .cand_mask         (tile_cand[13].mask),
    .cand_sum_h        (tile_cand[13].sum_h),
    .cand_sum_u        (tile_cand[13].sum_u),
    .cand_sum_v        (tile_cand[13].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[13*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_14 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd14),
    .bus_valid         (row_valid[3]),
    .bus_road          (row_road[3]),
    .bus_offset        (row_offset[3]),
    .bus_close         (row_close[3]),
    .thr_h             (row_thr_h[3]),
    .thr_s             (row_thr_s[3]),
    .cand_valid        (tile_cand[14].valid),
    .cand_road         (tile_cand[14].road),
    .cand_mask         (tile_cand[14].mask),
    .cand_sum_h        (tile_cand[14].sum_h),
    .cand_sum_u        (tile_cand[14].sum_u),
    .cand_sum_v        (tile_cand[14].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[14*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[14*TILE_CHAINS +: TILE_CHAINS])
  );

  mmtp_tile u_tile_15 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_hub_n),
    .tile_id           (4'd15),
    .bus_valid         (row_valid[3]),
    .bus_road          (row_road[3]),
    .bus_offset        (row_offset[3]),
    .bus_close         (row_close[3]),
    .thr_h             (row_thr_h[3]),
    .thr_s             (row_thr_s[3]),
    .cand_valid        (tile_cand[15].valid),
    .cand_road         (tile_cand[15].road),
    .cand_mask         (tile_cand[15].mask),
    .cand_sum_h        (tile_cand[15].sum_h),
    .cand_sum_u        (tile_cand[15].sum_u),
    .cand_sum_v        (tile_cand[15].sum_v),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out          (scan_out[15*TILE_CHAINS +: TILE_CHAINS])
  );

  // --------------------------------------------------------------------------
  // Merge, transfer and fit
  // --------------------------------------------------------------------------
  candidate_t                        merged_cand;
  logic [XING_BITS-1:0]              merged_xing;
  candidate_t                        fit_cand;
  logic [XING_BITS-1:0]              fit_xing;
  logic                              word_valid;
  logic [31:0]                       word;

  mmtp_merge u_merge (
    .core_clk          (core_clk),
    .reset_n           (core_reset_hub_n),
    .scan_en           (scan_en),
    .xing_done         (xing_done),
    .xing_id           (xing_id),
    .tile_cand         (tile_cand),
    .out_cand          (merged_cand),
    .out_xing_id       (merged_xing)
  );

  mmtp_transfer u_transfer (
    .core_clk          (core_clk),
    .reset_n           (core_reset_west_n),
    .in_cand           (merged_cand),
    .in_xing_id        (merged_xing),
    .out_cand          (fit_cand),
    .out_xing_id       (fit_xing)
  );

  mmtp_fit u_fit (
    .core_clk          (core_clk),
    .reset_n           (core_reset_west_n),
    .in_cand           (fit_cand),
    .in_xing_id        (fit_xing),
    .fit_read          (fit_read),
    .fit_addr          (fit_addr),
    .table_rdata       (table_rdata),
    .word_valid        (word_valid),
    .word              (word)
  );

  mmtp_seg_out u_seg_out (
    .core_clk          (core_clk),
    .reset_n           (core_reset_west_n),
    .word_valid        (word_valid),
    .word              (word),
    .seg_valid         (seg_valid),
    .seg_word          (seg_word)
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------
  // Chains 48 to 55 run through the top's own registers and are stitched in
  // the layout, so their outputs are tied low here.
  assign scan_out[SCAN_CHAINS-1:NUM_TILES*TILE_CHAINS] = '0;

endmodule
