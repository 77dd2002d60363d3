module pgen_seq_fifo (
  input  logic        clk_seq,
  input  logic        rst_seq,
  input  logic        rst_core_in_seq,
  input  logic        seq_valid,
  input  logic [63:0] seq_data,
  output logic        seq_ready,
  input  logic        clk,
  input  logic        rst_core,
  input  logic        rst_seq_in_core,
  input  logic        scan_en,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_empty,
  output logic        fifo_idle
);

  logic [7:0]  write_gray;
  logic [7:0]  write_gray_seen;
  logic        write_stop;
  logic        write_stop_seen;
  logic [7:0]  read_gray;
  logic [7:0]  read_gray_seen;
  logic        read_stop;
  logic        read_stop_seen;
  logic        ram_write;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        ram_read;
  logic [6:0]  ram_read_address;
  logic [63:0] ram_read_data;

  // write side, clk_seq
  pgen_fifo_write u_write (
    .clk(clk_seq),
    .rst(rst_seq),
    .rst_core_in_seq(rst_core_in_seq),
    .scan_en(scan_en),
    .seq_valid(seq_valid),
    .seq_data(seq_data),
    .seq_ready(seq_ready),
    .read_gray_seen(read_gray_seen),
    .read_stop_seen(read_stop_seen),
    .write_gray(write_gray),
    .write_stop(write_stop),
    .ram_write(ram_write),
    .ram_address(ram_write_address),
    .ram_data(ram_write_data)
  );

  pgen_sync #(
    .WIDTH(8)
  ) u_sync_read_gray (
    .clk(clk_seq),
    .d(read_gray),
    .q(read_gray_seen)
  );

  pgen_sync #(
    .WIDTH(1)
  ) u_sync_read_stop (
    .clk(clk_seq),
    .d(read_stop),
    .q(read_stop_seen)
  );

  // storage
  pgen_regfile u_storage (
    .write_clk(clk_seq),
    .write(ram_write),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_clk(clk),
    .read(ram_read),
    .read_address(ram_read_address),
    .read_data(ram_read_data)
  );

  // read side, clk_core
  pgen_sync #(
    .WIDTH(8)
  ) u_sync_write_gray (
    .clk(clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  pgen_sync #(
    .WIDTH(1)
  ) u_sync_write_stop (
    .clk(clk),
    .d(write_stop),
    .q(write_stop_seen)
  );

  pgen_fifo_read u_read (
    .clk(clk),
    .rst(rst_core),
    .rst_seq_in_core(rst_seq_in_core),
    .scan_en(scan_en),
    .write_gray_seen(write_gray_seen),
    .write_stop_seen(write_stop_seen),
    .read_gray(read_gray),
    .read_stop(read_stop),
    .ram_read(ram_read),
    .ram_address(ram_read_address),
    .ram_data(ram_read_data),
    .fifo_pop(fifo_pop),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_empty(fifo_empty),
    .fifo_idle(fifo_idle)
  );

endmodule
