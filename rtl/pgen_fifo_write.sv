module pgen_fifo_write (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_core_in_seq,
  input  logic        scan_en,
  input  logic        seq_valid,
  input  logic [63:0] seq_data,
  output logic        seq_ready,
  input  logic [7:0]  read_gray_seen,
  input  logic        read_stop_seen,
  output logic [7:0]  write_gray,
  output logic        write_stop,
  output logic        ram_write,
  output logic [6:0]  ram_address,
  output logic [63:0] ram_data
);

  // flush handshake states as {stop level, pointer cleared}
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] RELEASE = 2'b01;
  localparam logic [1:0] STOP = 2'b10;
  localparam logic [1:0] CLEARED = 2'b11;

  logic         write_cleared;
  logic         stop_next;
  logic         cleared_next;
  logic         reset_seen;
  logic         ready_q;
  logic         accept;
  logic         input_valid;
  logic         input_clk;
  logic [7:0]   write_bin;
  logic [7:0]   write_bin_next;
  logic [7:0]   read_bin_seen;
  logic [7:0]   used_next;
  logic         full_next;

  // a reset of either domain starts the flush on both sides
  assign reset_seen = rst | rst_core_in_seq;

  // flush handshake
  always_comb begin
    stop_next = write_stop;
    cleared_next = write_cleared;
    if (reset_seen) begin
      stop_next = 1'b1;
      cleared_next = write_stop & read_stop_seen;
    end else begin
      case ({write_stop, write_cleared})
        RUN: begin
          if (read_stop_seen) begin
            stop_next = 1'b1;
          end
        end
        STOP: begin
          if (read_stop_seen) begin
            cleared_next = 1'b1;
          end
        end
        CLEARED: begin
          if (read_gray_seen == 8'd0) begin
            stop_next = 1'b0;
          end
        end
        RELEASE: begin
          if (!read_stop_seen) begin
            cleared_next = 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    write_stop <= stop_next;
    write_cleared <= cleared_next;
  end

  // stream port, refusing words from the first cycle in which a reset is seen
  assign seq_ready = ready_q & ~reset_seen;
  assign accept = seq_valid & seq_ready;

  pgen_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    ram_data <= seq_data;
  end

  always_ff @(posedge clk) begin
    input_valid <= accept;
  end

  // a word is written only while the write side is in RUN
  assign ram_write = input_valid & ~write_stop & ~write_cleared;
  assign ram_address = write_bin[6:0];

  always_comb begin
    write_bin_next = write_bin + {7'd0, ram_write};
    if (stop_next & cleared_next) begin
      write_bin_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_bin <= write_bin_next;
    write_gray <= write_bin_next ^ (write_bin_next >> 1);
  end

  // fill level, counting the word held in the input register
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_bin_seen[i] = ^(read_gray_seen >> i);
    end
  end

  assign used_next = write_bin_next - read_bin_seen;
  assign full_next = used_next[7] | ((used_next == 8'd127) & accept);

  always_ff @(posedge clk) begin
    ready_q <= ~stop_next & ~cleared_next & ~full_next;
  end

endmodule
