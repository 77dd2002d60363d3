module pgen_marker (
  input  logic clk,
  input  logic rst,
  input  logic [23:0] now,
  input  logic running,
  input  logic mark_write,
  input  logic [23:0] mark_time,
  output logic mark_busy,
  output logic mark_late,
  output logic marker
);

  logic [23:0] held_time;
  logic [23:0] check_time;
  logic [23:0] lead;
  logic too_late;
  logic fire;

  // the marker register is set in the cycle before its sample, one edge ahead
  // of the launch register, so it fires when now is T - 2. a time less than
  // two cycles ahead of now can no longer be output and counts as late.
  assign check_time = mark_write ? mark_time : held_time;
  assign lead = check_time - now;
  assign too_late = lead[23] || lead < 24'd2;
  assign fire = (mark_write || mark_busy) && running && lead == 24'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_busy <= 1'b0;
      mark_late <= 1'b0;
      marker <= 1'b0;
      held_time <= '0;
    end else begin
      marker <= fire;
      mark_late <= (mark_write || mark_busy) && too_late;
      if (mark_write) begin
        held_time <= mark_time;
      end
      mark_busy <= (mark_write || mark_busy) && !fire && !too_late;
    end
  end

endmodule
