module pgen_src_engine #(
  parameter logic [3:0] SOURCE = 4'd0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [23:0] now,
  input  logic [7:0] horizon,

  input  logic param_write,
  input  logic [3:0] param_source,
  input  logic [2:0] param_id,
  input  logic [47:0] param_value,
  input  logic enable_write,
  input  logic [15:0] enable_mask,
  input  logic [15:0] disable_mask,

  input  logic grant_valid,
  input  logic [3:0] grant_source,
  input  logic delay_valid,
  input  logic [3:0] delay_source,
  input  logic [19:0] delay_value,

  input  logic fetch_grant_valid,
  input  logic [3:0] fetch_grant_source,
  input  logic code_valid,
  input  logic [3:0] code_source,
  input  logic [8:0] code_chip,
  input  logic code_position,
  input  logic code_polarity,

  output logic offer,
  output logic [19:0] offer_rank,
  output logic [33:0] offer_time,
  output logic [2:0] offer_tap,
  output logic offer_polarity,
  output logic offer_more,
  output logic fetch_request,
  output logic [8:0] fetch_chip,
  output logic enabled,
  output logic param_refused,
  output logic tap_clamped,
  output logic drift_limit
);

  localparam logic [2:0] ID_PERIOD = 3'd0;
  localparam logic [2:0] ID_DRIFT = 3'd1;
  localparam logic [2:0] ID_MINPER = 3'd2;
  localparam logic [2:0] ID_OFFSET = 3'd3;
  localparam logic [2:0] ID_SPAN = 3'd4;
  localparam logic [2:0] ID_NTAPS = 3'd5;
  localparam logic [2:0] ID_LASTCHIP = 3'd6;
  localparam logic [2:0] ID_START = 3'd7;

  typedef enum logic [1:0] {
    BASE = 2'd0,
    READY = 2'd1,
    WAIT_DELAY = 2'd2,
    KEY = 2'd3
  } state_t;

  // parameters
  logic [47:0] period;
  logic [23:0] drift;
  logic [23:0] min_period;
  logic [19:0] offset;
  logic [19:0] span;
  logic [2:0] last_tap;
  logic [8:0] last_chip;
  logic [47:0] start_time;

  // walk state
  state_t state;
  logic [47:0] acc;
  logic [8:0] chip;
  logic [2:0] tap;
  logic chip_position;
  logic chip_polarity;
  logic code_ready;
  logic next_position;
  logic next_polarity;
  logic fetch_ahead;
  logic [33:0] key;

  logic param_pending;
  logic param_rules_met;

  logic param_clk;
  logic walk_clk;
  logic param_load;
  logic walk_load;

  // commands and handshakes
  logic param_hit;
  logic param_accept;
  logic turn_on;
  logic turn_off;
  logic grant_hit;
  logic granted;
  logic advance;
  logic delay_hit;
  logic delay_over;
  logic key_step;
  logic base_step;
  logic fetch_taken;
  logic code_hit;

  assign param_hit = param_write && (param_source == SOURCE);
  assign param_accept = param_pending && param_rules_met && !enabled;
  assign turn_on = enable_write && enable_mask[SOURCE] && !disable_mask[SOURCE] && !enabled;
  assign turn_off = enable_write && disable_mask[SOURCE] && enabled;
  assign grant_hit = grant_valid && (grant_source == SOURCE);
  assign granted = grant_hit && enabled && (state == READY);
  assign advance = granted && (tap == last_tap);
  assign delay_hit = delay_valid && (delay_source == SOURCE) && enabled && (state == WAIT_DELAY);
  assign delay_over = delay_value > span;
  assign key_step = enabled && (state == KEY);
  assign base_step = enabled && (state == BASE) && code_ready;
  assign fetch_taken = fetch_grant_valid && (fetch_grant_source == SOURCE);
  assign code_hit = code_valid && (code_source == SOURCE) && (code_chip == fetch_chip) && !code_ready;

  // parameter rules
  // The rules are checked in the cycle of param_write and the value is
  // written in the next one, while the decoder holds the fields.
  logic [23:0] check_period;
  logic [23:0] check_floor;
  logic [19:0] check_offset;
  logic [19:0] check_span;
  logic [33:0] check_reach;
  logic rules_met;

  assign check_period = (param_id == ID_PERIOD) ? param_value[47:24] : period[47:24];
  assign check_floor = (param_id == ID_MINPER) ? param_value[23:0] : min_period;
  assign check_offset = (param_id == ID_OFFSET) ? param_value[19:0] : offset;
  assign check_span = (param_id == ID_SPAN) ? param_value[19:0] : span;
  assign check_reach = {14'd0, check_offset} + {14'd0, check_span};
  assign rules_met = (check_period >= check_floor) && (check_reach < {check_floor, 10'd0});

  // period update at a chip advance
  // PERIOD never falls below MINPER, and |DRIFT| is below one cycle, so the
  // integer part moves by at most one and the floor is crossed only from
  // exactly MINPER downwards (or by a wrap from the top).
  logic [24:0] fraction_sum;
  logic period_down;
  logic period_up;
  logic [23:0] whole_step;
  logic below_floor;
  logic [47:0] period_step;

  assign fraction_sum = {1'b0, period[23:0]} + {1'b0, drift};
  assign period_down = drift[23] && !fraction_sum[24];
  assign period_up = !drift[23] && fraction_sum[24];
  assign whole_step = period[47:24] + {{23{period_down}}, period_down || period_up};
  assign below_floor = (period_down && (period[47:24] == min_period)) || (period_up && (&period[47:24]));
  assign period_step = below_floor ? {min_period, 24'd0} : {whole_step, fraction_sum[23:0]};

  // chip and key arithmetic
  logic position_bit;
  logic [19:0] position_offset;
  logic [19:0] tap_delay;
  logic [33:0] key_sum;
  logic [23:0] start_sum;
  logic [8:0] chip_next;

  // While the delay of the next tap is awaited the key is not offered, so
  // its low bits hold that delay until the key is formed.
  assign position_bit = (state == BASE) ? next_position : chip_position;
  assign position_offset = position_bit ? offset : 20'd0;
  assign tap_delay = (state == KEY) ? key[19:0] : 20'd0;
  assign key_sum = acc[47:14] + {14'd0, position_offset} + {14'd0, tap_delay};
  assign start_sum = now + start_time[47:24];
  assign chip_next = (chip == last_chip) ? 9'd0 : chip + 9'd1;

  // offer to the selector
  logic [23:0] lead;
  logic in_horizon;
  logic lead_floor;
  logic offer_next;
  logic [19:0] rank_next;

  assign lead = key[33:10] - now;
  assign in_horizon = lead[23] || ((lead[22:8] == 15'd0) && (lead[7:0] < horizon));
  assign offer_next = enabled && !turn_off && (state == READY) && !grant_hit && in_horizon;

  // Ranks are times relative to now, so the selector compares 20 bits
  // instead of 34. Events more than 512 cycles late share the lowest rank.
  assign lead_floor = lead[23] && !(&lead[22:9]);
  assign rank_next = lead_floor ? {10'd0, key[9:0]} : {~lead[9], lead[8:0], key[9:0]};

  // clock gates
  assign param_load = rst || param_accept || advance;
  assign walk_load = rst || turn_on || turn_off || grant_hit || delay_hit || key_step || base_step || code_hit || fetch_taken;

  pgen_clock_gate u_param_gate (
    .clk(clk),
    .enable(param_load),
    .test_enable(scan_en),
    .gated_clk(param_clk)
  );

  pgen_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_load),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  // parameter write
  always_ff @(posedge clk) begin
    if (rst) begin
      param_pending <= 1'b0;
      param_rules_met <= 1'b0;
      param_refused <= 1'b0;
    end else begin
      param_pending <= param_hit;
      param_rules_met <= rules_met;
      param_refused <= param_pending && !param_accept;
    end
  end

  always_ff @(posedge param_clk) begin
    if (rst) begin
      period <= 48'h000001_000000;
    end else if (param_accept && (param_id == ID_PERIOD)) begin
      period <= param_value;
    end else if (advance) begin
      period <= period_step;
    end
  end

  always_ff @(posedge param_clk) begin
    if (rst) begin
      drift <= 24'd0;
      min_period <= 24'd1;
      offset <= 20'd0;
      span <= 20'd0;
      last_tap <= 3'd0;
      last_chip <= 9'd511;
      start_time <= 48'd0;
    end else if (param_accept) begin
      case (param_id)
        ID_DRIFT: drift <= param_value[23:0];
        ID_MINPER: min_period <= param_value[23:0];
        ID_OFFSET: offset <= param_value[19:0];
        ID_SPAN: span <= param_value[19:0];
        ID_NTAPS: last_tap <= param_value[2:0];
        ID_LASTCHIP: last_chip <= param_value[8:0];
        ID_START: start_time <= param_value;
        default: ;
      endcase
    end
  end

  // walk control
  always_ff @(posedge walk_clk) begin
    if (rst) begin
      enabled <= 1'b0;
    end else if (turn_on) begin
      enabled <= 1'b1;
    end else if (turn_off) begin
      enabled <= 1'b0;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      state <= BASE;
    end else if (turn_on || advance) begin
      state <= BASE;
    end else if (granted) begin
      state <= WAIT_DELAY;
    end else if (delay_hit) begin
      state <= KEY;
    end else if (key_step || base_step) begin
      state <= READY;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      chip <= 9'd0;
      tap <= 3'd0;
    end else if (turn_on) begin
      chip <= 9'd0;
      tap <= 3'd0;
    end else if (advance) begin
      chip <= chip_next;
      tap <= 3'd0;
    end else if (key_step) begin
      tap <= tap + 3'd1;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (turn_on) begin
      acc <= {start_sum, start_time[23:0]};
    end else if (advance) begin
      acc <= acc + period;
    end
  end

  // code bits
  // The bits of the next chip are fetched while the current chip is walked.
  // A request raised by an enable stays up even when an older request is
  // granted in the same cycle, because that read is for another chip.
  assign fetch_chip = fetch_ahead ? chip_next : chip;

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      fetch_request <= 1'b0;
    end else if (turn_on || base_step) begin
      fetch_request <= 1'b1;
    end else if (turn_off || fetch_taken) begin
      fetch_request <= 1'b0;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      fetch_ahead <= 1'b0;
    end else if (turn_on || advance) begin
      fetch_ahead <= 1'b0;
    end else if (base_step) begin
      fetch_ahead <= 1'b1;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (rst) begin
      code_ready <= 1'b0;
    end else if (turn_on || base_step) begin
      code_ready <= 1'b0;
    end else if (code_hit) begin
      code_ready <= 1'b1;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (code_hit) begin
      next_position <= code_position;
      next_polarity <= code_polarity;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (base_step) begin
      chip_position <= next_position;
      chip_polarity <= next_polarity;
    end
  end

  // keys
  always_ff @(posedge walk_clk) begin
    if (base_step || key_step) begin
      key <= key_sum;
    end else if (delay_hit) begin
      key[19:0] <= delay_over ? span : delay_value;
    end
  end

  // offer and status
  always_ff @(posedge clk) begin
    if (rst) begin
      offer <= 1'b0;
      tap_clamped <= 1'b0;
      drift_limit <= 1'b0;
    end else begin
      offer <= offer_next;
      tap_clamped <= delay_hit && delay_over;
      drift_limit <= advance && below_floor;
    end
  end

  always_ff @(posedge clk) begin
    offer_rank <= rank_next;
  end

  assign offer_time = key;
  assign offer_tap = tap;
  assign offer_polarity = chip_polarity;
  assign offer_more = tap != last_tap;

endmodule
