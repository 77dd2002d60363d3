package pgen_pkg;

  localparam int LATENCY = 11;
  localparam int WINDOW = 8;
  localparam int SOURCES = 16;
  localparam int QUEUE_DEPTH = 16;
  localparam int PULSE_SAMPLES = 16;
  localparam logic [7:0] HORIZON_RESET = 8'd48;

  typedef struct packed {
    logic [23:0] time_int;
    logic [9:0] time_frac;
    logic signed [11:0] gain_i;
    logic signed [11:0] gain_q;
    logic polarity;
  } event_t;

  localparam int EVENT_BITS = $bits(event_t);

endpackage
