module pgen_merge_q
  import pgen_pkg::*;
#(
  parameter int NUM_VOICES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [23:0] now,
  input  logic event_valid,
  input  event_t event_data,
  output logic event_ready,
  input  logic [NUM_VOICES-1:0] voice_pending_full,
  input  logic [NUM_VOICES-1:0] voice_idle,
  input  logic [NUM_VOICES-1:0][23:0] voice_free_at,
  input  logic [NUM_VOICES-1:0] voice_blocked,
  output logic [NUM_VOICES-1:0] release_valid,
  output event_t release_event,
  output logic [1:0] late_count_inc,
  output logic [4:0] occupancy
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = DEPTH / GROUP_SIZE;

  // cycles from now + L to the event, clamped to 0..15
  function automatic logic [3:0] lead_of(input logic [23:0] event_time, input logic [23:0] reference);
    logic [23:0] diff;
    logic [3:0] offset;
    diff = event_time - reference;
    offset = diff[3:0] - 4'(LATENCY);
    if (diff[23] || diff < 24'(LATENCY)) begin
      return 4'd0;
    end
    if (diff > 24'(LATENCY + 15)) begin
      return 4'd15;
    end
    return offset;
  endfunction

  function automatic logic [4:0] remaining_of(input logic [23:0] free_at, input logic [23:0] reference);
    logic [23:0] diff;
    diff = free_at - reference;
    if (diff[23]) begin
      return 5'd0;
    end
    if (diff > 24'd31) begin
      return 5'd31;
    end
    return diff[4:0];
  endfunction

  function automatic logic earlier(input logic [33:0] a, input logic [33:0] b);
    logic signed [33:0] diff;
    diff = a - b;
    return diff < 0;
  endfunction

  function automatic logic [NUM_VOICES-1:0] lowest(input logic [NUM_VOICES-1:0] request);
    logic [NUM_VOICES-1:0] grant;
    logic found;
    grant = '0;
    found = 1'b0;
    for (int v = 0; v < NUM_VOICES; v++) begin
      if (request[v] && !found) begin
        grant[v] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  logic [23:0] now_previous;
  logic [23:0] now_incremented;
  logic now_held;
  logic now_advanced;
  logic now_known;

  logic in_valid;
  logic [3:0] in_lead;
  event_t in_copy [GROUPS];
  logic accept;

  event_t entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [3:0] head_lead;
  logic [3:0] next_lead;
  logic [NUM_VOICES-1:0][23:0] free_at_copy;
  logic [NUM_VOICES-1:0] released_last;
  logic [NUM_VOICES-1:0] released_before;
  logic [NUM_VOICES-1:0] released_earlier;
  logic [NUM_VOICES-1:0][4:0] remaining;

  logic head_late;
  logic head_window;
  logic next_late;
  logic next_window;
  logic in_late;
  logic [NUM_VOICES-1:0] voice_open;
  logic [NUM_VOICES-1:0] head_take;
  logic [NUM_VOICES-1:0] next_take;
  logic drop_head;
  logic release_head;
  logic release_next;
  logic drop_in;
  logic insert;
  logic remove_one;
  logic remove_two;
  logic keep;

  logic [DEPTH+1:0] incoming_first;
  logic [DEPTH+1:0] valid_ext;
  event_t entry_ext [DEPTH+2];
  event_t entry_next [DEPTH];
  logic [DEPTH-1:0] valid_next;
  logic [3:0] lead_candidate [5];
  logic [3:0] head_lead_next;
  logic [3:0] next_lead_next;
  logic [DEPTH-1:0] take_prev;
  logic [DEPTH-1:0] take_self;
  logic [DEPTH-1:0] take_next;
  logic [DEPTH-1:0] take_after;
  logic [DEPTH-1:0] take_in;
  logic [4:0] occupancy_next;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;
  logic in_clk;

  // how now moved since the last cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      now_previous <= '0;
      now_incremented <= 24'd1;
    end else begin
      now_previous <= now;
      now_incremented <= now + 24'd1;
    end
  end

  assign now_held = (now == now_previous);
  assign now_advanced = (now == now_incremented);
  assign now_known = now_held | now_advanced;

  // incoming event register, one copy per entry group
  assign accept = event_valid & event_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  pgen_clock_gate u_in_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_lead <= lead_of(event_data.time_int, now);
    for (int g = 0; g < GROUPS; g++) begin
      in_copy[g] <= event_data;
    end
  end

  // leads are taken a cycle early against the now of that cycle, so a lead
  // is one too high when now has advanced since.
  assign head_late = (head_lead <= 4'd1) || (now_advanced && head_lead == 4'd2);
  assign head_window = (head_lead <= 4'(WINDOW)) || (now_advanced && head_lead == 4'(WINDOW + 1));
  assign next_late = (next_lead <= 4'd1) || (now_advanced && next_lead == 4'd2);
  assign next_window = (next_lead <= 4'(WINDOW)) || (now_advanced && next_lead == 4'(WINDOW + 1));
  assign in_late = (in_lead <= 4'd1) || (now_advanced && in_lead == 4'd2);

  // voices that can take entry 0 or entry 1
  //
  // a voice's new free time reaches this compare three cycles after its
  // release, so the voice is masked in the two cycles before. an exact
  // compare would refuse it there as well, because its next pulse starts at
  // least 16 cycles after the one just released, beyond the window.
  always_comb begin
    for (int v = 0; v < NUM_VOICES; v++) begin
      voice_open[v] = !voice_pending_full[v] && !released_before[v] && !released_earlier[v] && !voice_blocked[v];
      head_take[v] = voice_open[v] && (voice_idle[v] || remaining[v] <= {1'b0, head_lead});
      next_take[v] = voice_open[v] && (voice_idle[v] || remaining[v] <= {1'b0, next_lead});
    end
  end

  // release and drop decision
  assign drop_head = now_known & valid[0] & head_late;
  assign release_head = now_known & valid[0] & !head_late & head_window & (|head_take);
  assign release_next = drop_head & valid[1] & !next_late & next_window & (|next_take);
  assign drop_in = in_valid & now_known & in_late;
  assign insert = in_valid & !drop_in;

  assign remove_two = release_next;
  assign remove_one = release_head | (drop_head & !release_next);
  assign keep = !remove_one & !remove_two;

  always_comb begin
    release_valid = '0;
    if (release_head) begin
      release_valid = lowest(head_take);
    end else if (release_next) begin
      release_valid = lowest(next_take);
    end
  end

  assign release_event = drop_head ? entry[1] : entry[0];
  assign late_count_inc = {1'b0, drop_head} + {1'b0, drop_in};

  // insertion compare, against the copy of the entry's group
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      incoming_first[j] = !valid[j] || earlier({in_copy[j / GROUP_SIZE].time_int, in_copy[j / GROUP_SIZE].time_frac},
                                               {entry[j].time_int, entry[j].time_frac});
      valid_ext[j] = valid[j];
      entry_ext[j] = entry[j];
    end
    for (int j = DEPTH; j < DEPTH + 2; j++) begin
      incoming_first[j] = 1'b1;
      valid_ext[j] = 1'b0;
      entry_ext[j] = '0;
    end
  end

  // each entry takes its earlier neighbour, itself, one of the two later
  // entries or the incoming event. the shift by two serves a dropped head
  // and a released entry 1 in the same cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        take_prev[i] = 1'b0;
        take_self[i] = keep & !(insert & incoming_first[i]);
        take_next[i] = remove_one & !(insert & incoming_first[i+1]);
        take_in[i] = insert & (keep & incoming_first[i]
                             | remove_one & incoming_first[i+1]
                             | remove_two & incoming_first[i+2]);
      end else begin
        take_prev[i] = keep & insert & incoming_first[i-1];
        take_self[i] = keep & !(insert & incoming_first[i]) | remove_one & insert & incoming_first[i];
        take_next[i] = remove_one & !(insert & incoming_first[i+1]) | remove_two & insert & incoming_first[i+1];
        take_in[i] = insert & (keep & incoming_first[i] & !incoming_first[i-1]
                             | remove_one & incoming_first[i+1] & !incoming_first[i]
                             | remove_two & incoming_first[i+2] & !incoming_first[i+1]);
      end
      take_after[i] = remove_two & !(insert & incoming_first[i+2]);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = '0;
      valid_next[i] = take_in[i];
      if (i > 0) begin
        entry_next[i] = entry_next[i] | ({EVENT_BITS{take_prev[i]}} & entry_ext[i-1]);
        valid_next[i] = valid_next[i] | take_prev[i] & valid_ext[i-1];
      end
      entry_next[i] = entry_next[i] | ({EVENT_BITS{take_self[i]}} & entry_ext[i]);
      entry_next[i] = entry_next[i] | ({EVENT_BITS{take_next[i]}} & entry_ext[i+1]);
      entry_next[i] = entry_next[i] | ({EVENT_BITS{take_after[i]}} & entry_ext[i+2]);
      entry_next[i] = entry_next[i] | ({EVENT_BITS{take_in[i]}} & in_copy[i / GROUP_SIZE]);
      valid_next[i] = valid_next[i] | take_self[i] & valid_ext[i];
      valid_next[i] = valid_next[i] | take_next[i] & valid_ext[i+1];
      valid_next[i] = valid_next[i] | take_after[i] & valid_ext[i+2];
    end
  end

  // leads of the entries that can become entry 0 or 1
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lead_candidate[c] = valid[c] ? lead_of(entry[c].time_int, now) : 4'd0;
    end
    lead_candidate[4] = lead_of(in_copy[0].time_int, now);
  end

  always_comb begin
    head_lead_next = ({4{take_self[0]}} & lead_candidate[0])
                   | ({4{take_next[0]}} & lead_candidate[1])
                   | ({4{take_after[0]}} & lead_candidate[2])
                   | ({4{take_in[0]}} & lead_candidate[4]);
    next_lead_next = ({4{take_prev[1]}} & lead_candidate[0])
                   | ({4{take_self[1]}} & lead_candidate[1])
                   | ({4{take_next[1]}} & lead_candidate[2])
                   | ({4{take_after[1]}} & lead_candidate[3])
                   | ({4{take_in[1]}} & lead_candidate[4]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head_lead <= '0;
      next_lead <= '0;
      free_at_copy <= '0;
      released_last <= '0;
      released_before <= '0;
      released_earlier <= '0;
      remaining <= '0;
    end else begin
      valid <= valid_next;
      head_lead <= head_lead_next;
      next_lead <= next_lead_next;
      free_at_copy <= voice_free_at;
      released_last <= release_valid;
      released_before <= released_last;
      released_earlier <= released_before;
      for (int v = 0; v < NUM_VOICES; v++) begin
        remaining[v] <= remaining_of(free_at_copy[v], now);
      end
    end
  end

  // entry storage, gated per group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (g == 0) begin
        group_enable[g] = !keep | insert;
      end else begin
        group_enable[g] = valid[g*GROUP_SIZE-1] & (!keep | insert);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    pgen_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );

    event_t stored [GROUP_SIZE];

    always_ff @(posedge group_clk[g]) begin
      for (int k = 0; k < GROUP_SIZE; k++) begin
        stored[k] <= entry_next[g*GROUP_SIZE+k];
      end
    end

    for (genvar k = 0; k < GROUP_SIZE; k++) begin : g_entry
      assign entry[g*GROUP_SIZE+k] = stored[k];
    end
  end

  // occupancy and ready
  assign occupancy_next = occupancy - {4'd0, remove_one} - {3'd0, remove_two, 1'b0} + {4'd0, insert};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      event_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      event_ready <= (occupancy_next + {4'd0, accept}) < 5'(DEPTH);
    end
  end

endmodule
