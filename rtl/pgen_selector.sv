module pgen_selector
  import pgen_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [SOURCES-1:0] offer,
  input  logic [SOURCES-1:0][19:0] offer_rank,
  input  logic grant_allow,

  output logic grant_valid,
  output logic [3:0] grant_source,

  input  logic [SOURCES-1:0] engine_enabled,
  input  logic [SOURCES-1:0] engine_refused,
  input  logic [SOURCES-1:0] engine_clamped,
  input  logic [SOURCES-1:0] engine_drift_limit,
  output logic [SOURCES-1:0] enabled_mask,
  output logic param_refused,
  output logic tap_clamped,
  output logic drift_limit
);

  typedef struct packed {
    logic [19:0] rank;
    logic [3:0] source;
  } candidate_t;

  localparam int CANDIDATE_BITS = $bits(candidate_t);
  localparam int GROUPS = SOURCES / 4;

  // earliest of four by rank, the lower position on equal ranks
  function automatic logic [3:0] earliest_of_four(input logic [3:0] valid, input candidate_t [3:0] candidate);
    logic [3:0][3:0] ahead;
    logic [3:0] wins;
    ahead = '1;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        ahead[i][j] = candidate[i].rank <= candidate[j].rank;
        ahead[j][i] = !ahead[i][j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      wins[i] = valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          wins[i] = wins[i] && (!valid[j] || ahead[i][j]);
        end
      end
    end
    return wins;
  endfunction

  function automatic candidate_t pick(input logic [3:0] wins, input candidate_t [3:0] candidate);
    candidate_t chosen;
    chosen = '0;
    for (int i = 0; i < 4; i++) begin
      chosen = chosen | (candidate_t'({CANDIDATE_BITS{wins[i]}}) & candidate[i]);
    end
    return chosen;
  endfunction

  // stage 1: four groups of four engines
  // The engine granted in this cycle is masked here, because its offer
  // register only drops in the next cycle.
  logic [SOURCES-1:0] granted_now;
  logic [SOURCES-1:0] offered;
  candidate_t [SOURCES-1:0] candidate;

  assign granted_now = grant_valid ? (SOURCES'(1) << grant_source) : '0;
  assign offered = offer & ~granted_now;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      candidate[i].rank = offer_rank[i];
      candidate[i].source = 4'(i);
    end
  end

  logic [GROUPS-1:0] group_valid;
  candidate_t [GROUPS-1:0] group_choice;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_choice[g] <= pick(earliest_of_four(offered[4*g +: 4], candidate[4*g +: 4]), candidate[4*g +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_valid[g] <= |offered[4*g +: 4];
      end
    end
  end

  // stage 2: final choice and grant
  // A winner equal to the current grant comes from a snapshot taken before
  // that grant was known, so it is dropped and this cycle grants nothing.
  logic [3:0] final_wins;
  candidate_t final_choice;
  logic final_valid;
  logic repeated;
  logic grant_next;

  assign final_wins = earliest_of_four(group_valid, group_choice);
  assign final_choice = pick(final_wins, group_choice);
  assign final_valid = |group_valid;
  assign repeated = grant_valid && (final_choice.source == grant_source);
  assign grant_next = final_valid && !repeated && grant_allow;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_source <= 4'd0;
    end else begin
      grant_valid <= grant_next;
      if (grant_next) begin
        grant_source <= final_choice.source;
      end
    end
  end

  // status from the engines
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled_mask <= '0;
      param_refused <= 1'b0;
      tap_clamped <= 1'b0;
      drift_limit <= 1'b0;
    end else begin
      enabled_mask <= engine_enabled;
      param_refused <= |engine_refused;
      tap_clamped <= |engine_clamped;
      drift_limit <= |engine_drift_limit;
    end
  end

endmodule
