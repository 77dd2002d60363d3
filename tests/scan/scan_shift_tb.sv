`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 24;
  // 0011 0101, then a one walking through zeros
  localparam logic [PATTERN_BITS-1:0] PATTERN = 24'b0011_0101_1000_0000_0000_0000;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // every domain shifts at 100 MHz
  always #5 clk = ~clk;

  pgen dut (
    .clk_core(clk),
    .clk_seq(clk),
    .clk_cfg(clk),
    .rst_core_n(1'b1),
    .rst_seq_n(1'b1),
    .rst_cfg_n(1'b1),
    .start(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(16'h0000),
    .cfg_wdata(32'h0000_0000),
    .cfg_ack(),
    .cfg_rdata(),
    .seq_valid(1'b0),
    .seq_data(64'h0),
    .seq_ready(),
    .dac_i(),
    .dac_q(),
    .dac_marker(),
    .clk_fwd(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // the chain is first flushed with zeros, one per flop, and the pattern follows
  function automatic bit stimulus(int chain, int cycle);
    int position;
    position = cycle - length[chain];
    if (position < 0 || position >= PATTERN_BITS) return 1'b0;
    return PATTERN[PATTERN_BITS - 1 - position];
  endfunction

  initial begin
    string file_name;
    int file;
    int cycles;
    int failed;
    string lengths;

    // chain lengths and polarities from the trace
    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "scan_shift: no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot open %s", file_name);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      int parity;
      string first;
      string last;
      if ($fscanf(file, "%d %d %d %s %s\n", index, length[chain], parity, first, last) != 5 || index != chain) begin
        $fatal(1, "scan_shift: unread line %0d of %s", chain, file_name);
      end
      invert[chain] = parity[0];
      if (2 * length[chain] + PATTERN_BITS > cycles) cycles = 2 * length[chain] + PATTERN_BITS;
    end
    $fclose(file);

    // drive scan_in at the falling edge; scan_out then shows the state after the last rising edge
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (stimulus(chain, sent) ^ invert[chain])) begin
            if (errors[chain] < 4) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], stimulus(chain, sent) ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
    end

    failed = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d %s, %0d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting" : "upright", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    end
    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains do not shift the pattern (lengths%s)", failed, CHAINS, lengths);
      $fatal(1, "scan_shift: chains failed");
    end
    $display("PASS scan shift: %0d chains of%s flops shift 0011 0101 and a walking one in exactly their length",
             CHAINS, lengths);
    $finish;
  end

endmodule
