module pgen_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  logic rst_n_sync;

  pgen_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d(rst_n_raw),
    .q(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
