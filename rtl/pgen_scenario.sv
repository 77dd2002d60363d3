module pgen_scenario (
  input  logic clk,
  input  logic rst,
  input  logic [23:0] now,
  input  logic fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic mark_busy,
  output logic fifo_pop,
  output logic param_write,
  output logic [3:0] param_source,
  output logic [2:0] param_id,
  output logic [47:0] param_value,
  output logic enable_write,
  output logic [15:0] enable_mask,
  output logic [15:0] disable_mask,
  output logic mark_write,
  output logic [23:0] mark_time,
  output logic bad_opcode
);

  localparam logic [3:0] OP_WAIT = 4'h1;
  localparam logic [3:0] OP_SETP = 4'h2;
  localparam logic [3:0] OP_ENABLE = 4'h3;
  localparam logic [3:0] OP_MARK = 4'h4;

  logic [3:0] opcode;
  logic [23:0] wait_left;
  logic held;
  logic setp_known;
  logic is_setp;
  logic is_enable;
  logic is_mark;
  logic is_bad;

  assign opcode = fifo_data[63:60];
  assign wait_left = now - fifo_data[23:0];
  assign setp_known = !fifo_data[55];

  // The marker raises mark_busy one cycle after mark_write, so a second
  // MARK also waits out the cycle in which mark_write is high.
  always_comb begin
    case (opcode)
      OP_WAIT: held = wait_left[23];
      OP_MARK: held = mark_busy || mark_write;
      default: held = 1'b0;
    endcase
  end

  // The engines check a SETP in the cycle of param_write and write it in the
  // next, so the operand must stay for one more cycle.
  assign fifo_pop = fifo_valid && !held && !param_write;
  assign is_setp = fifo_pop && (opcode == OP_SETP) && setp_known;
  assign is_enable = fifo_pop && (opcode == OP_ENABLE);
  assign is_mark = fifo_pop && (opcode == OP_MARK);
  assign is_bad = fifo_pop && ((opcode > OP_MARK) || ((opcode == OP_SETP) && !setp_known));

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      param_write <= 1'b0;
      enable_write <= 1'b0;
      mark_write <= 1'b0;
      bad_opcode <= 1'b0;
    end else begin
      param_write <= is_setp;
      enable_write <= is_enable;
      mark_write <= is_mark;
      bad_opcode <= is_bad;
    end
  end

  // One operand register serves SETP values, ENABLE masks and MARK times.
  logic [47:0] operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand <= 48'd0;
      param_source <= 4'd0;
      param_id <= 3'd0;
    end else if (is_setp || is_enable || is_mark) begin
      operand <= fifo_data[47:0];
      param_source <= fifo_data[59:56];
      param_id <= fifo_data[54:52];
    end
  end

  assign param_value = operand;
  assign enable_mask = operand[15:0];
  assign disable_mask = operand[31:16];
  assign mark_time = operand[23:0];

endmodule
