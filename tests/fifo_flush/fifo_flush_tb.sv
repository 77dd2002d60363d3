`timescale 1ns / 100fs

module fifo_flush_tb;

  localparam real SEQ_PERIOD = 1.25;
  localparam real CORE_PERIOD = 0.8888;
  localparam int MAX_FLUSHES = 256;

  // run options
  string late = "none";
  int seed = 1;
  int flushes = 100;

  // ports of the two halves
  logic clk_seq = 1'b0;
  logic clk_core = 1'b0;
  logic rst_seq_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_en = 1'b0;
  logic seq_valid = 1'b0;
  logic [63:0] seq_data = '0;
  wire seq_ready;
  logic fifo_pop = 1'b0;
  wire fifo_valid;
  wire [63:0] fifo_data;
  wire fifo_empty;
  wire fifo_idle;

  wire rst_seq;
  wire rst_core;
  wire rst_core_in_seq;
  wire rst_seq_in_core;
  wire [7:0] write_gray;
  wire write_stop;
  wire [7:0] read_gray;
  wire read_stop;
  wire ram_write;
  wire [6:0] ram_write_address;
  wire [63:0] ram_write_data;
  wire ram_read;
  wire [6:0] ram_read_address;
  wire [63:0] ram_read_data;

  // resets, synchronized as in the block
  pgen_reset_sync u_rst_seq (
    .clk(clk_seq),
    .rst_n_raw(rst_seq_n),
    .rst(rst_seq)
  );

  pgen_reset_sync u_rst_core_in_seq (
    .clk(clk_seq),
    .rst_n_raw(rst_core_n),
    .rst(rst_core_in_seq)
  );

  pgen_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n_raw(rst_core_n),
    .rst(rst_core)
  );

  pgen_reset_sync u_rst_seq_in_core (
    .clk(clk_core),
    .rst_n_raw(rst_seq_n),
    .rst(rst_seq_in_core)
  );

  // crossings: the block's synchronizers, one of them followed by an extra register in this run
  bit late_write_gray;
  bit late_write_stop;
  bit late_read_gray;
  bit late_read_stop;
  wire [7:0] write_gray_sync;
  wire write_stop_sync;
  wire [7:0] read_gray_sync;
  wire read_stop_sync;
  logic [7:0] write_gray_extra;
  logic write_stop_extra;
  logic [7:0] read_gray_extra;
  logic read_stop_extra;
  wire [7:0] write_gray_seen;
  wire write_stop_seen;
  wire [7:0] read_gray_seen;
  wire read_stop_seen;

  pgen_sync #(
    .WIDTH(8)
  ) u_sync_write_gray (
    .clk(clk_core),
    .d(write_gray),
    .q(write_gray_sync)
  );

  pgen_sync #(
    .WIDTH(1)
  ) u_sync_write_stop (
    .clk(clk_core),
    .d(write_stop),
    .q(write_stop_sync)
  );

  pgen_sync #(
    .WIDTH(8)
  ) u_sync_read_gray (
    .clk(clk_seq),
    .d(read_gray),
    .q(read_gray_sync)
  );

  pgen_sync #(
    .WIDTH(1)
  ) u_sync_read_stop (
    .clk(clk_seq),
    .d(read_stop),
    .q(read_stop_sync)
  );

  always_ff @(posedge clk_core) begin
    write_gray_extra <= write_gray_sync;
    write_stop_extra <= write_stop_sync;
  end

  always_ff @(posedge clk_seq) begin
    read_gray_extra <= read_gray_sync;
    read_stop_extra <= read_stop_sync;
  end

  assign write_gray_seen = late_write_gray ? write_gray_extra : write_gray_sync;
  assign write_stop_seen = late_write_stop ? write_stop_extra : write_stop_sync;
  assign read_gray_seen = late_read_gray ? read_gray_extra : read_gray_sync;
  assign read_stop_seen = late_read_stop ? read_stop_extra : read_stop_sync;

  pgen_fifo_write u_write (
    .clk(clk_seq),
    .rst(rst_seq),
    .rst_core_in_seq(rst_core_in_seq),
    .scan_en(scan_en),
    .seq_valid(seq_valid),
    .seq_data(seq_data),
    .seq_ready(seq_ready),
    .read_gray_seen(read_gray_seen),
    .read_stop_seen(read_stop_seen),
    .write_gray(write_gray),
    .write_stop(write_stop),
    .ram_write(ram_write),
    .ram_address(ram_write_address),
    .ram_data(ram_write_data)
  );

  pgen_regfile u_storage (
    .write_clk(clk_seq),
    .write(ram_write),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_clk(clk_core),
    .read(ram_read),
    .read_address(ram_read_address),
    .read_data(ram_read_data)
  );

  pgen_fifo_read u_read (
    .clk(clk_core),
    .rst(rst_core),
    .rst_seq_in_core(rst_seq_in_core),
    .scan_en(scan_en),
    .write_gray_seen(write_gray_seen),
    .write_stop_seen(write_stop_seen),
    .read_gray(read_gray),
    .read_stop(read_stop),
    .ram_read(ram_read),
    .ram_address(ram_read_address),
    .ram_data(ram_read_data),
    .fifo_pop(fifo_pop),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_empty(fifo_empty),
    .fifo_idle(fifo_idle)
  );

  // random numbers, xorshift
  longint unsigned random_state;

  function automatic int draw(int low, int high);
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return low + int'((random_state * 64'h2545f4914f6cdd1d) % longint'(high - low + 1));
  endfunction

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    for (int i = 0; i < 8; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks
  real core_offset = 0.0;
  bit offset_drawn = 1'b0;

  initial begin
    forever #(SEQ_PERIOD / 2.0) clk_seq = ~clk_seq;
  end

  initial begin
    wait (offset_drawn);
    #(core_offset);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  // traffic settings, changed between flushes
  int valid_percent = 100;
  int pop_percent = 100;
  longint unsigned serial = 0;
  bit seq_ready_taken = 1'b0;

  // stream source, holding each word until it is taken
  always @(negedge clk_seq) begin
    if (!seq_valid || seq_ready_taken) begin
      serial++;
      seq_valid <= (draw(1, 100) <= valid_percent);
      seq_data <= {serial[31:0], 32'(draw(0, 32'h7fff_ffff))};
    end
  end

  // consumer
  always @(negedge clk_core)
    fifo_pop <= (draw(1, 100) <= pop_percent);

  // scoreboard: each accepted word carries the number of flushes that the write side had entered before it
  typedef struct {
    logic [63:0] data;
    int epoch;
  } entry_t;

  entry_t expected [$];
  int write_epoch = 0;
  int read_epoch = 0;
  int accepted [MAX_FLUSHES + 1];
  int delivered [MAX_FLUSHES + 1];
  int discarded [MAX_FLUSHES + 1];
  logic write_stop_before = 1'b0;
  logic [7:0] write_gray_before = '0;
  logic [7:0] read_gray_before = '0;
  logic read_stop_before = 1'b0;
  bit resumed_seq = 1'b1;
  bit powered = 1'b0;

  always @(posedge clk_seq) begin
    seq_ready_taken = seq_valid && seq_ready;
    if (seq_ready_taken) begin
      expected.push_back('{data: seq_data, epoch: write_epoch});
      accepted[write_epoch]++;
    end
    if ((rst_seq || rst_core_in_seq) && seq_ready === 1'b1)
      fail("seq_ready is high while the write side sees a reset");
    if (powered && write_stop === 1'b1 && write_stop_before === 1'b0) begin
      if (write_epoch < MAX_FLUSHES)
        write_epoch++;
      resumed_seq = 1'b0;
    end
    if (write_stop === 1'b0 && write_stop_before === 1'b1)
      check_zero("the write side left CLEARED");
    if (ram_write === 1'b1 && write_stop !== 1'b0)
      fail("a word was written after the write side stopped");
    if (write_gray !== write_gray_before && gray_to_binary(write_gray) != gray_to_binary(write_gray_before) + 8'd1
        && read_stop !== 1'b1 && powered)
      fail($sformatf("the write pointer went from %02h to %02h while the read side was running", write_gray_before, write_gray));
    write_gray_before = write_gray;
    if (!resumed_seq && seq_ready === 1'b1) begin
      resumed_seq = 1'b1;
      if (write_gray !== 8'd0)
        fail($sformatf("seq_ready rose after a flush with the write pointer at %02h", write_gray));
    end
    write_stop_before = write_stop;
  end

  function automatic void check_zero(string moment);
    if (write_gray !== 8'd0 || read_gray !== 8'd0)
      fail($sformatf("%s with the write pointer at %02h and the read pointer at %02h", moment, write_gray, read_gray));
  endfunction

  // words taken by the consumer
  always @(posedge clk_core) begin
    if ((rst_core || rst_seq_in_core) && fifo_valid === 1'b1)
      fail("fifo_valid is high while the read side sees a reset");
    if (fifo_valid === 1'b1 && fifo_pop)
      take(fifo_data);
    else if ($isunknown(fifo_valid) && powered)
      fail("fifo_valid is unknown");
    if (powered && read_stop === 1'b1 && read_stop_before === 1'b0 && read_epoch < MAX_FLUSHES)
      read_epoch++;
    if (read_stop === 1'b0 && read_stop_before === 1'b1)
      check_zero("the read side left CLEARED");
    if (ram_read === 1'b1 && (write_stop_seen !== 1'b0 || rst_core !== 1'b0 || rst_seq_in_core !== 1'b0))
      fail("a word was read after the read side saw a stop or a reset");
    if (read_gray !== read_gray_before && gray_to_binary(read_gray) != gray_to_binary(read_gray_before) + 8'd1
        && write_stop !== 1'b1 && powered)
      fail($sformatf("the read pointer went from %02h to %02h while the write side was running", read_gray_before, read_gray));
    read_gray_before = read_gray;
    read_stop_before = read_stop;
  end

  task automatic take(logic [63:0] data);
    if ($isunknown(data)) begin
      fail("a word with unknown bits was delivered");
      return;
    end
    drop_flushed();
    if (expected.size() == 0) begin
      fail($sformatf("word %016h delivered, none was expected", data));
      return;
    end
    if (expected[0].data !== data) begin
      fail($sformatf("word %016h delivered, %016h (flush %0d) was expected", data, expected[0].data, expected[0].epoch));
      return;
    end
    if (expected[0].epoch != read_epoch) begin
      fail($sformatf("word %016h accepted before flush %0d was delivered after the read side stopped for it",
                     data, expected[0].epoch + 1));
    end
    delivered[expected[0].epoch]++;
    void'(expected.pop_front());
  endtask

  // words accepted before a flush that the read side has entered are discarded
  function automatic void drop_flushed();
    while (expected.size() > 0 && expected[0].epoch < read_epoch) begin
      discarded[expected[0].epoch]++;
      void'(expected.pop_front());
    end
  endfunction

  // order in which the last word before a flush and the stop level reach the read side
  longint core_cycle = 0;
  longint pointer_changed = -10;
  logic [7:0] pointer_before = '0;
  logic stop_before = 1'b0;
  longint stop_rose = -10;
  int same_cycle = 0;
  int pointer_ahead = 0;
  int stop_ahead = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    // a step of one word, not the clear of a flush
    if (write_gray_seen !== pointer_before
        && gray_to_binary(write_gray_seen) == gray_to_binary(pointer_before) + 8'd1) begin
      pointer_changed = core_cycle;
      if (core_cycle == stop_rose + 1)
        stop_ahead++;
    end
    if (write_stop_seen === 1'b1 && stop_before === 1'b0) begin
      stop_rose = core_cycle;
      if (pointer_changed == core_cycle)
        same_cycle++;
      else if (pointer_changed == core_cycle - 1)
        pointer_ahead++;
    end
    pointer_before = write_gray_seen;
    stop_before = write_stop_seen;
  end

  // one flush: a stream reset, a core reset or both, at a random phase of the two clocks
  string cause_name [3] = '{"stream", "core", "both"};

  task automatic flush(int index);
    int cause;
    real width;
    real other_delay;
    real other_width;
    cause = draw(0, 2);
    width = 20.0 + 0.001 * draw(0, 100_000);
    other_delay = 0.001 * draw(0, 5_000);
    other_width = 20.0 + 0.001 * draw(0, 60_000);
    #(0.001 * draw(0, 1250));
    $display("flush %0d: %s reset of %0.3f ns at %0.3f ns, valid %0d%%, pop %0d%%, %0d words held",
             index, cause_name[cause], width, $realtime, valid_percent, pop_percent, expected.size());
    fork
      if (cause != 1) begin
        rst_seq_n = 1'b0;
        #(width);
        rst_seq_n = 1'b1;
      end
      if (cause != 0) begin
        if (cause == 2)
          #(other_delay);
        rst_core_n = 1'b0;
        #(cause == 2 ? other_width : width);
        rst_core_n = 1'b1;
      end
    join
  endtask

  // wait, in core cycles, until words accepted after the last flush come out
  task automatic wait_resumed(int index);
    int cycles;
    cycles = 0;
    pop_percent = draw(20, 100);
    valid_percent = draw(30, 100);
    while (!(fifo_idle === 1'b1 && delivered[write_epoch] >= 16 && write_epoch == index)) begin
      @(posedge clk_core);
      cycles++;
      if (write_epoch > index || read_epoch > index) begin
        fail($sformatf("one reset made the write side stop %0d times and the read side %0d times",
                       write_epoch - index + 1, read_epoch - index + 1));
        return;
      end
      if (cycles > 4000) begin
        fail($sformatf("traffic did not resume after flush %0d: read side idle %b, %0d words delivered",
                       index, fifo_idle, delivered[write_epoch]));
        return;
      end
    end
  endtask

  task automatic traffic();
    case (draw(0, 4))
      0: begin
        valid_percent = 100;
        pop_percent = 0;
      end
      1: begin
        valid_percent = 0;
        pop_percent = 100;
      end
      2: begin
        valid_percent = 100;
        pop_percent = 100;
      end
      default: begin
        valid_percent = draw(10, 100);
        pop_percent = draw(10, 100);
      end
    endcase
    repeat (draw(20, 400))
      @(posedge clk_seq);
  endtask

  // watchdog
  initial begin
    #(1_000_000.0);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin
    void'($value$plusargs("late=%s", late));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flushes=%d", flushes));
    if (flushes > MAX_FLUSHES)
      flushes = MAX_FLUSHES;
    random_state = 64'h9e3779b97f4a7c15 * longint'(seed) + 64'd1;
    if (!(late inside {"none", "write_gray", "write_stop", "read_gray", "read_stop"}))
      fail($sformatf("unknown synchronizer %s", late));
    late_write_gray = (late == "write_gray");
    late_write_stop = (late == "write_stop");
    late_read_gray = (late == "read_gray");
    late_read_stop = (late == "read_stop");
    core_offset = 0.0001 * draw(1, 8888);
    offset_drawn = 1'b1;
    $display("fifo_flush_tb: seed %0d, extra stage after %s, %0d flushes, clk_core %0.4f ns behind clk_seq",
             seed, late, flushes, core_offset);

    // power-up: both resets together
    #(40.0);
    rst_seq_n = 1'b1;
    rst_core_n = 1'b1;
    powered = 1'b1;
    wait_resumed(0);

    for (int index = 1; index <= flushes; index++) begin
      traffic();
      flush(index);
      wait_resumed(index);
    end

    // drain
    valid_percent = 0;
    pop_percent = 100;
    repeat (400)
      @(posedge clk_core);
    finish_run();
  end

  task automatic finish_run();
    int held;
    drop_flushed();
    held = expected.size();
    $display("after power-up: %0d words accepted, %0d delivered, %0d discarded by flush 1", accepted[0], delivered[0], discarded[0]);
    for (int epoch = 1; epoch <= write_epoch; epoch++)
      $display("after flush %0d: %0d words accepted, %0d delivered, %0d discarded by the next flush",
               epoch, accepted[epoch], delivered[epoch], discarded[epoch]);
    $display("write pointer step and stop level at the read side: same cycle %0d, pointer a cycle ahead %0d, stop a cycle ahead %0d",
             same_cycle, pointer_ahead, stop_ahead);
    if (held != 0)
      fail($sformatf("%0d words accepted after the last flush were not delivered", held));
    if (fifo_empty !== 1'b1 || fifo_valid !== 1'b0)
      fail($sformatf("FIFO not empty after the drain: fifo_empty %b, fifo_valid %b", fifo_empty, fifo_valid));
    if (write_epoch != flushes || read_epoch != flushes)
      fail($sformatf("%0d flushes run, the write side entered %0d and the read side %0d", flushes, write_epoch, read_epoch));
    if (late == "write_stop" && pointer_ahead < flushes / 4)
      fail($sformatf("the pointer reached the read side ahead of the stop level in only %0d flushes", pointer_ahead));
    if (late == "write_gray" && stop_ahead < flushes / 4)
      fail($sformatf("the stop level reached the read side ahead of the pointer in only %0d flushes", stop_ahead));
    if (errors == 0)
      $display("PASS fifo_flush late=%s seed=%0d: %0d flushes", late, seed, flushes);
    else begin
      $display("FAIL fifo_flush late=%s seed=%0d: %0d errors", late, seed, errors);
      $error("fifo_flush failed");
    end
    $finish;
  endtask

endmodule
