module pgen_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        core_ack_level,
  input  logic [31:0] core_rdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_req_level,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata
);

  logic ack_seen;
  logic launch;
  logic finish;
  logic held_clk;

  pgen_sync #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk(clk_cfg),
    .d(core_ack_level),
    .q(ack_seen)
  );

  // a new request waits until the core has dropped the previous acknowledge
  assign launch = cfg_req & ~cfg_req_level & ~cfg_ack & ~ack_seen;
  assign finish = cfg_req & cfg_req_level & ~cfg_ack & ack_seen;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_req_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (!cfg_req) begin
        cfg_req_level <= 1'b0;
        cfg_ack <= 1'b0;
      end else begin
        if (launch) begin
          cfg_req_level <= 1'b1;
        end
        if (finish) begin
          cfg_ack <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_rdata <= 32'd0;
    end else if (finish) begin
      cfg_rdata <= core_rdata;
    end
  end

  // held access, stable while the request level is high and never reset,
  // so that a reset cannot change an access the core may still take
  pgen_clock_gate u_held_gate (
    .clk(clk_cfg),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we <= cfg_we;
    held_addr <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

endmodule
