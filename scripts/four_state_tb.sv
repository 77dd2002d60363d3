`timescale 1ps / 1ps

module four_state_tb;

  localparam time CORE_PERIOD = 888;
  localparam time SEQ_PERIOD = 1250;
  localparam time CFG_PERIOD = 5000;
  // minimum widths of the interface document, section Resets
  localparam time CORE_RESET = 20000;
  localparam time SEQ_RESET = 20000;
  localparam time CFG_RESET = 20000;
  localparam int CHECKED_CYCLES = 2000;

  logic clk_core = 1'b0;
  logic clk_seq = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_seq_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic seq_ready;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic dac_marker;
  logic clk_fwd;
  logic [7:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(SEQ_PERIOD / 2) clk_seq = ~clk_seq;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  pgen dut (
    .clk_core(clk_core),
    .clk_seq(clk_seq),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_seq_n(rst_seq_n),
    .rst_cfg_n(rst_cfg_n),
    .start(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'h0000),
    .cfg_wdata(32'h0000_0000),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .seq_valid(1'b0),
    .seq_data(64'h0),
    .seq_ready(seq_ready),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_marker(dac_marker),
    .clk_fwd(clk_fwd),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  int unknown [string];
  int samples;
  localparam int OUTPUT_BITS = $bits(cfg_ack) + $bits(cfg_rdata) + $bits(seq_ready) + $bits(dac_i) + $bits(dac_q)
                              + $bits(dac_marker) + $bits(clk_fwd) + $bits(scan_out);

  task automatic sample(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        string port;
        port = width == 1 ? name : $sformatf("%s[%0d]", name, bit_index);
        if (!unknown.exists(port)) begin
          unknown[port] = 0;
          $display("four_state: %s is %b at %0t ps", port, value[bit_index], $time);
        end
        unknown[port]++;
      end
    end
  endtask

  initial begin
    // every register starts unknown; the resets are released at their minimum widths
    fork
      #CORE_RESET rst_core_n = 1'b1;
      #SEQ_RESET rst_seq_n = 1'b1;
      #CFG_RESET rst_cfg_n = 1'b1;
    join

    // sample twice per core cycle, so that clk_fwd is seen high and low
    repeat (CHECKED_CYCLES) begin
      @(posedge clk_core);
      for (int phase = 0; phase < 2; phase++) begin
        #(CORE_PERIOD / 4);
        sample("cfg_ack", 64'(cfg_ack), 1);
        sample("cfg_rdata", 64'(cfg_rdata), 32);
        sample("seq_ready", 64'(seq_ready), 1);
        sample("dac_i", 64'(dac_i), 14);
        sample("dac_q", 64'(dac_q), 14);
        sample("dac_marker", 64'(dac_marker), 1);
        sample("clk_fwd", 64'(clk_fwd), 1);
        sample("scan_out", 64'(scan_out), 8);
        samples++;
        #(CORE_PERIOD / 4);
      end
    end

    if (unknown.size() != 0) begin
      string names;
      names = "";
      foreach (unknown[port]) names = {names, $sformatf(" %s (%0d of %0d samples)", port, unknown[port], samples)};
      $display("FAIL four state: %0d of %0d output bits unknown after reset:%s", unknown.size(), OUTPUT_BITS, names);
      $error("four_state: outputs unknown after reset");
    end else begin
      $display("PASS four state: %0d output bits known in %0d samples over %0d clk_core cycles after the resets",
               OUTPUT_BITS, samples, CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
