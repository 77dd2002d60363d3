module pgen_timebase (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic now_write,
  input  logic [23:0] now_value,
  output logic [23:0] now,
  output logic running
);

  logic start_registered;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_registered <= 1'b0;
    end else begin
      start_registered <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start_registered) begin
      running <= 1'b1;
    end
  end

  // now holds still in the edge that sets running and counts from the next
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 24'd0;
    end else if (running) begin
      now <= now + 24'd1;
    end else if (now_write) begin
      now <= now_value;
    end
  end

endmodule
