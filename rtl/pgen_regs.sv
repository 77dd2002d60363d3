module pgen_regs #(
  parameter int NUM_VOICES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_port,
  input  logic                        scan_en,

  input  logic                        cfg_req_level,
  input  logic                        held_we,
  input  logic [15:0]                 held_addr,
  input  logic [31:0]                 held_wdata,
  output logic                        core_ack_level,
  output logic [31:0]                 core_rdata,

  input  logic [1:0]                  late_count_inc,
  input  logic [NUM_VOICES-1:0]       issue,
  input  logic                        param_refused,
  input  logic                        tap_clamped,
  input  logic                        drift_limit,
  input  logic                        bad_opcode,
  input  logic                        mark_late,

  input  logic                        running,
  input  logic                        fifo_empty,
  input  logic                        fifo_idle,
  input  logic [4:0]                  occupancy,
  input  logic [15:0]                 enabled_mask,
  input  logic [23:0]                 now,

  output logic [7:0]                  horizon,
  output logic                        fwd_enable,
  output logic                        marker_low,
  output logic                        now_write,
  output logic [23:0]                 now_value,

  output logic                        tbl_gen_req,
  output logic                        tbl_gen_we,
  output logic [1:0]                  tbl_gen_sel,
  output logic [7:0]                  tbl_gen_addr,
  output logic [63:0]                 tbl_gen_wdata,
  input  logic                        tbl_gen_done,
  input  logic [63:0]                 tbl_gen_rdata,

  output logic [NUM_VOICES-1:0]       tbl_voice_req,
  output logic                        tbl_voice_we,
  output logic [7:0]                  tbl_voice_addr,
  output logic [63:0]                 tbl_voice_wdata,
  input  logic [NUM_VOICES-1:0]       tbl_voice_done,
  input  logic [NUM_VOICES-1:0][63:0] tbl_voice_rdata,
  output logic [NUM_VOICES-1:0]       voice_blocked
);

  localparam int REGISTERS = 9;
  localparam int COUNT_BITS = $clog2(NUM_VOICES + 1);
  localparam logic [31:0] ID_VALUE = 32'h5047_0000 | 32'(NUM_VOICES);
  localparam logic [3:0] REVISION = 4'd1;

  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int HORIZON = 2;
  localparam int STATUS = 3;
  localparam int ERROR = 4;
  localparam int LATE_COUNT = 5;
  localparam int ISSUE_COUNT = 6;
  localparam int NOW = 7;
  localparam int STAGE_HI = 8;

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    DECODE   = 2'd1,
    REGISTER = 2'd2,
    TABLE    = 2'd3
  } phase_t;

  phase_t                  phase;
  logic                    request_seen;
  logic                    armed;
  logic                    owner;
  logic                    start;
  logic                    access_clk;
  logic                    access_we;
  logic [15:0]             access_addr;
  logic [31:0]             access_wdata;

  logic [REGISTERS-1:0]    register_hit;
  logic                    code_hit;
  logic [1:0]              code_sel;
  logic                    taps_hit;
  logic [NUM_VOICES-1:0]   template_hit;
  logic                    table_hit;
  logic [REGISTERS-1:0]    select;

  logic                    register_effect;
  logic [REGISTERS-1:0]    register_write;
  logic                    table_wide;
  logic                    table_done;
  logic [63:0]             table_rdata;
  logic                    effect;
  logic [31:0]             effect_rdata;
  logic [31:0]             register_rdata;
  logic [31:0]             revision_rdata;
  logic                    rdata_clk;

  logic                    table_clk;
  logic                    config_clk;
  logic                    config_load;
  logic [31:0]             stage_hi;
  logic                    ctrl_fwd_enable;
  logic                    ctrl_marker_low;
  logic [7:0]              horizon_value;

  logic [5:0]              error_bits;
  logic [5:0]              error_set;
  logic [5:0]              error_clear;
  logic                    now_refused;
  logic                    late_clk;
  logic                    issue_clk;
  logic                    late_load;
  logic                    issue_load;
  logic [1:0]              late_inc_q;
  logic [NUM_VOICES-1:0]   issue_q;
  logic [COUNT_BITS-1:0]   issue_inc;
  logic [31:0]             late_count;
  logic [31:0]             issue_count;
  logic [2:0]              late_low;
  logic [29:0]             late_high;
  logic                    late_full;
  logic [COUNT_BITS:0]     issue_low;
  logic [31-COUNT_BITS:0]  issue_high;
  logic                    issue_full;

  logic                    status_running;
  logic                    status_fifo_empty;
  logic                    status_fifo_idle;
  logic [4:0]              status_occupancy;
  logic [15:0]             status_enabled;
  logic [31:0]             status_word;

  // request from clk_cfg
  pgen_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(clk),
    .d(cfg_req_level),
    .q(request_seen)
  );

  // acknowledge, read data, armed and owner are reset by the port reset only:
  // a core reset then neither repeats nor drops an access, and after a port
  // reset no access starts until the request has been seen low
  assign start = request_seen & armed & ~core_ack_level & (phase == IDLE) & ~rst;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      armed <= 1'b0;
      owner <= 1'b0;
      core_ack_level <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (start) begin
        owner <= 1'b1;
      end else if (effect) begin
        owner <= 1'b0;
      end
      if (effect && owner) begin
        core_ack_level <= 1'b1;
      end else if (!request_seen) begin
        core_ack_level <= 1'b0;
      end
    end
  end

  pgen_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rst_port | (effect & owner)),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst_port) begin
      core_rdata <= 32'd0;
    end else begin
      core_rdata <= effect_rdata | revision_rdata;
    end
  end

  // access capture
  pgen_clock_gate u_access_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= held_we;
    access_addr <= held_addr;
    access_wdata <= held_wdata;
  end

  // address decode
  always_comb begin
    register_hit = '0;
    if (access_addr[15:4] == 12'h000) begin
      for (int r = 0; r < REGISTERS; r++) begin
        register_hit[r] = (access_addr[3:0] == 4'(r));
      end
    end
    code_hit = (access_addr[15:9] == 7'b0001_000);
    code_sel = {1'b0, access_addr[8]};
    taps_hit = (access_addr[15:7] == 9'b0001_0010_0);
    for (int v = 0; v < NUM_VOICES; v++) begin
      template_hit[v] = (access_addr[15:11] == 5'b00100) & (access_addr[10:8] == 3'(v));
    end
    table_hit = code_hit | taps_hit | (|template_hit);
  end

  always_ff @(posedge clk) begin
    select <= register_hit;
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DECODE;
          end
        end
        DECODE: begin
          phase <= table_hit ? TABLE : REGISTER;
        end
        REGISTER: begin
          phase <= IDLE;
        end
        default: begin
          if (table_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign register_effect = (phase == REGISTER) & ~rst;
  assign register_write = (register_effect & access_we) ? select : '0;

  // table requests
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_gen_req <= 1'b0;
      tbl_voice_req <= '0;
    end else if (phase == DECODE) begin
      tbl_gen_req <= code_hit | taps_hit;
      tbl_voice_req <= template_hit;
    end else if (table_done) begin
      tbl_gen_req <= 1'b0;
      tbl_voice_req <= '0;
    end
  end

  pgen_clock_gate u_table_gate (
    .clk(clk),
    .enable(phase == DECODE),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_gen_we <= access_we;
    tbl_gen_sel <= taps_hit ? 2'd2 : code_sel;
    tbl_gen_addr <= access_addr[7:0];
    tbl_gen_wdata <= {stage_hi, access_wdata};
    table_wide <= taps_hit | (|template_hit);
  end

  assign tbl_voice_we = tbl_gen_we;
  assign tbl_voice_addr = tbl_gen_addr;
  assign tbl_voice_wdata = tbl_gen_wdata;
  assign voice_blocked = tbl_voice_req;

  // only the requested unit can answer, so its read data is picked by the
  // request registers, which are stable for the whole access
  always_comb begin
    table_done = tbl_gen_req & tbl_gen_done;
    table_rdata = tbl_gen_req ? tbl_gen_rdata : 64'd0;
    for (int v = 0; v < NUM_VOICES; v++) begin
      table_done = table_done | (tbl_voice_req[v] & tbl_voice_done[v]);
      table_rdata = table_rdata | (tbl_voice_req[v] ? tbl_voice_rdata[v] : 64'd0);
    end
  end

  // read data and the effect of an access
  assign status_word = {status_enabled, 8'd0, status_occupancy, status_fifo_idle, status_fifo_empty, status_running};

  always_comb begin
    register_rdata = '0;
    if (select[ID]) begin
      register_rdata = register_rdata | ID_VALUE;
    end
    if (select[CTRL]) begin
      register_rdata = register_rdata | {31'd0, ctrl_fwd_enable};
    end
    if (select[HORIZON]) begin
      register_rdata = register_rdata | {24'd0, horizon_value};
    end
    if (select[STATUS]) begin
      register_rdata = register_rdata | status_word;
    end
    if (select[ERROR]) begin
      register_rdata = register_rdata | {26'd0, error_bits};
    end
    if (select[LATE_COUNT]) begin
      register_rdata = register_rdata | late_count;
    end
    if (select[ISSUE_COUNT]) begin
      register_rdata = register_rdata | issue_count;
    end
    if (select[NOW]) begin
      register_rdata = register_rdata | {8'd0, now};
    end
    if (select[STAGE_HI]) begin
      register_rdata = register_rdata | stage_hi;
    end
  end

  // fields added in release 1.3 join after the read mux, as in the metal fix
  // that made them, and a write still returns 0
  always_comb begin
    revision_rdata = '0;
    if (select[ID] && !access_we) begin
      revision_rdata[7:4] = REVISION;
    end
    if (select[CTRL] && !access_we) begin
      revision_rdata[1] = ctrl_marker_low;
    end
  end

  assign effect = register_effect | table_done;

  always_comb begin
    if (access_we) begin
      effect_rdata = 32'd0;
    end else if (table_done) begin
      effect_rdata = table_rdata[31:0];
    end else begin
      effect_rdata = register_rdata;
    end
  end

  // control registers
  assign config_load = register_write[CTRL] | register_write[HORIZON] | register_write[STAGE_HI]
                     | (table_done & table_wide & ~access_we);

  pgen_clock_gate u_config_gate (
    .clk(clk),
    .enable(rst | config_load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ctrl_fwd_enable <= 1'b1;
      horizon_value <= pgen_pkg::HORIZON_RESET;
      stage_hi <= 32'd0;
    end else begin
      if (register_write[CTRL]) begin
        ctrl_fwd_enable <= access_wdata[0];
      end
      if (register_write[HORIZON]) begin
        horizon_value <= access_wdata[7:0];
      end
      if (register_write[STAGE_HI]) begin
        stage_hi <= access_wdata;
      end else if (table_done && table_wide && !access_we) begin
        stage_hi <= table_rdata[63:32];
      end
    end
  end

  // held outside the config clock gate, which other writes and table reads
  // also open
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_marker_low <= 1'b0;
    end else if (register_write[CTRL]) begin
      ctrl_marker_low <= access_wdata[1];
    end
  end

  assign fwd_enable = ctrl_fwd_enable;
  assign marker_low = ctrl_marker_low;
  assign horizon = horizon_value;

  // time base preset, refused while running
  assign now_write = register_write[NOW] & ~running;
  assign now_refused = register_write[NOW] & running;
  assign now_value = access_wdata[23:0];

  // errors, a new error winning over its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      error_set <= '0;
    end else begin
      error_set <= {1'b0, mark_late, bad_opcode, drift_limit, tap_clamped, param_refused};
    end
  end

  assign error_clear = register_write[ERROR] ? access_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set | {now_refused, 5'd0};
    end
  end

  // counters, a clear winning over an increment
  always_ff @(posedge clk) begin
    if (rst) begin
      late_inc_q <= '0;
      issue_q <= '0;
    end else begin
      late_inc_q <= late_count_inc;
      issue_q <= issue;
    end
  end

  always_comb begin
    issue_inc = '0;
    for (int v = 0; v < NUM_VOICES; v++) begin
      issue_inc = issue_inc + COUNT_BITS'(issue_q[v]);
    end
  end

  // the increment is added to the low bits and carried into the high bits,
  // so the overflow test is an AND over the high bits and not a 33-bit sum
  assign late_low = {1'b0, late_count[1:0]} + {1'b0, late_inc_q};
  assign late_high = late_count[31:2] + {29'd0, late_low[2]};
  assign late_full = late_low[2] & (&late_count[31:2]);
  assign issue_low = {1'b0, issue_count[COUNT_BITS-1:0]} + {1'b0, issue_inc};
  assign issue_high = issue_count[31:COUNT_BITS] + (32-COUNT_BITS)'(issue_low[COUNT_BITS]);
  assign issue_full = issue_low[COUNT_BITS] & (&issue_count[31:COUNT_BITS]);
  assign late_load = rst | register_write[LATE_COUNT] | (|late_inc_q);
  assign issue_load = rst | register_write[ISSUE_COUNT] | (|issue_q);

  pgen_clock_gate u_late_gate (
    .clk(clk),
    .enable(late_load),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  pgen_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_load),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge late_clk) begin
    if (rst || register_write[LATE_COUNT]) begin
      late_count <= 32'd0;
    end else if (late_full) begin
      late_count <= 32'hFFFF_FFFF;
    end else begin
      late_count <= {late_high, late_low[1:0]};
    end
  end

  always_ff @(posedge issue_clk) begin
    if (rst || register_write[ISSUE_COUNT]) begin
      issue_count <= 32'd0;
    end else if (issue_full) begin
      issue_count <= 32'hFFFF_FFFF;
    end else begin
      issue_count <= {issue_high, issue_low[COUNT_BITS-1:0]};
    end
  end

  // status, registered where it arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      status_running <= 1'b0;
      status_fifo_empty <= 1'b1;
      status_fifo_idle <= 1'b0;
      status_occupancy <= '0;
      status_enabled <= '0;
    end else begin
      status_running <= running;
      status_fifo_empty <= fifo_empty;
      status_fifo_idle <= fifo_idle;
      status_occupancy <= occupancy;
      status_enabled <= enabled_mask;
    end
  end

endmodule
