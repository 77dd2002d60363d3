module pgen_out (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic running,
  input  logic fwd_enable,
  input  logic signed [13:0] sum_i,
  input  logic signed [13:0] sum_q,
  input  logic marker,
  input  logic marker_low,
  output logic signed [13:0] dac_i,
  output logic signed [13:0] dac_q,
  output logic dac_marker,
  output logic clk_fwd
);

  logic fwd_enable_q;
  logic [13:0] launch_i_n;
  logic [13:0] launch_q_n;
  logic launch_marker_n;
  logic marker_forced_n;

  // launch registers
  // The registers hold the complement, because the scan flop has only an
  // inverted output: each pin is then driven by its flop with no gate between.
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      launch_i_n <= '1;
      launch_q_n <= '1;
    end else begin
      launch_i_n <= ~sum_i;
      launch_q_n <= ~sum_q;
    end
  end

  // the polarity applies after the forcing, so a stopped block drives the
  // marker's inactive level
  assign marker_forced_n = (rst || !running) ? 1'b1 : ~marker;

  always_ff @(posedge clk) begin
    launch_marker_n <= marker_forced_n ^ marker_low;
  end

  assign dac_i = ~launch_i_n;
  assign dac_q = ~launch_q_n;
  assign dac_marker = ~launch_marker_n;

  // forwarded clock
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_enable_q <= 1'b1;
    end else begin
      fwd_enable_q <= fwd_enable;
    end
  end

  pgen_clock_gate u_fwd_gate (
    .clk(clk),
    .enable(fwd_enable_q),
    .test_enable(scan_en),
    .gated_clk(clk_fwd)
  );

endmodule
