--- a/tb/pgen_tb.sv
+++ b/tb/pgen_tb.sv
@@ -602,6 +602,20 @@
       @(negedge clk_core);
   endtask
 
+  // Samples from now on stay busy for count cycles. The model has every event up to
+  // now + LATENCY + WINDOW in a voice, and events still to come only add to later samples.
+  function automatic bit lanes_busy(int count);
+    logic [13:0] sample_i;
+    logic [13:0] sample_q;
+    bit sample_marker;
+    for (int k = 0; k < count; k++) begin
+      model.expected(now_abs + k, sample_i, sample_q, sample_marker);
+      if (sample_i == 0 && sample_q == 0)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   // scenario commands
   function automatic logic [63:0] word_setp(int source, int id, logic [47:0] value);
     return {4'h2, 4'(source), 4'(id), 4'h0, value};
@@ -1210,8 +1224,10 @@
     clear_error(6'h10);
     start_timebase();
 
+    // The last group of a chip is at 800 and the model generates the next chip's first
+    // events 64 cycles before 1000, so both counters are read in between.
     for (int chip = 0; chip < 3; chip++) begin
-      quiet = base + 1000 * chip + 850;
+      quiet = base + 1000 * chip + 800;
       run_to(quiet);
       read_counter(1'b0, issued, "sametime");
       read_counter(1'b1, late, "sametime");
@@ -1408,6 +1424,7 @@
     logic [31:0] data;
     logic [63:0] word;
     int address;
+    longint mark_time;
     ack_hold = 2;
     check_reset_values(32'd48, "reset values");
 
@@ -1490,7 +1507,7 @@
     send_enable(16'h00ff, 16'h0000);
     stream_drain("tables set-up");
     start_timebase();
-    run_to(600);
+    run_to(150);
 
     // same words into the bank of a busy voice: its events move to other voices
     for (int k = 0; k < 8; k++) begin
@@ -1514,6 +1531,7 @@
       stage_value = model.memory.bank[0][address][63:32];
       reg_expect(REG_STAGE, stage_value, 32'hffff_ffff, "template word upper half");
     end
+    $display("tables: template loads ended at now %0d", now_abs);
     if (now_abs > 6000)
       fail("scenario: template loads ran into the events of phase 9");
 
@@ -1566,7 +1584,10 @@
 
     send(64'h5000_0000_0000_0000);
     send(64'hf123_4567_89ab_cdef);
-    send_mark(now_abs + 900);
+    mark_time = now_abs + 900;
+    send_mark(mark_time);
+    $display("tables: MARK for now %0d sent at now %0d", mark_time, now_abs);
+    run_to(mark_time + 1);
     stream_drain("bad opcodes");
     check_error(6'h08, 6'h37, "bad opcodes");
     run_to(8000);
@@ -1633,6 +1654,7 @@
   task automatic test_rst_core();
     logic [31:0] data;
     realtime released;
+    int busy_wait;
     setup_light_traffic(4);
     start_light_traffic();
 
@@ -1653,6 +1675,16 @@
       send(64'h7000_0000_0000_0000);
       idle_cycles(40);
       if (pulse == 0) begin
+        // The pulse must stop the time base while the lanes play. It lands up to 10 ns
+        // and the synchronizer after it starts, so that stretch must be busy.
+        busy_wait = 0;
+        while (!lanes_busy(int'(10.0 / core_period) + 8) && busy_wait < 1000) begin
+          @(negedge clk_core);
+          busy_wait++;
+        end
+        if (busy_wait == 1000)
+          fail("scenario: the lanes were not busy for the short core reset");
+        $display("rst_core: short core reset started at now %0d", now_abs);
         // short pulse with a read outstanding
         fork
           begin
@@ -1719,11 +1751,14 @@
       for (int i = 0; i < 40; i++)
         send(64'd0);
       idle_cycles(200 + random.range(0, 40));
+      // The short pulse must end before the flush handshake does, so that both sides of
+      // the FIFO pass through its middle states after the reset. At 5 ns they reached
+      // CLEARED inside it at every clk_core period but by chance.
       fork
         begin
           #(random.range(0, 40) * 0.25);
           rst_seq_n = 1'b0;
-          #(pulse == 0 ? 5.0 : 200.0);
+          #(pulse == 0 ? 2.0 : 200.0);
           rst_seq_n = 1'b1;
         end
         offer_after_ready_falls(1'b0, hold + 1000);
