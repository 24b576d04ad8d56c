diff -ruN a/tb/mmtp_tb.sv b/tb/mmtp_tb.sv
--- a/tb/mmtp_tb.sv
+++ b/tb/mmtp_tb.sv
@@ -174,6 +174,7 @@
   real          traffic_end_ns   = 0.0;
 
   int           count_history [4][HISTORY];
+  int           order_plane = -1;
 
   // Table entries written while traffic flows
   int           written_at  [NUM_TABLES][256];
@@ -246,12 +247,18 @@
   // --------------------------------------------------------------------------
   function automatic void sample_core();
     mmtp_crossing closed;
+    mmtp_crossing ranked;
     int           taken_before;
 
     if (core_rst_n !== 1'b1) begin
       if (!in_core_reset) begin
         in_core_reset    = 1'b1;
         core_reset_start = cycle;
+        while (model.ranking.size() > 0) begin
+          ranked = model.ranking.pop_front();
+          model.rank(ranked);
+          pending.push_back(ranked);
+        end
         foreach (pending[x])
           for (int k = pending[x].emitted; k < pending[x].cands.size(); k++)
             optional_words.push_back(expected_word(pending[x], k));
@@ -265,16 +272,16 @@
         in_core_reset = 1'b0;
         optional_words.delete();
       end
+      ranked = model.rank_due(cycle);
+      if (ranked != null) check_order(ranked);
+      if (ranked != null && ranked.cands.size() > 0) pending.push_back(ranked);
       taken_before = model.hits_taken;
       closed       = model.step(cycle, hit_valid, hit_strip, hit_bc_strobe, hit_bc_id);
       if (measuring && (model.window_open || closed != null)) begin
         measured_cycles++;
         measured_hits += model.hits_taken - taken_before;
       end
-      if (closed != null) begin
-        crossings_closed++;
-        if (closed.cands.size() > 0) pending.push_back(closed);
-      end
+      if (closed != null) crossings_closed++;
     end
 
     for (int which = 0; which < 4; which++)
@@ -424,6 +431,8 @@
   int        read_since   = -1;
   int        write_since  = -1;
   int        axi_accesses = 0;
+  int        accepted_at  = -1;
+  int        response_at  = -1;
 
   function automatic bit is_counter(bit [15:0] addr);
     return model.space(addr) == SPACE_REG && addr[15:2] >= 14'h4 && addr[15:2] <= 14'h7;
@@ -437,7 +446,9 @@
   function automatic void accept_write();
     int t;
     int i;
-    write_open = 1'b1;
+    write_open  = 1'b1;
+    accepted_at = cycle;
+    response_at = -1;
     if (core_rst_n !== 1'b1) write_reset = 1'b1;
     if (write_late || write_strobe != 4'hF) write_resp = SLVERR;
     else if (model.space(write_addr) == SPACE_NONE) write_resp = DECERR;
@@ -605,6 +616,7 @@
       fail("BVALID or RVALID high while the control reset is asserted");
     else if (s_axi_bvalid === 1'b1 && !write_open) fail("write response with no write in flight");
     else if (s_axi_rvalid === 1'b1 && !read_open) fail("read response with no read in flight");
+    if (s_axi_bvalid === 1'b1 && write_open && response_at < 0) response_at = cycle;
     if (b_taken && write_open) begin
       axi_accesses++;
       finish_write(s_axi_bresp);
@@ -847,7 +859,7 @@
 
   task automatic wait_quiet();
     wait_inputs();
-    while (model.window_open || pending.size() > 0) @(cycle_done);
+    while (model.window_open || model.ranking.size() > 0 || pending.size() > 0) @(cycle_done);
     tick(LATENCY_LIMIT + 10);
   endtask
 
@@ -1048,12 +1060,15 @@
 
   function automatic void mark_needed(port_cycle_t inputs [$]);
     mmtp_model    scout = new();
-    mmtp_crossing closed;
+    mmtp_crossing ranked;
     fit_t         result;
     port_cycle_t  idle;
 
-    scout.thr_h = model.thr_h;
-    scout.thr_s = model.thr_s;
+    scout.thr_h           = model.thr_h;
+    scout.thr_s           = model.thr_s;
+    scout.plane_off       = model.plane_off;
+    scout.plane_off_core  = model.plane_off;
+    scout.plane_off_relay = model.plane_off;
     for (int p = 0; p < NUM_LANES; p++) begin
       scout.align[p]  = model.align[p];
       scout.stereo[p] = model.stereo[p];
@@ -1069,10 +1084,11 @@
     repeat (WINDOW_CYCLES) inputs.push_back(idle);
 
     foreach (inputs[k]) begin
-      closed = scout.step(k, inputs[k].valid, inputs[k].strip, inputs[k].strobe, inputs[k].number);
-      if (closed == null) continue;
-      foreach (closed.cands[c]) begin
-        result = scout.fit(closed.cands[c], closed.number, '0);
+      ranked = scout.rank_due(k);
+      void'(scout.step(k, inputs[k].valid, inputs[k].strip, inputs[k].strobe, inputs[k].number));
+      if (ranked == null) continue;
+      foreach (ranked.cands[c]) begin
+        result = scout.fit(ranked.cands[c], ranked.number, '0);
         for (int t = 0; t < NUM_TABLES; t++) entry_needed[t][result.index[t]] = 1'b1;
       end
     end
@@ -2050,15 +2066,16 @@
   // --------------------------------------------------------------------------
   // Resets
   // --------------------------------------------------------------------------
-  // Access used in a sweep point; register targets lie on plane 5, which
-  // carries no traffic in the reset runs.
+  // Access used in a sweep point. Register targets lie on plane 5, which
+  // carries no traffic in the reset runs, and so does the one PLANE_OFF bit
+  // that a THRESH write may set.
   function automatic axi_request_t sweep_access(int kind);
     case (kind % 6)
       0: return make_request(1'b1, table_addr(rand_range(0, 4), rand_range(0, 255)), $urandom);
       1: return make_request(1'b1, 16'(ADDR_PLANE + 16'h50 + 4 * rand_range(0, 2)), 32'(rand_range(1, 16'h7FFF)));
       2: return make_request(1'b0, table_addr(rand_range(0, 4), rand_range(0, 255)), 0);
       3: return make_request(1'b0, ADDR_THRESH, 0);
-      4: return make_request(1'b1, ADDR_THRESH, 32'h33 | ($urandom & 32'hFFFF_FF88));
+      4: return make_request(1'b1, ADDR_THRESH, 32'h33 | ($urandom & 32'hFFFF_2088));
       default: return make_request(1'b0, 16'(ADDR_PLANE + 16'h10 * rand_range(0, 7) + 4 * rand_range(0, 2)), 0);
     endcase
   endfunction
@@ -2237,6 +2254,342 @@
     check_table_sample(10);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Run: plane_off (PLANE_OFF field of THRESH)
+  // --------------------------------------------------------------------------
+  function automatic bit [31:0] thresh_word(bit [7:0] off, int thr_h, int thr_s);
+    return {16'd0, off, 1'b0, 3'(thr_s), 1'b0, 3'(thr_h)};
+  endfunction
+
+  task automatic expect_read(bit [15:0] addr, bit [31:0] value);
+    int id = post_check(addr);
+    wait_access(id);
+    if (results[id].data !== value)
+      fail($sformatf("read %04h: %08h, expected %08h", addr, results[id].data, value));
+  endtask
+
+  task automatic expect_words(int start, int count, string what);
+    if (words_checked - start != count)
+      fail($sformatf("%s: %0d segment words, expected %0d", what, words_checked - start, count));
+  endtask
+
+  // Call right after a control edge with both engines idle. The master
+  // starts the write at the next control edge, with no delay on any channel,
+  // and the slave accepts it at the edge after that.
+  function automatic int post_thresh(bit [31:0] value, output int planned);
+    planned = cycle + 4;
+    return post(make_request(1'b1, ADDR_THRESH, value));
+  endfunction
+
+  // BVALID is set one control cycle after the acceptance, at the core edge
+  // whose port cycle is the first to see the write, and is sampled high at
+  // the control edge after that.
+  task automatic finish_thresh(int id, int planned);
+    wait_access(id);
+    if (accepted_at != planned)
+      fail($sformatf("THRESH write accepted at cycle %0d, planned for %0d", accepted_at, planned));
+    else if (response_at != planned + 4)
+      fail($sformatf("THRESH write accepted at cycle %0d: BVALID seen at %0d, expected %0d", accepted_at,
+                     response_at, planned + 4));
+  endtask
+
+  task automatic timed_thresh(bit [31:0] value);
+    int id;
+    int planned;
+    wait_axi_idle();
+    ctrl_tick();
+    id = post_thresh(value, planned);
+    finish_thresh(id, planned);
+  endtask
+
+  // Pattern tracks lie three tiles apart, so that each is a candidate of its
+  // own and all of them reach the output.
+  function automatic int pattern_road(int k);
+    return tile_first(3 * k + 1) + 12;
+  endfunction
+
+  // Another plane of the same kind. For a stereo plane it is taken from the
+  // other pair, so that removing both still leaves a U and a V plane.
+  function automatic int partner_plane(int plane);
+    if (plane < 4) return (plane + rand_range(1, 3)) % 4;
+    return plane < 6 ? rand_range(6, 7) : rand_range(4, 5);
+  endfunction
+
+  function automatic void plan_pattern(int slot, bit [7:0] partial);
+    for (int k = 0; k < 4; k++) plan_track(pattern_road(k), any_offset(), k < 2 ? 8'hFF : partial, slot);
+  endfunction
+
+  function automatic void plan_plane_noise(int plane, int count);
+    for (int k = 0; k < count; k++)
+      void'(plan_hit(rand_range(0, plan.size() - 1), plane, rand_range(0, SLOPE_CODES - 1)));
+  endfunction
+
+  // Threshold lowered for the kind of the plane
+  function automatic bit [31:0] lowered(bit [7:0] off, int plane);
+    return plane < 4 ? thresh_word(off, 2, 3) : thresh_word(off, 3, 2);
+  endfunction
+
+  // Lanes outside any window, then the plane out of range inside one. The
+  // plane's align moves its upper strips beyond the last slope code.
+  task automatic count_removed(int plane);
+    bit [15:0] align_addr = 16'(ADDR_PLANE + 16'h10 * plane);
+
+    axi_write(align_addr, 32'd4096);
+    for (int on = 0; on < 2; on++) begin
+      if (on) timed_thresh(thresh_word(8'd0, 3, 3));
+      axi_write(ADDR_DROPHT, 0);
+      axi_write(ADDR_RANGEH, 0);
+      plan_open(12, 1'b0);
+      for (int k = 0; k < 3; k++)
+        for (int p = 0; p < NUM_LANES; p++) plan_strip(k, p, 100 + k);
+      plan[4].strobe = 1'b1;
+      plan[4].number = bc_next++;
+      for (int k = 6; k < 9; k++) plan_strip(k, plane, 6000 + k);
+      plan_send();
+      wait_quiet();
+      check_counters();
+      if (model.dropped_hits != (on ? 24 : 21) || model.range_drops != (on ? 3 : 0))
+        fail($sformatf("plane %0d %s: %0d dropped hits and %0d range drops counted, expected %0d and %0d",
+                       plane, on ? "on" : "off", model.dropped_hits, model.range_drops, on ? 24 : 21, on ? 3 : 0));
+    end
+    axi_write(align_addr, 0);
+  endtask
+
+  // Five tracks need their hit on the plane to reach THR of 3, and those
+  // hits arrive on the port cycles A - 1 to A + 3 around the acceptance A of
+  // the write. Hits from A + 2 on see the new field.
+  task automatic switch_mid_crossing(int plane, bit off);
+    int partner = partner_plane(plane);
+    int start;
+    int id;
+    int planned;
+    int road;
+    int offset;
+
+    wait_quiet();
+    wait_axi_idle();
+    ctrl_tick();
+    start = words_checked;
+
+    // Entry k of the plan is sampled at the core edge cycle + 2 + k
+    plan_open(WINDOW_CYCLES);
+    for (int k = 0; k < 5; k++) begin
+      road   = pattern_road(k);
+      offset = any_offset();
+      plan_track(road, offset, 8'hFF ^ (8'd1 << partner) ^ (8'd1 << plane), 1);
+      if (!plan_hit(13 + k, plane, road_centre(road) + offset)) fail("pattern hit not placed");
+    end
+    plan_send();
+    ctrl_tick(6);
+    id = post_thresh(thresh_word(off ? 8'd1 << plane : 8'd0, 3, 3), planned);
+    finish_thresh(id, planned);
+    wait_quiet();
+    expect_words(start, off ? 3 : 2, $sformatf("plane %0d turned %s in mid-crossing", plane, off ? "off" : "on"));
+  endtask
+
+  // One write changes the plane and the threshold together while a crossing
+  // with the last slot c is being ranked. The write is accepted at c + lead.
+  task automatic single_write(int plane, bit going_off, int lead);
+    bit [7:0] plane_bit = 8'd1 << plane;
+    int       partner   = partner_plane(plane);
+    int       pad       = (lead + 1) % 2;
+    int       start;
+    int       id;
+    int       planned;
+    bit       newer;
+
+    wait_quiet();
+    axi_write(ADDR_THRESH, going_off ? thresh_word(8'd0, 3, 3) : lowered(plane_bit, plane));
+    wait_axi_idle();
+    ctrl_tick();
+    start = words_checked;
+
+    // A pad of one cycle before the strobe gives the lead an odd value
+    plan_open(WINDOW_CYCLES + pad, 1'b0);
+    plan[pad].strobe = 1'b1;
+    plan[pad].number = bc_next++;
+    plan_pattern(pad + 2, going_off ? 8'hFF ^ plane_bit ^ (8'd1 << partner) : 8'hFF ^ (8'd1 << partner));
+    plan_send();
+    ctrl_tick((31 + pad + lead) / 2);
+    id = post_thresh(going_off ? lowered(plane_bit, plane) : thresh_word(8'd0, 3, 3), planned);
+    finish_thresh(id, planned);
+    wait_quiet();
+
+    newer = lead < RANK_CYCLES;
+    expect_words(start, going_off == newer ? 4 : 2,
+                 $sformatf("plane %0d %s with the threshold in one write at c + %0d", plane,
+                           going_off ? "off" : "on", lead));
+  endtask
+
+  // Two writes in the order the specification gives, under back-to-back
+  // crossings. No crossing that holds hits of the plane may be ranked at
+  // the lowered threshold.
+  function automatic void check_order(mmtp_crossing crossing);
+    if (order_plane < 0 || (crossing.thr_h >= 3 && crossing.thr_s >= 3)) return;
+    foreach (crossing.hits[h])
+      if (crossing.hits[h].plane == order_plane) begin
+        fail($sformatf("crossing %0d holds hits of plane %0d and is ranked at THR_H %0d THR_S %0d", crossing.number,
+                       order_plane, crossing.thr_h, crossing.thr_s));
+        return;
+      end
+  endfunction
+
+  task automatic ordered_writes(int plane);
+    bit [7:0] plane_bit = 8'd1 << plane;
+    int       partner   = partner_plane(plane);
+
+    wait_quiet();
+    order_plane = plane;
+    for (int x = 0; x < 9; x++) begin
+      plan_open(WINDOW_CYCLES);
+      plan_pattern(rand_range(0, 24), 8'hFF ^ plane_bit ^ (8'd1 << partner));
+      plan_send();
+    end
+
+    tick(20);
+    axi_write(ADDR_THRESH, thresh_word(plane_bit, 3, 3));
+    tick(45);
+    axi_write(ADDR_THRESH, lowered(plane_bit, plane));
+    tick(40);
+    axi_write(ADDR_THRESH, thresh_word(plane_bit, 3, 3));
+    tick(45);
+    axi_write(ADDR_THRESH, thresh_word(8'd0, 3, 3));
+    wait_quiet();
+    order_plane = -1;
+  endtask
+
+  // Two full tracks, and two without plane 4, which need plane 5 as their U
+  task automatic reset_pattern(int words, string what);
+    int start;
+    wait_quiet();
+    start = words_checked;
+    plan_open(WINDOW_CYCLES);
+    plan_pattern(2, 8'hEF);
+    plan_send();
+    wait_quiet();
+    expect_words(start, words, what);
+  endtask
+
+  task automatic access_after_reset(bit write, bit [31:0] value);
+    int id = post(make_request(write, ADDR_THRESH, value));
+    wait_access(id);
+    if (results[id].aborted || results[id].resp != OKAY)
+      fail($sformatf("THRESH %s in the first cycle after a reset: aborted %b response %0d",
+                     write ? "write" : "read", results[id].aborted, results[id].resp));
+    else if (!write && results[id].data !== value)
+      fail($sformatf("THRESH read in the first cycle after a reset: %08h, expected %08h", results[id].data, value));
+  endtask
+
+  task automatic both_resets();
+    core_rst_n <= 1'b0;
+    ctrl_rst_n <= 1'b0;
+    tick(CORE_RESET_MIN);
+    core_rst_n <= 1'b1;
+    ctrl_rst_n <= 1'b1;
+  endtask
+
+  task automatic plane_off_resets();
+    // Control reset alone keeps the field
+    axi_write(ADDR_THRESH, 32'h0000_A522);
+    pulse_ctrl_reset(CTRL_RESET_MIN);
+    access_after_reset(1'b0, 32'h0000_A522);
+    reset_pattern(2, "planes 0, 2, 5 and 7 off after a control reset");
+    pulse_ctrl_reset(CTRL_RESET_MIN);
+    access_after_reset(1'b1, 32'h0000_5A22);
+    expect_read(ADDR_THRESH, 32'h0000_5A22);
+
+    // Core reset alone clears it
+    axi_write(ADDR_THRESH, 32'h0000_A522);
+    wait_axi_idle();
+    pulse_core_reset(CORE_RESET_MIN);
+    access_after_reset(1'b0, THRESH_RESET);
+    reset_pattern(4, "every plane on after a core reset");
+    axi_write(ADDR_THRESH, 32'h0000_A522);
+    wait_axi_idle();
+    pulse_core_reset(CORE_RESET_MIN);
+    access_after_reset(1'b1, 32'h0000_C333);
+    expect_read(ADDR_THRESH, 32'h0000_C333);
+
+    // Both together
+    wait_axi_idle();
+    both_resets();
+    access_after_reset(1'b0, THRESH_RESET);
+    axi_write(ADDR_THRESH, 32'h0000_A522);
+    wait_axi_idle();
+    both_resets();
+    access_after_reset(1'b1, 32'h0000_0C33);
+    expect_read(ADDR_THRESH, 32'h0000_0C33);
+    axi_write(ADDR_THRESH, THRESH_RESET);
+  endtask
+
+  task automatic run_plane_off();
+    bit [31:0] values [$] = '{32'hFFFF_FFFF, 32'h0000_A532, 32'h5A5A_5AA5, 32'h0000_0033};
+    int        start;
+
+    // Every entry is loaded, because changes in flight make candidates that
+    // no planned input foresees
+    load_tables(STANDARD);
+
+    // Read-back
+    foreach (values[k]) begin
+      axi_write(ADDR_THRESH, values[k]);
+      expect_read(ADDR_THRESH, values[k] & 32'h0000_FF77);
+    end
+
+    // Each plane off alone
+    for (int plane = 0; plane < NUM_LANES; plane++) begin
+      int partner = partner_plane(plane);
+      wait_quiet();
+      start = words_checked;
+      timed_thresh(thresh_word(8'd1 << plane, 3, 3));
+      for (int x = 0; x < 2; x++) begin
+        plan_open(WINDOW_CYCLES);
+        plan_pattern(rand_range(0, 8), 8'hFF ^ (8'd1 << partner));
+        plan_plane_noise(plane, 12);
+        plan_send();
+      end
+      wait_quiet();
+      expect_words(start, 4, $sformatf("plane %0d off", plane));
+      count_removed(plane);
+    end
+
+    // First port cycle that sees a write
+    for (int k = 0; k < 4; k++) begin
+      int plane = k < 2 ? rand_range(0, 3) : rand_range(4, 7);
+      switch_mid_crossing(plane, 1'b1);
+      switch_mid_crossing(plane, 1'b0);
+    end
+
+    // Threshold and plane in one write, on both sides of the rank edge
+    for (int k = 0; k < 2; k++) begin
+      int plane = k == 0 ? rand_range(0, 3) : rand_range(4, 7);
+      for (int lead = RANK_CYCLES - 1; lead <= RANK_CYCLES; lead++) begin
+        single_write(plane, 1'b1, lead);
+        single_write(plane, 1'b0, lead);
+      end
+    end
+
+    // Threshold and plane in the stated order
+    ordered_writes(rand_range(0, 3));
+    ordered_writes(rand_range(4, 7));
+
+    // Both U planes or both V planes off leave no candidate at any threshold
+    for (int k = 0; k < 2; k++) begin
+      bit [7:0] off = k ? 8'hC0 : 8'h30;
+      wait_quiet();
+      axi_write(ADDR_THRESH, thresh_word(off, 0, 0));
+      start = words_checked;
+      for (int x = 0; x < 2; x++) send_random_crossing(WINDOW_CYCLES, 6, 0);
+      wait_quiet();
+      expect_words(start, 0, $sformatf("planes %02h off", off));
+    end
+    axi_write(ADDR_THRESH, THRESH_RESET);
+
+    plane_off_resets();
+    wait_quiet();
+    check_counters();
+  endtask
+
 `ifdef MMTP_PROBES
   // --------------------------------------------------------------------------
   // RTL probes: clock gates, tile candidates, SRAM chip enables
@@ -2428,6 +2781,7 @@
       "resets_core":  run_resets(1'b1, 1'b0);
       "resets_ctrl":  run_resets(1'b0, 1'b1);
       "resets_both":  run_resets(1'b1, 1'b1);
+      "plane_off":    run_plane_off();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
