--- a/tb/pgen_tb.sv
+++ b/tb/pgen_tb.sv
@@ -132,6 +132,26 @@
   logic [31:0] stage_value = '0;
   int id_value = 0;
 
+  // marker polarity and a CTRL write in flight
+  bit marker_low = 1'b0;
+  bit marker_low_next = 1'b0;
+  bit polarity_pending = 1'b0;
+  bit polarity_acked = 1'b0;
+  realtime polarity_from = 0;
+  realtime polarity_to = 0;
+  realtime launch_time = 0;
+  int polarity_changes = 0;
+  longint low_markers = 0;
+
+  // marker polarity across a core reset
+  bit reset_polarity = 1'b0;
+  bit polarity_cleared = 1'b0;
+  int forced_old_samples = 0;
+  int tails_confirmed = 0;
+  bit previous_zero = 1'b0;
+  logic previous_marker = 1'b0;
+  bit previous_model_active = 1'b0;
+
   // scenario stream
   logic [63:0] stream_words [$];
   bit stream_flush = 1'b0;
@@ -170,9 +190,13 @@
   // time base mirror and model step
   always @(posedge clk_core) begin
     core_cycles = core_cycles + 1;
+    launch_time = $realtime;
     if (!rst_core_n && !in_core_reset) begin
       in_core_reset = 1'b1;
       reset_grace = 5;
+      reset_polarity = marker_low;
+      polarity_cleared = 1'b0;
+      forced_old_samples = 0;
     end
     if (in_core_reset && reset_grace == 0) begin
       running = 1'b0;
@@ -192,6 +216,9 @@
       if (rst_core_n) begin
         in_core_reset = 1'b0;
         model_cleared = 1'b0;
+        if (reset_polarity && !polarity_cleared)
+          fail("the core reset did not clear MARKER_LOW");
+        marker_low = 1'b0;
       end
     end else begin
       if (start_q && !running)
@@ -215,25 +242,74 @@
     logic [13:0] expect_i;
     logic [13:0] expect_q;
     bit expect_marker;
+    bit frame_marker;
+    bit lanes_good;
+    bit lanes_zero;
+    bit model_active;
     bit good;
     int verdict;
     if (check_lanes) begin
-      expect_i = '0;
-      expect_q = '0;
-      expect_marker = 1'b0;
+      settle_polarity();
+      // The marker from the model is used inside this branch, because Verilator 5.046 read a
+      // stale value of it after the branch.
       if (running && model_live) begin
-        model.expected(now_abs, expect_i, expect_q, expect_marker);
+        model.expected(now_abs, expect_i, expect_q, frame_marker);
+        expect_marker = frame_marker ^ marker_low;
+        model_active = expect_i != 0 || expect_q != 0;
         verdict = $isunknown({dac_i, dac_q}) ? JUDGE_MISMATCH : model.judge(now_abs, dac_i, dac_q);
-        good = (verdict != JUDGE_MISMATCH) && (dac_marker === expect_marker);
+        lanes_good = verdict != JUDGE_MISMATCH;
         if (verdict == JUDGE_ONE_OF)
           samples_open++;
         if (verdict == JUDGE_NOT_COMPARED)
           samples_uncompared++;
       end else begin
-        good = (dac_i === expect_i) && (dac_q === expect_q) && (dac_marker === expect_marker);
+        expect_i = '0;
+        expect_q = '0;
+        frame_marker = 1'b0;
+        expect_marker = marker_low;
+        model_active = 1'b0;
+        lanes_good = (dac_i === expect_i) && (dac_q === expect_q);
+      end
+      good = lanes_good && (dac_marker === expect_marker);
+
+      // the first sample with the new polarity inside the window of a CTRL write ends the old one
+      if (!good && lanes_good && polarity_pending && launch_time >= polarity_from
+          && dac_marker === (frame_marker ^ marker_low_next)) begin
+        $display("marker polarity %0d from the sample launched at %0.3f ns, %0.3f ns after cfg_req rose",
+                 marker_low_next, launch_time, launch_time - polarity_from);
+        marker_low = marker_low_next;
+        polarity_pending = 1'b0;
+        polarity_changes++;
+        expect_marker = frame_marker ^ marker_low;
+        good = 1'b1;
       end
-      if (!good && in_core_reset && dac_i === 14'd0 && dac_q === 14'd0 && dac_marker === 1'b0)
+
+      // In a core reset the lanes may be 0 before the model says so, because the bench does
+      // not know the edge at which the synchronized reset arrives. With MARKER_LOW set, the
+      // marker keeps the old inactive level up to the first forced sample and is 0 from the next.
+      lanes_zero = (dac_i === 14'd0) && (dac_q === 14'd0);
+      if (in_core_reset && reset_polarity && !polarity_cleared && lanes_zero && dac_marker === 1'b0 && !frame_marker) begin
+        polarity_cleared = 1'b1;
+        if (!previous_zero || previous_marker !== 1'b1)
+          fail("MARKER_LOW was cleared in a core reset with no sample at the old inactive level");
+        else if (previous_model_active)
+          tails_confirmed++;
+      end
+      if (in_core_reset && polarity_cleared) begin
+        good = lanes_zero && dac_marker === 1'b0;
+        expect_marker = 1'b0;
+      end else if (!good && in_core_reset && lanes_zero && (dac_marker === 1'b0 || dac_marker === reset_polarity)) begin
         good = 1'b1;
+      end
+      if (in_core_reset && reset_polarity && !polarity_cleared && lanes_zero && dac_marker === 1'b1 && model_active) begin
+        forced_old_samples++;
+        if (forced_old_samples == 2)
+          fail("more than one sample at the old inactive level of the marker in a core reset");
+      end
+      previous_zero = lanes_zero;
+      previous_marker = dac_marker;
+      previous_model_active = model_active;
+
       samples_checked++;
       if (expect_i != 0 || expect_q != 0)
         samples_active++;
@@ -241,8 +317,10 @@
         peak_output = $signed(expect_i);
       if (-$signed(expect_i) > peak_output)
         peak_output = -$signed(expect_i);
-      if (dac_marker === 1'b1)
+      if (dac_marker === !(marker_low && !(in_core_reset && polarity_cleared)))
         markers_seen++;
+      if (good && frame_marker && marker_low)
+        low_markers++;
       if (!good) begin
         mismatches++;
         if (mismatches <= 12) begin
@@ -258,6 +336,35 @@
     end
   end
 
+  // A CTRL write sets MARKER_LOW at one core edge between the rise of cfg_req and the rise
+  // of cfg_ack. Samples launched before the request keep the old polarity, samples launched
+  // after the acknowledge take the new one, and those in between may take either.
+  function automatic void expect_polarity(bit value);
+    if (polarity_pending)
+      marker_low = marker_low_next;
+    marker_low_next = value;
+    polarity_pending = 1'b1;
+    polarity_acked = 1'b0;
+    polarity_from = $realtime;
+  endfunction
+
+  function automatic void settle_polarity();
+    if (polarity_pending && polarity_acked && launch_time > polarity_to) begin
+      if (marker_low != marker_low_next)
+        fail($sformatf("the marker keeps polarity %0d after the CTRL write that set MARKER_LOW to %0d was acknowledged",
+                       marker_low, marker_low_next));
+      marker_low = marker_low_next;
+      polarity_pending = 1'b0;
+    end
+  endfunction
+
+  always @(posedge cfg_ack) begin
+    if (polarity_pending && !polarity_acked) begin
+      polarity_acked = 1'b1;
+      polarity_to = $realtime;
+    end
+  end
+
   // forwarded clock: high in the high phase of clk_core while FWD_EN is set, low otherwise
   always @(posedge clk_core) begin
     #(core_period / 4.0);
@@ -341,6 +448,8 @@
     cfg_we = write;
     cfg_addr = address;
     cfg_wdata = data;
+    if (write && address == REG_CTRL)
+      expect_polarity(data[1]);
     cfg_req = 1'b1;
     cfg_in_access = 1'b1;
     access_abandoned = 1'b0;
@@ -736,12 +845,12 @@
       @(negedge clk_cfg);
     check_ports = 1'b1;
     cfg_access(1'b0, REG_ID, 32'd0, data);
-    id_value = data;
     voices = data[3:0];
-    if (data[31:16] != 16'h5047 || data[15:4] != 12'd0 || voices < 4 || voices > MAX_VOICES) begin
+    if (data[31:8] != 24'h504700 || data[7:4] != 4'd1 || voices < 4 || voices > MAX_VOICES) begin
       fail($sformatf("ID reads 0x%08h", data));
       voices = 4;
     end
+    id_value = {24'h504700, 4'd1, 4'(voices)};
     model = new(voices);
     model_live = 1'b1;
     check_lanes = 1'b1;
@@ -1318,6 +1427,23 @@
                "STATUS after a write");
     reg_expect(16'h0009, 32'd0, 32'hffff_ffff, "unmapped register after a write");
 
+    // MARKER_LOW alone and with FWD_EN, each write after a read of data other than 0
+    reg_expect(REG_ID, id_value, 32'hffff_ffff, "ID");
+    check_fwd = 1'b0;
+    reg_write(REG_CTRL, 32'd2);
+    fwd_enabled = 1'b0;
+    idle_cycles(4);
+    check_fwd = 1'b1;
+    reg_expect(REG_CTRL, 32'd2, 32'hffff_ffff, "CTRL with MARKER_LOW alone");
+    check_fwd = 1'b0;
+    reg_write(REG_CTRL, 32'd3);
+    fwd_enabled = 1'b1;
+    idle_cycles(4);
+    check_fwd = 1'b1;
+    reg_expect(REG_CTRL, 32'd3, 32'hffff_ffff, "CTRL with MARKER_LOW");
+    reg_write(REG_ID, 32'hffff_ffff);
+    reg_expect(REG_ID, id_value, 32'hffff_ffff, "ID after a write of ones");
+
     load_phase(5, 1'b1);
     load_phase(9, 1'b0);
     for (int s = 0; s < 8; s++) begin
@@ -1421,9 +1547,19 @@
     idle_cycles(4);
     check_fwd = 1'b1;
     reg_expect(REG_CTRL, 32'd1, 32'hffff_ffff, "CTRL");
+    reg_write(REG_CTRL, 32'd3);
+    reg_expect(REG_CTRL, 32'd3, 32'hffff_ffff, "CTRL with MARKER_LOW while running");
 
     reg_write(REG_HORIZON, 32'd100);
     reg_expect(REG_HORIZON, 32'd100, 32'hffff_ffff, "HORIZON");
+
+    // STAGE_HI and a 64-bit table read leave MARKER_LOW as it is
+    reg_write(REG_STAGE, 32'h0000_3c3c);
+    address = random.range(0, 3) * 8 + random.range(0, 3);
+    reg_expect(BASE_TAPS + 16'(address), model.memory.taps[address][31:0], 32'hffff_ffff, "tap word read while running");
+    stage_value = model.memory.taps[address][63:32];
+    reg_expect(REG_STAGE, stage_value, 32'hffff_ffff, "STAGE_HI after a tap read while running");
+    reg_expect(REG_CTRL, 32'd3, 32'hffff_ffff, "CTRL after HORIZON, STAGE_HI and a tap read");
     clear_counter(1'b0);
     run_to(now_abs + 300);
     read_counter(1'b0, address, "ISSUE_COUNT after its clear");
@@ -1434,6 +1570,8 @@
     stream_drain("bad opcodes");
     check_error(6'h08, 6'h37, "bad opcodes");
     run_to(8000);
+    if (low_markers == 0)
+      fail("scenario: no frame marker was output with MARKER_LOW set");
   endtask
 
   // one event every 16 cycles for the reset runs, from sources 1, 6, 11 and 12 so that
@@ -1500,6 +1638,11 @@
 
     for (int pulse = 0; pulse < 2; pulse++) begin
       run_to(1500);
+      // the short pulse comes with MARKER_LOW set, the long one without
+      if (pulse == 0) begin
+        reg_write(REG_CTRL, 32'd3);
+        reg_expect(REG_CTRL, 32'd3, 32'hffff_ffff, "CTRL before a core reset");
+      end
       reg_write(REG_HORIZON, 32'd99);
       if (accesses_since_reset % 2 != pulse)
         reg_read(REG_HORIZON, data);
@@ -1528,6 +1671,11 @@
         stream_gap = 0;
         poll_status(STATUS_IDLE, STATUS_IDLE, "after a short core reset");
         check_reset_values(32'd48, "after a short core reset");
+        if (tails_confirmed == 0)
+          fail("scenario: the lanes were not busy when the core reset stopped the time base");
+        reg_write(REG_CTRL, 32'd3);
+        idle_cycles(20);
+        reg_write(REG_CTRL, 32'd1);
       end else begin
         // long pulse with a write raised while the core is in reset
         fork
@@ -1560,6 +1708,7 @@
     longint hold;
     setup_light_traffic(4);
     start_light_traffic();
+    reg_write(REG_CTRL, 32'd3);
     for (int pulse = 0; pulse < 2; pulse++) begin
       run_to(800 + 4000 * pulse);
       hold = now_abs + 3000;
@@ -1587,6 +1736,9 @@
                  "after a stream reset");
     end
     run_to(9000);
+    reg_expect(REG_CTRL, 32'd3, 32'hffff_ffff, "CTRL after stream resets");
+    if (low_markers == 0)
+      fail("scenario: no frame marker was output with MARKER_LOW set");
   endtask
 
   task automatic test_rst_cfg();
@@ -1594,6 +1746,7 @@
     longint value;
     setup_light_traffic(4);
     start_light_traffic();
+    reg_write(REG_CTRL, 32'd3);
     for (int pulse = 0; pulse < 2; pulse++) begin
       run_to(800 + 4000 * pulse);
       reg_write(REG_HORIZON, 32'd60 + 2 * pulse);
@@ -1624,6 +1777,20 @@
       if (data !== 32'd60 + 2 * pulse && data !== 32'd61 + 2 * pulse)
         fail($sformatf("HORIZON reads %0d after an abandoned write", data));
     end
+
+    // read data of an ID read, cleared by a register port reset with no access open
+    reg_read(REG_ID, data);
+    if (data !== id_value || cfg_rdata !== id_value)
+      fail($sformatf("ID reads 0x%08h and cfg_rdata holds 0x%08h before a register port reset", data, cfg_rdata));
+    repeat (2)
+      @(negedge clk_cfg);
+    rst_cfg_n = 1'b0;
+    #21.0;
+    rst_cfg_n = 1'b1;
+    if (cfg_rdata !== 32'd0)
+      fail($sformatf("cfg_rdata is 0x%08h after a register port reset that followed an ID read", cfg_rdata));
+    reg_expect(REG_ID, id_value, 32'hffff_ffff, "first read after a register port reset");
+    reg_expect(REG_CTRL, 32'd3, 32'hffff_ffff, "CTRL after register port resets");
     run_to(9000);
   endtask
 
@@ -1962,6 +2129,8 @@
     $display("pgen_tb: %0d samples checked (%0d not zero), %0d mismatches, %0d markers, %0d events issued and %0d dropped by the model",
              samples_checked, samples_active, mismatches, markers_seen, model.issued_total, model.dropped_total);
     $display("pgen_tb: largest expected lane value %0d", peak_output);
+    $display("pgen_tb: %0d changes of the marker polarity, %0d markers output active low, %0d core resets ended a one-sample marker tail",
+             polarity_changes, low_markers, tails_confirmed);
     $display("FIGURE cycles %0d", core_cycles);
     if (mismatches > 0)
       errors++;
