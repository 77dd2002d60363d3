module pgen_fifo_read (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_seq_in_core,
  input  logic        scan_en,
  input  logic [7:0]  write_gray_seen,
  input  logic        write_stop_seen,
  output logic [7:0]  read_gray,
  output logic        read_stop,
  output logic        ram_read,
  output logic [6:0]  ram_address,
  input  logic [63:0] ram_data,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_empty,
  output logic        fifo_idle
);

  // flush handshake states as {stop level, pointer cleared}
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] RELEASE = 2'b01;
  localparam logic [1:0] STOP = 2'b10;
  localparam logic [1:0] CLEARED = 2'b11;

  logic         read_cleared;
  logic         stop_next;
  logic         cleared_next;
  logic         reset_seen;
  logic         running;
  logic         available;
  logic         pop;
  logic         head_valid;
  logic         head_valid_next;
  logic         spare_valid;
  logic         spare_valid_next;
  logic         in_flight;
  logic         head_load;
  logic         head_from_spare;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;
  logic [63:0]  spare_data;
  logic [7:0]   read_bin;
  logic [7:0]   read_bin_next;

  // a reset of either domain starts the flush on both sides
  assign reset_seen = rst | rst_seq_in_core;

  // flush handshake
  always_comb begin
    stop_next = read_stop;
    cleared_next = read_cleared;
    if (reset_seen) begin
      stop_next = 1'b1;
      cleared_next = read_stop & write_stop_seen;
    end else begin
      case ({read_stop, read_cleared})
        RUN: begin
          if (write_stop_seen) begin
            stop_next = 1'b1;
          end
        end
        STOP: begin
          if (write_stop_seen) begin
            cleared_next = 1'b1;
          end
        end
        CLEARED: begin
          if (write_gray_seen == 8'd0) begin
            stop_next = 1'b0;
          end
        end
        RELEASE: begin
          if (!write_stop_seen) begin
            cleared_next = 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read_stop <= stop_next;
    read_cleared <= cleared_next;
  end

  assign fifo_idle = ~read_stop & ~read_cleared;

  // reading stops in the cycle in which a reset or the write side's stop is seen
  assign running = fifo_idle & ~reset_seen & ~write_stop_seen;
  assign available = (read_gray != write_gray_seen);
  assign fifo_valid = head_valid & running;
  assign pop = fifo_pop & fifo_valid;

  // fetch into head and spare, at most two words held or in flight
  assign ram_read = running & available & (pop | ~(spare_valid | (head_valid & in_flight)));
  assign ram_address = read_bin[6:0];

  always_comb begin
    read_bin_next = read_bin + {7'd0, ram_read};
    if (stop_next & cleared_next) begin
      read_bin_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_bin <= read_bin_next;
    read_gray <= read_bin_next ^ (read_bin_next >> 1);
    in_flight <= ram_read;
  end

  // head and spare registers
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    head_load = 1'b0;
    head_from_spare = 1'b0;
    spare_load = 1'b0;
    if (!running) begin
      head_valid_next = 1'b0;
      spare_valid_next = 1'b0;
    end else if (!head_valid) begin
      head_load = in_flight;
      head_valid_next = in_flight;
    end else if (pop) begin
      if (spare_valid) begin
        head_load = 1'b1;
        head_from_spare = 1'b1;
        spare_valid_next = 1'b0;
      end else begin
        head_load = in_flight;
        head_valid_next = in_flight;
      end
    end else if (in_flight) begin
      spare_load = 1'b1;
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    head_valid <= head_valid_next;
    spare_valid <= spare_valid_next;
  end

  pgen_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  pgen_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    fifo_data <= head_from_spare ? spare_data : ram_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= ram_data;
  end

  assign fifo_empty = ~head_valid & ~spare_valid & ~in_flight & ~available;

endmodule
