// The output is exact while every event reaches the queue before its release
// window opens and the queue stays below 16 events, which the scenarios ensure by
// the horizon rule of the specification. Events of different sources with equal
// 34-bit times are played in source order when every engine but the highest one
// can be shown to have its key valid before the time enters the horizon. Otherwise
// their samples are checked against every order they can take. Counters, error bits
// and queue occupancy are checked as bounds, because the cycle at which a register
// access reaches the core is left to the implementation.
package pgen_model;

  localparam int LATENCY = 11;
  localparam int WINDOW = 8;
  localparam int SOURCES = 16;
  localparam int SAMPLES = 16;
  localparam int MAX_VOICES = 6;
  localparam int LOOKAHEAD = 64;
  localparam int QUEUE_DEPTH = 16;

  localparam int ERR_PARAM_REFUSED = 0;
  localparam int ERR_TAP_CLAMPED = 1;
  localparam int ERR_DRIFT_LIMIT = 2;
  localparam int ERR_BAD_OPCODE = 3;
  localparam int ERR_MARK_LATE = 4;
  localparam int ERR_NOW_REFUSED = 5;

  localparam int PAR_PERIOD = 0;
  localparam int PAR_DRIFT = 1;
  localparam int PAR_MINPER = 2;
  localparam int PAR_OFFSET = 3;
  localparam int PAR_SPAN = 4;
  localparam int PAR_NTAPS = 5;
  localparam int PAR_LASTCHIP = 6;
  localparam int PAR_START = 7;

  localparam longint NEVER = -64'sd1000000000;

  // bounds for equal-time groups: cycles of now from an enable to the first key, and
  // the longest wait of a code fetch behind the fetches of lower sources
  localparam int ENABLE_MARGIN = 64;
  localparam int FETCH_MARGIN = 32;
  localparam int LARGEST_GROUP = 7;

  localparam int TIE_WAITING = 0;
  localparam int TIE_FREE = 1;
  localparam int TIE_SOURCE_ORDER = 2;
  localparam int TIE_OPEN = 3;
  localparam int TIE_TOO_LARGE = 4;

  localparam int JUDGE_MISMATCH = 0;
  localparam int JUDGE_EXACT = 1;
  localparam int JUDGE_ONE_OF = 2;
  localparam int JUDGE_NOT_COMPARED = 3;

  typedef struct {
    longint t;
    int frac;
    int gain_i;
    int gain_q;
    bit polarity;
    int source;
    int tap;
    int chip;
    longint serial;
    int voice;
    bit first;
    longint enabled_at;
    longint previous_t;
    bit crossed;
  } pulse_t;

  // one order of an open group, as its change to the 16 samples against source order
  class tie_outcome;
    int delta_i [SAMPLES];
    int delta_q [SAMPLES];
    string order;
    bit alive;
    bit seen;
  endclass

  // events of different sources with one 34-bit time, in source order
  class tie_group;
    longint t;
    int frac;
    int kind;
    pulse_t member [$];
    bit settled [$];
    bit ready [$];
    string why [$];
    string reason;
    tie_outcome outcome [$];
  endclass

  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int range(int low, int high);
      longint unsigned width;
      width = longint'(high) - longint'(low) + 1;
      return low + int'(next() % width);
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction
  endclass

  function automatic int field12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int interpolate(int a, int b, int weight);
    return (a * 64 + (b - a) * weight + 32) >>> 6;
  endfunction

  function automatic void pulse_sample(logic [63:0] word, int frac, int gain_i, int gain_q,
                                       bit polarity, output int y_i, output int y_q);
    int weight;
    int x_i;
    int x_q;
    int p_i;
    int p_q;
    weight = frac & 63;
    x_i = interpolate(field12(word[11:0]), field12(word[35:24]), weight);
    x_q = interpolate(field12(word[23:12]), field12(word[47:36]), weight);
    p_i = x_i * gain_i - x_q * gain_q;
    p_q = x_i * gain_q + x_q * gain_i;
    y_i = (p_i + 512) >>> 10;
    y_q = (p_q + 512) >>> 10;
    if (polarity) begin
      y_i = -y_i;
      y_q = -y_q;
    end
  endfunction

  function automatic int round_output(int sum);
    int value;
    value = (sum + 1) >>> 1;
    if (value > 8191)
      value = 8191;
    if (value < -8192)
      value = -8192;
    return value;
  endfunction

  // 24-bit times seen at the ports, unwrapped against the running count
  function automatic longint unwrap24(logic [23:0] value, longint near);
    logic [23:0] difference;
    difference = value - near[23:0];
    return near + longint'($signed(difference));
  endfunction

  class tables;
    logic [31:0] position [256];
    logic [31:0] polarity [256];
    logic [63:0] taps [128];
    logic [63:0] bank [MAX_VOICES][256];
    bit position_loaded [256];
    bit polarity_loaded [256];
    bit taps_loaded [128];
    bit bank_loaded [MAX_VOICES][256];
    int unsigned unloaded_reads;
    string first_unloaded;

    function new();
      unloaded_reads = 0;
      first_unloaded = "";
      for (int i = 0; i < 256; i++) begin
        position[i] = '0;
        polarity[i] = '0;
        position_loaded[i] = 0;
        polarity_loaded[i] = 0;
        for (int v = 0; v < MAX_VOICES; v++) begin
          bank[v][i] = '0;
          bank_loaded[v][i] = 0;
        end
      end
      for (int i = 0; i < 128; i++) begin
        taps[i] = '0;
        taps_loaded[i] = 0;
      end
    endfunction

    function void write_position(int address, logic [31:0] value);
      position[address] = value;
      position_loaded[address] = 1;
    endfunction

    function void write_polarity(int address, logic [31:0] value);
      polarity[address] = value;
      polarity_loaded[address] = 1;
    endfunction

    function void write_tap(int address, logic [63:0] value);
      taps[address] = value;
      taps_loaded[address] = 1;
    endfunction

    function void write_bank(int voice, int address, logic [63:0] value);
      bank[voice][address] = value;
      bank_loaded[voice][address] = 1;
    endfunction

    function void note_unloaded(string what);
      if (unloaded_reads == 0)
        first_unloaded = what;
      unloaded_reads++;
    endfunction

    function logic [31:0] read_position(int address);
      if (!position_loaded[address])
        note_unloaded($sformatf("position word %0d", address));
      return position[address];
    endfunction

    function logic [31:0] read_polarity(int address);
      if (!polarity_loaded[address])
        note_unloaded($sformatf("polarity word %0d", address));
      return polarity[address];
    endfunction

    function logic [63:0] read_tap(int address);
      if (!taps_loaded[address])
        note_unloaded($sformatf("tap word %0d", address));
      return taps[address];
    endfunction

    function logic [63:0] read_bank(int voice, int address);
      if (!bank_loaded[voice][address])
        note_unloaded($sformatf("template word %0d of voice %0d", address, voice));
      return bank[voice][address];
    endfunction
  endclass

  // one source as a scenario describes it, with delay[k] the delay of tap k
  class source_plan;
    logic [47:0] period;
    logic [23:0] drift;
    logic [23:0] minper;
    logic [19:0] offset;
    logic [19:0] span;
    int ntaps;
    int lastchip;
    logic [47:0] start;
    logic [19:0] delay [8];
    int gain_i [8];
    int gain_q [8];
    logic [31:0] position [16];
    logic [31:0] polarity [16];

    function new();
      period = 48'h1_000000;
      drift = '0;
      minper = 24'd1;
      offset = '0;
      span = '0;
      ntaps = 0;
      lastchip = 0;
      start = '0;
      for (int k = 0; k < 8; k++) begin
        delay[k] = '0;
        gain_i[k] = 0;
        gain_q[k] = 0;
      end
      for (int w = 0; w < 16; w++) begin
        position[w] = '0;
        polarity[w] = '0;
      end
    endfunction

    function logic [63:0] tap_word(int k);
      logic [19:0] next_delay;
      logic [11:0] gain_i_field;
      logic [11:0] gain_q_field;
      next_delay = (k < 7) ? delay[k + 1] : delay[k];
      gain_i_field = gain_i[k];
      gain_q_field = gain_q[k];
      return {20'b0, next_delay, gain_q_field, gain_i_field};
    endfunction
  endclass

  class source_engine;
    int index;
    tables memory;
    logic [47:0] period;
    logic [23:0] drift;
    logic [23:0] minper;
    logic [19:0] offset;
    logic [19:0] span;
    int ntaps;
    int lastchip;
    logic [47:0] start;
    bit enabled;
    logic [87:0] acc;
    int chip;
    int tap;
    logic [19:0] delay;
    bit position_bit;
    bit polarity_bit;
    bit next_position_bit;
    bit next_polarity_bit;
    longint serial;
    bit tap_clamped;
    bit drift_clamped;
    bit fresh;
    longint enabled_at;
    longint last_t;

    function new(int index, tables memory);
      this.index = index;
      this.memory = memory;
      reset();
    endfunction

    function void reset();
      period = 48'h1_000000;
      drift = '0;
      minper = 24'd1;
      offset = '0;
      span = '0;
      ntaps = 0;
      lastchip = 511;
      start = '0;
      enabled = 0;
      acc = '0;
      chip = 0;
      tap = 0;
      delay = '0;
      position_bit = 1'b0;
      polarity_bit = 1'b0;
      next_position_bit = 1'b0;
      next_polarity_bit = 1'b0;
      serial = 0;
      tap_clamped = 0;
      drift_clamped = 0;
      fresh = 0;
      enabled_at = 0;
      last_t = 0;
    endfunction

    // the two parameter rules, with every field in 24.10
    function bit allowed(logic [47:0] new_period, logic [23:0] new_minper,
                         logic [19:0] new_offset, logic [19:0] new_span);
      logic [33:0] used;
      logic [33:0] limit;
      used = {14'b0, new_offset} + {14'b0, new_span};
      limit = {new_minper, 10'b0};
      return (new_period >= {new_minper, 24'b0}) && (used < limit);
    endfunction

    function bit write(int id, logic [47:0] value);
      if (enabled)
        return 0;
      case (id)
        PAR_PERIOD: begin
          if (!allowed(value, minper, offset, span))
            return 0;
          period = value;
        end
        PAR_DRIFT:
          drift = value[23:0];
        PAR_MINPER: begin
          if (!allowed(period, value[23:0], offset, span))
            return 0;
          minper = value[23:0];
        end
        PAR_OFFSET: begin
          if (!allowed(period, minper, value[19:0], span))
            return 0;
          offset = value[19:0];
        end
        PAR_SPAN: begin
          if (!allowed(period, minper, offset, value[19:0]))
            return 0;
          span = value[19:0];
        end
        PAR_NTAPS:
          ntaps = int'(value[2:0]);
        PAR_LASTCHIP:
          lastchip = int'(value[8:0]);
        PAR_START:
          start = value;
        default: ;
      endcase
      return 1;
    endfunction

    function int following(int current);
      return (current == lastchip) ? 0 : current + 1;
    endfunction

    // the bits of a chip are read when the engine moves to the chip before it
    function void read_codes(int code_chip, output bit position, output bit polarity);
      int address;
      logic [31:0] position_word;
      logic [31:0] polarity_word;
      address = index * 16 + code_chip / 32;
      position_word = memory.read_position(address);
      polarity_word = memory.read_polarity(address);
      position = position_word[code_chip % 32];
      polarity = polarity_word[code_chip % 32];
    endfunction

    function void enable(longint now);
      logic [63:0] now_bits;
      now_bits = now;
      enabled = 1;
      fresh = 1;
      enabled_at = now;
      acc = {now_bits, 24'b0} + {40'b0, start};
      chip = 0;
      tap = 0;
      delay = '0;
      read_codes(chip, position_bit, polarity_bit);
      read_codes(following(chip), next_position_bit, next_polarity_bit);
    endfunction

    function void next_time(output longint t, output int frac);
      logic [73:0] time_value;
      time_value = acc[87:14];
      if (position_bit)
        time_value = time_value + {54'b0, offset};
      time_value = time_value + {54'b0, delay};
      t = longint'(time_value[73:10]);
      frac = int'(time_value[9:0]);
    endfunction

    function pulse_t take();
      pulse_t event_out;
      logic [63:0] word;
      logic [19:0] next_delay;
      logic [47:0] new_period;
      logic [47:0] floor_period;
      next_time(event_out.t, event_out.frac);
      word = memory.read_tap(index * 8 + tap);
      event_out.gain_i = field12(word[11:0]);
      event_out.gain_q = field12(word[23:12]);
      event_out.polarity = polarity_bit;
      event_out.source = index;
      event_out.tap = tap;
      event_out.chip = chip;
      event_out.serial = serial;
      event_out.voice = -1;
      event_out.first = fresh;
      event_out.enabled_at = enabled_at;
      event_out.previous_t = last_t;
      event_out.crossed = !fresh && tap == 0;
      fresh = 0;
      last_t = event_out.t;
      serial++;
      tap_clamped = 0;
      drift_clamped = 0;
      if (tap < ntaps) begin
        next_delay = word[43:24];
        if (next_delay > span) begin
          next_delay = span;
          tap_clamped = 1;
        end
        delay = next_delay;
        tap++;
      end else begin
        acc = acc + {40'b0, period};
        new_period = period + {{24{drift[23]}}, drift};
        floor_period = {minper, 24'b0};
        if (new_period < floor_period) begin
          new_period = floor_period;
          drift_clamped = 1;
        end
        period = new_period;
        chip = following(chip);
        tap = 0;
        delay = '0;
        position_bit = next_position_bit;
        polarity_bit = next_polarity_bit;
        read_codes(following(chip), next_position_bit, next_polarity_bit);
      end
      return event_out;
    endfunction
  endclass

  class pgen_state;
    int voices;
    tables memory;
    source_engine engine [SOURCES];
    pulse_t queue [$];
    pulse_t waiting [$];
    pulse_t recent [$];
    longint voice_last [MAX_VOICES];
    int sum_i [longint];
    int sum_q [longint];
    bit marker [longint];
    tie_group groups [longint];
    int fate [longint];
    longint ties;
    longint groups_free;
    longint groups_ordered;
    longint groups_open;
    longint groups_reordered;
    longint groups_too_large;
    string open_notes [$];
    longint now;
    longint dropped;
    longint generated;
    longint issued_total;
    longint dropped_total;
    bit [5:0] raised;
    longint first_raise [6];
    int horizon;
    int horizon_high;
    int peak_pending;

    function new(int voices);
      this.voices = voices;
      memory = new();
      for (int s = 0; s < SOURCES; s++)
        engine[s] = new(s, memory);
      issued_total = 0;
      dropped_total = 0;
      ties = 0;
      groups_free = 0;
      groups_ordered = 0;
      groups_open = 0;
      groups_reordered = 0;
      groups_too_large = 0;
      horizon_high = 48;
      core_reset();
    endfunction

    // the highest horizon of the run bounds when a time enters it
    function void note_horizon(int value);
      horizon = value;
      if (value > horizon_high)
        horizon_high = value;
    endfunction

    function void core_reset();
      for (int s = 0; s < SOURCES; s++)
        engine[s].reset();
      queue.delete();
      waiting.delete();
      recent.delete();
      for (int v = 0; v < MAX_VOICES; v++)
        voice_last[v] = NEVER;
      sum_i.delete();
      sum_q.delete();
      marker.delete();
      groups.delete();
      fate.delete();
      now = 0;
      dropped = 0;
      generated = 0;
      raised = '0;
      for (int b = 0; b < 6; b++)
        first_raise[b] = -1;
      horizon = 48;
      peak_pending = 0;
    endfunction

    function void raise(int error_bit);
      if (!raised[error_bit])
        first_raise[error_bit] = now;
      raised[error_bit] = 1;
    endfunction

    function void clear_raised(bit [5:0] mask);
      raised = raised & ~mask;
      for (int b = 0; b < 6; b++)
        if (mask[b])
          first_raise[b] = -1;
    endfunction

    function bit setp(int source, int id, logic [47:0] value);
      bit accepted;
      if (id > PAR_START) begin
        raise(ERR_BAD_OPCODE);
        return 1;
      end
      accepted = engine[source].write(id, value);
      if (!accepted)
        raise(ERR_PARAM_REFUSED);
      return accepted;
    endfunction

    function void enable(logic [15:0] turn_on, logic [15:0] turn_off);
      for (int s = 0; s < SOURCES; s++) begin
        if (turn_off[s])
          engine[s].enabled = 0;
        else if (turn_on[s] && !engine[s].enabled)
          engine[s].enable(now);
      end
    endfunction

    function logic [15:0] enabled_mask();
      logic [15:0] mask;
      for (int s = 0; s < SOURCES; s++)
        mask[s] = engine[s].enabled;
      return mask;
    endfunction

    function void add_marker(longint t);
      marker[t] = 1;
    endfunction

    function bit later(pulse_t a, pulse_t b);
      if (a.t != b.t)
        return a.t > b.t;
      if (a.frac != b.frac)
        return a.frac > b.frac;
      if (a.source != b.source)
        return a.source > b.source;
      return a.serial > b.serial;
    endfunction

    function longint time_key(longint t, int frac);
      return t * 1024 + longint'(frac);
    endfunction

    function void join_group(tie_group group, pulse_t member);
      int position;
      position = group.member.size();
      while (position > 0 && (group.member[position - 1].source > member.source
                              || (group.member[position - 1].source == member.source
                                  && group.member[position - 1].serial > member.serial)))
        position--;
      group.member.insert(position, member);
      group.settled.insert(position, 1'b0);
      group.ready.insert(position, 1'b0);
      group.why.insert(position, "");
    endfunction

    function void insert(pulse_t event_in);
      int position;
      longint key;
      bit other;
      tie_group group;
      key = time_key(event_in.t, event_in.frac);
      if (groups.exists(key)) begin
        join_group(groups[key], event_in);
      end else begin
        other = 0;
        foreach (queue[i])
          if (queue[i].t == event_in.t && queue[i].frac == event_in.frac && queue[i].source != event_in.source)
            other = 1;
        if (other) begin
          group = new();
          group.t = event_in.t;
          group.frac = event_in.frac;
          group.kind = TIE_WAITING;
          group.reason = "";
          foreach (queue[i])
            if (queue[i].t == event_in.t && queue[i].frac == event_in.frac)
              join_group(group, queue[i]);
          join_group(group, event_in);
          groups[key] = group;
          ties++;
        end
      end
      position = queue.size();
      while (position > 0 && later(queue[position - 1], event_in))
        position--;
      queue.insert(position, event_in);
    endfunction

    function void generate_events(longint limit);
      longint t;
      int frac;
      pulse_t event_new;
      for (int s = 0; s < SOURCES; s++) begin
        while (engine[s].enabled) begin
          engine[s].next_time(t, frac);
          if (t >= limit)
            break;
          event_new = engine[s].take();
          generated++;
          if (engine[s].tap_clamped)
            raise(ERR_TAP_CLAMPED);
          if (engine[s].drift_clamped)
            raise(ERR_DRIFT_LIMIT);
          insert(event_new);
        end
      end
    endfunction

    function void remember(pulse_t event_done);
      recent.push_back(event_done);
      if (recent.size() > 48)
        void'(recent.pop_front());
    endfunction

    function void play(pulse_t event_played);
      logic [63:0] word;
      int y_i;
      int y_q;
      int phase;
      longint sample;
      phase = event_played.frac >> 6;
      for (int k = 0; k < SAMPLES; k++) begin
        word = memory.read_bank(event_played.voice, k * 16 + phase);
        pulse_sample(word, event_played.frac, event_played.gain_i, event_played.gain_q,
                     event_played.polarity, y_i, y_q);
        sample = event_played.t + k;
        if (!sum_i.exists(sample)) begin
          sum_i[sample] = 0;
          sum_q[sample] = 0;
        end
        sum_i[sample] = sum_i[sample] + y_i;
        sum_q[sample] = sum_q[sample] + y_q;
      end
    endfunction

    // a voice takes an event when its last pulse ends before the new issue cycle, and
    // its pending register is then empty as well because W is below 16
    function bit release_head();
      pulse_t head;
      head = queue[0];
      for (int v = 0; v < voices; v++) begin
        if (voice_last[v] + SAMPLES <= head.t) begin
          voice_last[v] = head.t;
          head.voice = v;
          play(head);
          void'(queue.pop_front());
          waiting.push_back(head);
          remember(head);
          settle(head);
          return 1;
        end
      end
      return 0;
    endfunction

    function void drop_head();
      pulse_t head;
      head = queue.pop_front();
      dropped++;
      dropped_total++;
      remember(head);
      settle(head);
    endfunction

    function void step(longint n);
      longint distance;
      int pending;
      now = n;
      generate_events(n + LOOKAHEAD);
      while (waiting.size() > 0 && waiting[0].t - LATENCY <= n) begin
        void'(waiting.pop_front());
        issued_total++;
      end
      if (queue.size() > 0) begin
        distance = queue[0].t - n;
        if (distance <= LATENCY + 1) begin
          drop_head();
          if (queue.size() > 0) begin
            distance = queue[0].t - n;
            if (distance > LATENCY + 1 && distance <= LATENCY + WINDOW)
              void'(release_head());
          end
        end else if (distance <= LATENCY + WINDOW) begin
          void'(release_head());
        end
      end
      pending = 0;
      foreach (queue[i])
        if (queue[i].t - n < horizon)
          pending++;
      if (pending > peak_pending)
        peak_pending = pending;
    endfunction

    function void expected(longint n, output logic [13:0] out_i, output logic [13:0] out_q,
                           output bit out_marker);
      int total_i;
      int total_q;
      total_i = sum_i.exists(n) ? sum_i[n] : 0;
      total_q = sum_q.exists(n) ? sum_q[n] : 0;
      out_i = 14'(round_output(total_i));
      out_q = 14'(round_output(total_q));
      out_marker = marker.exists(n);
    endfunction

    function void retire(longint n);
      longint key;
      while (sum_i.first(key) && key < n) begin
        sum_i.delete(key);
        sum_q.delete(key);
      end
      while (marker.first(key) && key < n)
        marker.delete(key);
      while (groups.first(key) && key < time_key(n - SAMPLES + 2, 0)) begin
        close_group(groups[key]);
        groups.delete(key);
      end
    endfunction

    // equal-time groups
    function longint fate_key(int source, longint serial);
      return (longint'(source) << 40) + serial;
    endfunction

    // Whether the engine's key for this event was valid before its time entered the
    // horizon. An event that played was granted by t - L - 2 even with the time base
    // stopped, and the next key is valid 4 cycles after that grant, later by a code
    // fetch across a chip advance.
    function bit key_ready(pulse_t member, output string why);
      longint previous;
      longint distance;
      longint need;
      why = "";
      if (member.first) begin
        if (member.t - horizon_high >= member.enabled_at + ENABLE_MARGIN)
          return 1;
        why = $sformatf("source %0d was enabled at %0d, less than %0d cycles before its time entered the horizon",
                        member.source, member.enabled_at, ENABLE_MARGIN);
        return 0;
      end
      previous = fate_key(member.source, member.serial - 1);
      if (!fate.exists(previous)) begin
        why = $sformatf("the event before it of source %0d is not known", member.source);
        return 0;
      end
      if (fate[previous] < 0) begin
        why = $sformatf("source %0d dropped its event at %0d, so the cycle of that grant is not bounded",
                        member.source, member.previous_t);
        return 0;
      end
      distance = member.t - member.previous_t;
      need = horizon_high - LATENCY + 2 + (member.crossed ? FETCH_MARGIN : 0);
      if (distance >= need)
        return 1;
      why = $sformatf("source %0d played an event %0d cycles before, and its key can need %0d",
                      member.source, distance, need);
      return 0;
    endfunction

    function void settle(pulse_t event_done);
      longint key;
      tie_group group;
      bit complete;
      string why;
      fate[fate_key(event_done.source, event_done.serial)] = event_done.voice;
      if (fate.exists(fate_key(event_done.source, event_done.serial - 4)))
        fate.delete(fate_key(event_done.source, event_done.serial - 4));
      key = time_key(event_done.t, event_done.frac);
      if (!groups.exists(key))
        return;
      group = groups[key];
      complete = 1;
      foreach (group.member[i]) begin
        if (group.member[i].source == event_done.source && group.member[i].serial == event_done.serial) begin
          group.member[i].voice = event_done.voice;
          group.settled[i] = 1;
          group.ready[i] = key_ready(event_done, why);
          group.why[i] = why;
        end
        complete = complete && group.settled[i];
      end
      if (complete)
        evaluate(group);
    endfunction

    function void contribution(pulse_t member, int voice, ref int part_i [SAMPLES], ref int part_q [SAMPLES]);
      logic [63:0] word;
      int y_i;
      int y_q;
      for (int k = 0; k < SAMPLES; k++) begin
        if (voice < 0) begin
          y_i = 0;
          y_q = 0;
        end else begin
          word = memory.bank[voice][k * 16 + (member.frac >> 6)];
          pulse_sample(word, member.frac, member.gain_i, member.gain_q, member.polarity, y_i, y_q);
        end
        part_i[k] += y_i;
        part_q[k] += y_q;
      end
    endfunction

    // next order in lexical sequence, 0 after the last
    function bit next_order(ref int order [LARGEST_GROUP], input int count);
      int i;
      int j;
      int low;
      int high;
      int swap;
      i = count - 2;
      while (i >= 0 && order[i] >= order[i + 1])
        i--;
      if (i < 0)
        return 0;
      j = count - 1;
      while (order[j] <= order[i])
        j--;
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
      low = i + 1;
      high = count - 1;
      while (low < high) begin
        swap = order[low];
        order[low] = order[high];
        order[high] = swap;
        low++;
        high--;
      end
      return 1;
    endfunction

    // All members share one time, so whatever the order, the i-th of them in the queue
    // takes the voice (or the drop) that position i took in source order. Each order
    // is therefore a permutation of the members over those positions.
    function void evaluate(tie_group group);
      int count;
      int order [LARGEST_GROUP];
      int base_i [SAMPLES];
      int base_q [SAMPLES];
      int part_i [SAMPLES];
      int part_q [SAMPLES];
      int top;
      bit ordered;
      bit valid;
      bit known;
      tie_outcome outcome;
      string sources;
      count = group.member.size();
      top = 0;
      sources = "";
      foreach (group.member[i]) begin
        if (group.member[i].source > top)
          top = group.member[i].source;
        sources = {sources, $sformatf(" %0d", group.member[i].source)};
      end
      ordered = 1;
      foreach (group.member[i]) begin
        if (group.member[i].source != top && !group.ready[i]) begin
          if (ordered)
            group.reason = group.why[i];
          ordered = 0;
        end
      end
      if (count > LARGEST_GROUP) begin
        group.kind = TIE_TOO_LARGE;
        group.reason = $sformatf("%0d events are too many to try every order", count);
        groups_too_large++;
        return;
      end

      for (int k = 0; k < SAMPLES; k++) begin
        base_i[k] = 0;
        base_q[k] = 0;
      end
      foreach (group.member[i])
        contribution(group.member[i], group.member[i].voice, base_i, base_q);
      for (int i = 0; i < LARGEST_GROUP; i++)
        order[i] = i;
      do begin
        valid = 1;
        for (int i = 0; i < count; i++)
          for (int j = i + 1; j < count; j++)
            if (group.member[order[i]].source == group.member[order[j]].source
                && group.member[order[i]].serial > group.member[order[j]].serial)
              valid = 0;
        if (valid) begin
          for (int k = 0; k < SAMPLES; k++) begin
            part_i[k] = 0;
            part_q[k] = 0;
          end
          for (int i = 0; i < count; i++)
            contribution(group.member[order[i]], group.member[i].voice, part_i, part_q);
          for (int k = 0; k < SAMPLES; k++) begin
            part_i[k] -= base_i[k];
            part_q[k] -= base_q[k];
          end
          known = 0;
          foreach (group.outcome[o]) begin
            if (group.outcome[o].delta_i == part_i && group.outcome[o].delta_q == part_q)
              known = 1;
          end
          if (!known) begin
            outcome = new();
            outcome.delta_i = part_i;
            outcome.delta_q = part_q;
            outcome.alive = 1;
            outcome.seen = 0;
            outcome.order = "";
            for (int i = 0; i < count; i++)
              outcome.order = {outcome.order, $sformatf(" %0d", group.member[order[i]].source)};
            group.outcome.push_back(outcome);
          end
        end
      end while (next_order(order, count));

      if (group.outcome.size() == 1) begin
        group.kind = TIE_FREE;
        groups_free++;
      end else if (ordered) begin
        group.kind = TIE_SOURCE_ORDER;
        groups_ordered++;
      end else begin
        group.kind = TIE_OPEN;
        groups_open++;
        group.reason = $sformatf("time %0d.%0d, sources%s: %s", group.t, group.frac, sources, group.reason);
      end
    endfunction

    // the first outcome is source order; note which orders the output left standing
    function void close_group(tie_group group);
      string played;
      if (group.kind != TIE_OPEN && group.kind != TIE_TOO_LARGE)
        return;
      played = "";
      foreach (group.outcome[o])
        if (group.outcome[o].alive)
          played = {played, played == "" ? "" : " or", group.outcome[o].order};
      if (group.kind == TIE_OPEN && !group.outcome[0].alive)
        groups_reordered++;
      if (open_notes.size() < 8)
        open_notes.push_back(group.kind == TIE_OPEN ? $sformatf("%s; played as%s", group.reason, played)
                                                    : $sformatf("time %0d.%0d: %s", group.t, group.frac, group.reason));
    endfunction

    // compare one output sample; open groups that cover it must agree on one order
    // each across all of their samples
    function int judge(longint n, logic [13:0] out_i, logic [13:0] out_q);
      tie_group covering [$];
      int total_i;
      int total_q;
      int sum_open_i;
      int sum_open_q;
      int pick [$];
      int carry;
      bit matched;
      bit usable;
      bit uncompared;
      total_i = sum_i.exists(n) ? sum_i[n] : 0;
      total_q = sum_q.exists(n) ? sum_q[n] : 0;
      uncompared = 0;
      foreach (groups[key]) begin
        if (key < time_key(n - SAMPLES + 1, 0) || key >= time_key(n + 1, 0))
          continue;
        if (groups[key].kind == TIE_WAITING)
          return JUDGE_MISMATCH;
        if (groups[key].kind == TIE_TOO_LARGE)
          uncompared = 1;
        if (groups[key].kind == TIE_OPEN)
          covering.push_back(groups[key]);
      end
      if (uncompared)
        return JUDGE_NOT_COMPARED;
      if (covering.size() == 0)
        return (out_i == 14'(round_output(total_i)) && out_q == 14'(round_output(total_q))) ? JUDGE_EXACT
                                                                                           : JUDGE_MISMATCH;

      foreach (covering[g]) begin
        pick.push_back(0);
        foreach (covering[g].outcome[o])
          covering[g].outcome[o].seen = 0;
      end
      matched = 0;
      forever begin
        usable = 1;
        sum_open_i = total_i;
        sum_open_q = total_q;
        foreach (covering[g]) begin
          if (!covering[g].outcome[pick[g]].alive)
            usable = 0;
          sum_open_i += covering[g].outcome[pick[g]].delta_i[n - covering[g].t];
          sum_open_q += covering[g].outcome[pick[g]].delta_q[n - covering[g].t];
        end
        if (usable && out_i == 14'(round_output(sum_open_i)) && out_q == 14'(round_output(sum_open_q))) begin
          matched = 1;
          foreach (covering[g])
            covering[g].outcome[pick[g]].seen = 1;
        end
        carry = 0;
        while (carry < covering.size()) begin
          pick[carry]++;
          if (pick[carry] < covering[carry].outcome.size())
            break;
          pick[carry] = 0;
          carry++;
        end
        if (carry == covering.size())
          break;
      end
      if (!matched)
        return JUDGE_MISMATCH;
      foreach (covering[g])
        foreach (covering[g].outcome[o])
          covering[g].outcome[o].alive = covering[g].outcome[o].alive && covering[g].outcome[o].seen;
      return JUDGE_ONE_OF;
    endfunction

    function string describe(longint n);
      string text;
      text = "";
      foreach (recent[i]) begin
        if (recent[i].t > n - SAMPLES - 4 && recent[i].t <= n + 4)
          text = {text, $sformatf("    event t=%0d frac=%0d source=%0d tap=%0d chip=%0d %s\n",
                                  recent[i].t, recent[i].frac, recent[i].source, recent[i].tap,
                                  recent[i].chip,
                                  recent[i].voice >= 0 ? $sformatf("voice %0d", recent[i].voice)
                                                       : "dropped")};
      end
      return text;
    endfunction
  endclass

endpackage
