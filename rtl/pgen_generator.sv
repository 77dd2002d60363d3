module pgen_generator
  import pgen_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic grant_valid,
  input  logic [3:0] grant_source,
  output logic grant_allow,
  input  logic [SOURCES-1:0][33:0] offer_time,
  input  logic [SOURCES-1:0][2:0] offer_tap,
  input  logic [SOURCES-1:0] offer_polarity,
  input  logic [SOURCES-1:0] offer_more,

  output logic delay_valid,
  output logic [3:0] delay_source,
  output logic [19:0] delay_value,

  input  logic [SOURCES-1:0] fetch_request,
  input  logic [SOURCES-1:0][8:0] fetch_chip,
  output logic fetch_grant_valid,
  output logic [3:0] fetch_grant_source,
  output logic code_valid,
  output logic [3:0] code_source,
  output logic [8:0] code_chip,
  output logic code_position,
  output logic code_polarity,

  output logic event_valid,
  output event_t event_data,
  input  logic event_ready,

  input  logic tbl_gen_req,
  input  logic tbl_gen_we,
  input  logic [1:0] tbl_gen_sel,
  input  logic [7:0] tbl_gen_addr,
  input  logic [63:0] tbl_gen_wdata,
  output logic tbl_gen_done,
  output logic [63:0] tbl_gen_rdata
);

  localparam int SLOTS = 3;
  localparam logic [1:0] SEL_POSITION = 2'd0;
  localparam logic [1:0] SEL_POLARITY = 2'd1;
  localparam logic [1:0] SEL_TAPS = 2'd2;

  typedef enum logic [1:0] {
    TABLE_IDLE = 2'd0,
    TABLE_READ = 2'd1,
    TABLE_DONE = 2'd2,
    TABLE_GAP = 2'd3
  } table_state_t;

  logic [31:0] position_rdata;
  logic [31:0] polarity_rdata;
  logic [63:0] taps_rdata;

  // table port
  // A table access takes a cycle in which its SRAM has no data path read.
  // A tap access that finds a grant holds the selector for one cycle.
  table_state_t table_state;
  logic table_open;
  logic table_code;
  logic table_taps;
  logic table_go;
  logic table_reads;
  logic position_table;
  logic polarity_table;
  logic taps_table;

  assign table_open = tbl_gen_req && (table_state == TABLE_IDLE);
  assign table_code = (tbl_gen_sel == SEL_POSITION) || (tbl_gen_sel == SEL_POLARITY);
  assign table_taps = tbl_gen_sel == SEL_TAPS;
  assign table_go = table_open && !(table_code && fetch_grant_valid) && !(table_taps && grant_valid);
  assign table_reads = !tbl_gen_we && (table_code || table_taps);
  assign position_table = table_go && (tbl_gen_sel == SEL_POSITION);
  assign polarity_table = table_go && (tbl_gen_sel == SEL_POLARITY);
  assign taps_table = table_go && table_taps;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_go) begin
            table_state <= table_reads ? TABLE_READ : TABLE_GAP;
          end
        end
        TABLE_READ: table_state <= TABLE_DONE;
        default: table_state <= TABLE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_gen_rdata <= 64'd0;
    end else if (table_go) begin
      tbl_gen_rdata <= 64'd0;
    end else if (table_state == TABLE_READ) begin
      case (tbl_gen_sel)
        SEL_POSITION: tbl_gen_rdata <= {32'd0, position_rdata};
        SEL_POLARITY: tbl_gen_rdata <= {32'd0, polarity_rdata};
        default: tbl_gen_rdata <= taps_rdata;
      endcase
    end
  end

  // A write is done in the cycle its SRAM is written, so that a core reset
  // cannot fall between the write and its acknowledge and repeat it.
  assign tbl_gen_done = (table_state == TABLE_DONE) | (table_go & ~table_reads);

  // code fetch arbitration, lowest source first
  logic [SOURCES-1:0] fetch_open;
  logic [3:0] fetch_pick;
  logic fetch_start;
  logic [8:0] fetch_grant_chip;

  assign fetch_open = fetch_request & ~(fetch_grant_valid ? (SOURCES'(1) << fetch_grant_source) : '0);
  assign fetch_start = (|fetch_open) && !(table_open && table_code);

  always_comb begin
    fetch_pick = 4'd0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (fetch_open[i]) begin
        fetch_pick = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_grant_valid <= 1'b0;
      fetch_grant_source <= 4'd0;
      fetch_grant_chip <= 9'd0;
    end else begin
      fetch_grant_valid <= fetch_start;
      if (fetch_start) begin
        fetch_grant_source <= fetch_pick;
        fetch_grant_chip <= fetch_chip[fetch_pick];
      end
    end
  end

  // code read data, one bit of each word
  logic code_read_valid;
  logic [3:0] code_read_source;
  logic [8:0] code_read_chip;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_read_valid <= 1'b0;
    end else begin
      code_read_valid <= fetch_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_grant_valid) begin
      code_read_source <= fetch_grant_source;
      code_read_chip <= fetch_grant_chip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= code_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (code_read_valid) begin
      code_source <= code_read_source;
      code_chip <= code_read_chip;
      code_position <= position_rdata[code_read_chip[4:0]];
      code_polarity <= polarity_rdata[code_read_chip[4:0]];
    end
  end

  // SRAMs
  pgen_ram_code u_pos_code (
    .clk(clk),
    .ce(fetch_grant_valid || position_table),
    .we(position_table && tbl_gen_we),
    .addr(position_table ? tbl_gen_addr : {fetch_grant_source, fetch_grant_chip[8:5]}),
    .wdata(tbl_gen_wdata[31:0]),
    .rdata(position_rdata)
  );

  pgen_ram_code u_pol_code (
    .clk(clk),
    .ce(fetch_grant_valid || polarity_table),
    .we(polarity_table && tbl_gen_we),
    .addr(polarity_table ? tbl_gen_addr : {fetch_grant_source, fetch_grant_chip[8:5]}),
    .wdata(tbl_gen_wdata[31:0]),
    .rdata(polarity_rdata)
  );

  pgen_ram_taps u_taps (
    .clk(clk),
    .ce(grant_valid || taps_table),
    .we(taps_table && tbl_gen_we),
    .addr(taps_table ? tbl_gen_addr[6:0] : {grant_source, offer_tap[grant_source]}),
    .wdata(tbl_gen_wdata),
    .rdata(taps_rdata)
  );

  // tap read stage
  logic tap_valid;
  logic [3:0] tap_source;
  logic [33:0] tap_time;
  logic tap_polarity;
  logic tap_more;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= grant_valid;
    end
  end

  // The granted engine holds its key, tap and polarity until the delay
  // returns or its chip advances, so they are picked here and not carried
  // through the selector.
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      tap_source <= grant_source;
      tap_time <= offer_time[grant_source];
      tap_polarity <= offer_polarity[grant_source];
      tap_more <= offer_more[grant_source];
    end
  end

  // delay of the next tap back to its engine
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      delay_source <= 4'd0;
      delay_value <= 20'd0;
    end else begin
      delay_valid <= tap_valid && tap_more;
      if (tap_valid && tap_more) begin
        delay_source <= tap_source;
        delay_value <= taps_rdata[43:24];
      end
    end
  end

  // event slots, slot 0 drives the queue
  // The selector grants only while every read in flight has a free slot,
  // so a full queue stalls the selector and nothing is dropped here.
  event_t [SLOTS-1:0] slot;
  logic [SLOTS-1:0] slot_valid;
  logic [1:0] slot_count;
  logic [1:0] write_slot;
  logic push;
  logic pop;
  event_t push_event;

  assign push = tap_valid;
  assign pop = slot_valid[0] && event_ready;
  assign slot_count = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  assign write_slot = slot_count - 2'(pop);

  assign push_event.time_int = tap_time[33:10];
  assign push_event.time_frac = tap_time[9:0];
  assign push_event.gain_i = taps_rdata[11:0];
  assign push_event.gain_q = taps_rdata[23:12];
  assign push_event.polarity = tap_polarity;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (push && (write_slot == 2'(i))) begin
          slot_valid[i] <= 1'b1;
        end else if (pop) begin
          slot_valid[i] <= (i < SLOTS - 1) ? slot_valid[(i + 1) % SLOTS] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot[0] <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (push && (write_slot == 2'(i))) begin
          slot[i] <= push_event;
        end else if (pop && (i < SLOTS - 1)) begin
          slot[i] <= slot[(i + 1) % SLOTS];
        end
      end
    end
  end

  assign event_valid = slot_valid[0];
  assign event_data = slot[0];

  assign grant_allow = (3'(slot_count) + 3'(grant_valid) + 3'(tap_valid) < 3'(SLOTS)) && !(table_open && table_taps && grant_valid);

endmodule
