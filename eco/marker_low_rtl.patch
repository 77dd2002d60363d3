--- a/rtl/pgen.sv
+++ b/rtl/pgen.sv
@@ -131,6 +131,7 @@
   logic [13:0] sum_q;
   logic        marker;
   logic        fwd_enable;
+  logic        marker_low;
 
   // register port
   logic        cfg_req_level;
@@ -398,6 +399,7 @@
     .sum_i(sum_i),
     .sum_q(sum_q),
     .marker(marker),
+    .marker_low(marker_low),
     .dac_i(dac_i),
     .dac_q(dac_q),
     .dac_marker(dac_marker),
@@ -451,6 +453,7 @@
     .now(now),
     .horizon(horizon),
     .fwd_enable(fwd_enable),
+    .marker_low(marker_low),
     .now_write(now_write),
     .now_value(now_value),
     .tbl_gen_req(tbl_gen_req),
--- a/rtl/pgen_out.sv
+++ b/rtl/pgen_out.sv
@@ -7,6 +7,7 @@
   input  logic signed [13:0] sum_i,
   input  logic signed [13:0] sum_q,
   input  logic marker,
+  input  logic marker_low,
   output logic signed [13:0] dac_i,
   output logic signed [13:0] dac_q,
   output logic dac_marker,
@@ -17,6 +18,7 @@
   logic [13:0] launch_i_n;
   logic [13:0] launch_q_n;
   logic launch_marker_n;
+  logic marker_forced_n;
 
   // launch registers
   // The registers hold the complement, because the scan flop has only an
@@ -25,14 +27,20 @@
     if (rst || !running) begin
       launch_i_n <= '1;
       launch_q_n <= '1;
-      launch_marker_n <= 1'b1;
     end else begin
       launch_i_n <= ~sum_i;
       launch_q_n <= ~sum_q;
-      launch_marker_n <= ~marker;
     end
   end
 
+  // the polarity applies after the forcing, so a stopped block drives the
+  // marker's inactive level
+  assign marker_forced_n = (rst || !running) ? 1'b1 : ~marker;
+
+  always_ff @(posedge clk) begin
+    launch_marker_n <= marker_forced_n ^ marker_low;
+  end
+
   assign dac_i = ~launch_i_n;
   assign dac_q = ~launch_q_n;
   assign dac_marker = ~launch_marker_n;
--- a/rtl/pgen_regs.sv
+++ b/rtl/pgen_regs.sv
@@ -30,6 +30,7 @@
 
   output logic [7:0]                  horizon,
   output logic                        fwd_enable,
+  output logic                        marker_low,
   output logic                        now_write,
   output logic [23:0]                 now_value,
 
@@ -53,6 +54,7 @@
   localparam int REGISTERS = 9;
   localparam int COUNT_BITS = $clog2(NUM_VOICES + 1);
   localparam logic [31:0] ID_VALUE = 32'h5047_0000 | 32'(NUM_VOICES);
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam int ID = 0;
   localparam int CTRL = 1;
@@ -97,6 +99,7 @@
   logic                    effect;
   logic [31:0]             effect_rdata;
   logic [31:0]             register_rdata;
+  logic [31:0]             revision_rdata;
   logic                    rdata_clk;
 
   logic                    table_clk;
@@ -104,6 +107,7 @@
   logic                    config_load;
   logic [31:0]             stage_hi;
   logic                    ctrl_fwd_enable;
+  logic                    ctrl_marker_low;
   logic [7:0]              horizon_value;
 
   logic [5:0]              error_bits;
@@ -180,7 +184,7 @@
     if (rst_port) begin
       core_rdata <= 32'd0;
     end else begin
-      core_rdata <= effect_rdata;
+      core_rdata <= effect_rdata | revision_rdata;
     end
   end
 
@@ -327,6 +331,18 @@
     end
   end
 
+  // fields added in release 1.3 join after the read mux, as in the metal fix
+  // that made them, and a write still returns 0
+  always_comb begin
+    revision_rdata = '0;
+    if (select[ID] && !access_we) begin
+      revision_rdata[7:4] = REVISION;
+    end
+    if (select[CTRL] && !access_we) begin
+      revision_rdata[1] = ctrl_marker_low;
+    end
+  end
+
   assign effect = register_effect | table_done;
 
   always_comb begin
@@ -370,7 +386,18 @@
     end
   end
 
+  // held outside the config clock gate, which other writes and table reads
+  // also open
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ctrl_marker_low <= 1'b0;
+    end else if (register_write[CTRL]) begin
+      ctrl_marker_low <= access_wdata[1];
+    end
+  end
+
   assign fwd_enable = ctrl_fwd_enable;
+  assign marker_low = ctrl_marker_low;
   assign horizon = horizon_value;
 
   // time base preset, refused while running
