diff -ruN a/model/mmtp_model.sv b/model/mmtp_model.sv
--- a/model/mmtp_model.sv
+++ b/model/mmtp_model.sv
@@ -12,6 +12,7 @@
   localparam int  TABLE_ENTRIES = 256;
   localparam int  ROAD_SLOTS    = TOTAL_ROADS + 2;
   localparam int  COUNT_MAX     = 32'h0000_FFFF;
+  localparam int  RANK_CYCLES   = 8;
   localparam real PI            = 3.14159265358979323846;
 
   localparam bit [31:0] ID_VALUE     = 32'h4D4D5450;
@@ -172,6 +173,7 @@
     // Registers
     int        thr_h;
     int        thr_s;
+    bit [7:0]  plane_off;
     int        align  [NUM_LANES];
     int        stereo [NUM_LANES];
     int        invz   [NUM_LANES];
@@ -188,10 +190,16 @@
     int        range_drops;
     int        hits_taken;
 
-    // Window
+    // Plane-off field in the core register and in the relay beside the
+    // valid gates
+    bit [7:0]     plane_off_core;
+    bit [7:0]     plane_off_relay;
+
+    // Window, and closed crossings not yet ranked
     bit           window_open;
     int           slot;
     mmtp_crossing current;
+    mmtp_crossing ranking [$];
 
     function new();
       reset_core();
@@ -204,8 +212,11 @@
     // Reset and tables
     // ------------------------------------------------------------------------
     function void reset_core();
-      thr_h = THRESH_RESET[2:0];
-      thr_s = THRESH_RESET[6:4];
+      thr_h           = THRESH_RESET[2:0];
+      thr_s           = THRESH_RESET[6:4];
+      plane_off       = THRESH_RESET[15:8];
+      plane_off_core  = plane_off;
+      plane_off_relay = plane_off;
       for (int plane = 0; plane < NUM_LANES; plane++) begin
         align[plane]  = 0;
         stereo[plane] = 0;
@@ -218,6 +229,7 @@
       window_open     = 0;
       slot            = 0;
       current         = null;
+      ranking.delete();
     endfunction
 
     function void load_standard_tables();
@@ -265,7 +277,7 @@
         SPACE_REG: begin
           case (word_addr)
             ADDR_ID:     return ID_VALUE;
-            ADDR_THRESH: return {25'd0, 3'(thr_s), 1'b0, 3'(thr_h)};
+            ADDR_THRESH: return {16'd0, plane_off, 1'b0, 3'(thr_s), 1'b0, 3'(thr_h)};
             ADDR_IGNSTB: return ignored_strobes;
             ADDR_SHORTX: return short_crossings;
             ADDR_DROPHT: return dropped_hits;
@@ -299,8 +311,9 @@
           case (word_addr)
             ADDR_ID: ;
             ADDR_THRESH: begin
-              thr_h = data[2:0];
-              thr_s = data[6:4];
+              thr_h     = data[2:0];
+              thr_s     = data[6:4];
+              plane_off = data[15:8];
             end
             ADDR_IGNSTB: ignored_strobes = 0;
             ADDR_SHORTX: short_crossings = 0;
@@ -350,14 +363,21 @@
 
     // ------------------------------------------------------------------------
     // Crossing windows, one core edge with the reset high. Returns the
-    // crossing that closes at this edge, if any.
+    // crossing that closes at this edge, if any, still to be ranked.
     // ------------------------------------------------------------------------
     function mmtp_crossing step(int cycle, bit [NUM_LANES-1:0] valid,
                                 bit [NUM_LANES*STRIP_BITS-1:0] strips,
                                 bit strobe, bit [BCID_BITS-1:0] number);
-      mmtp_crossing closed = null;
-      int           slope;
-      hit_t         hit;
+      mmtp_crossing       closed = null;
+      bit [NUM_LANES-1:0] taken;
+      int                 slope;
+      hit_t               hit;
+
+      // A write to THRESH reaches the valid gates two core edges after the
+      // register bus accepts it
+      plane_off_relay = plane_off_core;
+      plane_off_core  = plane_off;
+      taken           = valid & ~plane_off_relay;
 
       if (window_open) slot++;
 
@@ -374,10 +394,10 @@
       end
 
       if (!window_open) begin
-        dropped_hits = saturate(dropped_hits + popcount(valid));
+        dropped_hits = saturate(dropped_hits + popcount(taken));
       end else begin
         for (int plane = 0; plane < NUM_LANES; plane++) begin
-          if (!valid[plane]) continue;
+          if (!taken[plane]) continue;
           hits_taken++;
           hit.cycle = cycle;
           hit.plane = plane;
@@ -406,14 +426,29 @@
       mmtp_crossing closed = current;
 
       closed.last_cycle = last_cycle;
-      closed.thr_h      = thr_h;
-      closed.thr_s      = thr_s;
-      find_candidates(closed);
+      ranking.push_back(closed);
       window_open = 0;
       current     = null;
       return closed;
     endfunction
 
+    // The tiles rank a crossing with the thresholds of the writes accepted
+    // up to RANK_CYCLES - 1 core edges after its last slot, so a crossing is
+    // ranked at the edge after that, before the edge's own write.
+    function mmtp_crossing rank_due(int cycle);
+      mmtp_crossing ranked;
+      if (ranking.size() == 0 || ranking[0].last_cycle + RANK_CYCLES > cycle) return null;
+      ranked = ranking.pop_front();
+      rank(ranked);
+      return ranked;
+    endfunction
+
+    function void rank(mmtp_crossing crossing);
+      crossing.thr_h = thr_h;
+      crossing.thr_s = thr_s;
+      find_candidates(crossing);
+    endfunction
+
     // ------------------------------------------------------------------------
     // Roads, candidates, duplicate removal, selection and merge
     // ------------------------------------------------------------------------
