module pgen_out (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic running,
  input  logic fwd_enable,
  input  logic signed [13:0] sum_i,
  input  logic signed [13:0] sum_q,
  input  logic marker,
  output logic signed [13:0] dac_i,
  output logic signed [13:0] dac_q,
  output logic dac_marker,
  output logic clk_fwd
);

  logic fwd_enable_q;

  // launch registers
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      dac_i <= '0;
      dac_q <= '0;
      dac_marker <= 1'b0;
    end else begin
      dac_i <= sum_i;
      dac_q <= sum_q;
      dac_marker <= marker;
    end
  end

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
