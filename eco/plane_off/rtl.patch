diff -ruN a/rtl/mmtp.sv b/rtl/mmtp.sv
--- a/rtl/mmtp.sv
+++ b/rtl/mmtp.sv
@@ -97,6 +97,8 @@
   logic [16*NUM_LANES-1:0]           relay_invz;
   logic [THR_BITS-1:0]               thr_h;
   logic [THR_BITS-1:0]               thr_s;
+  logic [NUM_LANES-1:0]              plane_off;
+  logic [NUM_LANES-1:0]              relay_off;
   logic [NUM_TABLES-1:0]             fit_read;
   logic [8*NUM_TABLES-1:0]           fit_addr;
   logic [32*NUM_TABLES-1:0]          table_rdata;
@@ -133,6 +135,7 @@
     .plane_invz        (plane_invz),
     .thr_h             (thr_h),
     .thr_s             (thr_s),
+    .plane_off         (plane_off),
     .fit_read          (fit_read),
     .fit_addr          (fit_addr),
     .table_rdata       (table_rdata)
@@ -147,6 +150,14 @@
   logic                              ingest_close;
   logic [XING_BITS-1:0]              ingest_xing;
 
+  // The plane-off bits come from the register bus at the far end of the
+  // block and are relayed once beside the valid gates.
+  mmtp_relay #(.WIDTH(NUM_LANES)) u_plane_off_relay (
+    .clk               (core_clk),
+    .in_value          (plane_off),
+    .out_value         (relay_off)
+  );
+
   mmtp_ingest u_ingest (
     .core_clk          (core_clk),
     .reset_n           (core_reset_port_n),
@@ -154,6 +165,7 @@
     .hit_strip         (hit_strip),
     .hit_bc_strobe     (hit_bc_strobe),
     .hit_bc_id         (hit_bc_id[XING_BITS-1:0]),
+    .plane_off         (relay_off),
     .lane_valid        (ingest_valid),
     .lane_strip        (ingest_strip),
     .close             (ingest_close),
diff -ruN a/rtl/mmtp_control.sv b/rtl/mmtp_control.sv
--- a/rtl/mmtp_control.sv
+++ b/rtl/mmtp_control.sv
@@ -42,6 +42,7 @@
   output logic [16*NUM_LANES-1:0]   plane_invz,
   output logic [THR_BITS-1:0]       thr_h,
   output logic [THR_BITS-1:0]       thr_s,
+  output logic [NUM_LANES-1:0]      plane_off,
 
   // Fit tables
   input  logic [NUM_TABLES-1:0]     fit_read,
@@ -131,6 +132,7 @@
     .ev_range_drops    (ev_range_drops),
     .thr_h             (thr_h),
     .thr_s             (thr_s),
+    .plane_off         (plane_off),
     .plane_align       (plane_align),
     .plane_stereo      (plane_stereo),
     .plane_invz        (plane_invz)
diff -ruN a/rtl/mmtp_core_regs.sv b/rtl/mmtp_core_regs.sv
--- a/rtl/mmtp_core_regs.sv
+++ b/rtl/mmtp_core_regs.sv
@@ -24,6 +24,7 @@
   // Settings
   output logic [THR_BITS-1:0]        thr_h,
   output logic [THR_BITS-1:0]        thr_s,
+  output logic [NUM_LANES-1:0]       plane_off,
   output logic [14*NUM_LANES-1:0]    plane_align,
   output logic [14*NUM_LANES-1:0]    plane_stereo,
   output logic [16*NUM_LANES-1:0]    plane_invz
@@ -83,21 +84,25 @@
   // --------------------------------------------------------------------------
   // Threshold
   // --------------------------------------------------------------------------
-  logic [THR_BITS-1:0] thr_h_q;
-  logic [THR_BITS-1:0] thr_s_q;
+  logic [THR_BITS-1:0]  thr_h_q;
+  logic [THR_BITS-1:0]  thr_s_q;
+  logic [NUM_LANES-1:0] plane_off_q;
 
   always_ff @(posedge core_clk) begin
     if (!reset_q) begin
-      thr_h_q <= 3'd3;
-      thr_s_q <= 3'd3;
+      thr_h_q     <= 3'd3;
+      thr_s_q     <= 3'd3;
+      plane_off_q <= '0;
     end else if (write_en && thresh_sel) begin
-      thr_h_q <= wdata[2:0];
-      thr_s_q <= wdata[6:4];
+      thr_h_q     <= wdata[2:0];
+      thr_s_q     <= wdata[6:4];
+      plane_off_q <= wdata[15:8];
     end
   end
 
-  assign thr_h = thr_h_q;
-  assign thr_s = thr_s_q;
+  assign thr_h     = thr_h_q;
+  assign thr_s     = thr_s_q;
+  assign plane_off = plane_off_q;
 
   // --------------------------------------------------------------------------
   // Plane registers
@@ -183,7 +188,7 @@
   always_comb begin
     rdata = '0;
     rdata |= {32{id_sel}} & ID_VALUE;
-    rdata |= {32{thresh_sel}} & {25'd0, thr_s_q, 1'b0, thr_h_q};
+    rdata |= {32{thresh_sel}} & {16'd0, plane_off_q, 1'b0, thr_s_q, 1'b0, thr_h_q};
     for (int k = 0; k < NUM_COUNTERS; k++) begin
       rdata |= {32{count_sel[k]}} & {16'd0, count_q[k]};
     end
diff -ruN a/rtl/mmtp_ingest.sv b/rtl/mmtp_ingest.sv
--- a/rtl/mmtp_ingest.sv
+++ b/rtl/mmtp_ingest.sv
@@ -14,6 +14,7 @@
   input  logic [NUM_LANES*STRIP_BITS-1:0]  hit_strip,
   input  logic                             hit_bc_strobe,
   input  logic [XING_BITS-1:0]             hit_bc_id,
+  input  logic [NUM_LANES-1:0]             plane_off,
 
   output logic [NUM_LANES-1:0]             lane_valid,
   output logic [NUM_LANES*STRIP_BITS-1:0]  lane_strip,
@@ -45,11 +46,12 @@
 
   // reset_n was sampled at the same edge as the port registers, so it
   // qualifies them directly. The hits of that edge are dropped in reset
-  // without being counted.
+  // without being counted. A plane that is switched off loses its hits here,
+  // ahead of the window and the counters.
   logic [NUM_LANES-1:0]  taken;
   logic                  strobe;
 
-  assign taken  = port_valid & {NUM_LANES{reset_n}};
+  assign taken  = port_valid & ~plane_off & {NUM_LANES{reset_n}};
   assign strobe = port_strobe & reset_n;
 
   // --------------------------------------------------------------------------
