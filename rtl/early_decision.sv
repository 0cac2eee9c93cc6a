// -----------------------------------------------------------------------------
// early_decision.sv
// Best-state pick and register-exchange early bits
// -----------------------------------------------------------------------------

module early_decision
  import cloncurry_sova_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [STATES-1:0][METRIC_BITS-1:0] metric_copy,
  input  logic                               exchange_valid,
  input  logic [STATES-1:0]                  exchange_decision_intermediate,
  input  logic [STATES-1:0]                  exchange_decision_final,
  output logic [3:0]                         best_state,
  output logic [1:0]                         early_bits,
  output logic                               early_valid
);

  // ---------------------------------------------------------------------------
  // Modulo compare
  // ---------------------------------------------------------------------------

  // The higher-indexed side wins only when its metric is strictly smaller
  // in the modulo order.
  function automatic logic higher_wins(logic [METRIC_BITS-1:0] lower, logic [METRIC_BITS-1:0] higher);
    logic [METRIC_BITS-1:0] difference;
    difference = higher - lower;
    return difference[METRIC_BITS-1];
  endfunction

  // ---------------------------------------------------------------------------
  // Best state, first stage: ten metrics down to three
  // ---------------------------------------------------------------------------

  localparam int PAIRS      = STATES / 2;
  localparam int FINALISTS  = 3;

  logic [PAIRS-1:0][METRIC_BITS-1:0] pair_metric;
  logic [PAIRS-1:0][3:0]             pair_index;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic higher;
    assign higher            = higher_wins(metric_copy[2*pair], metric_copy[2*pair+1]);
    assign pair_metric[pair] = higher ? metric_copy[2*pair+1] : metric_copy[2*pair];
    assign pair_index[pair]  = higher ? 4'(2*pair+1) : 4'(2*pair);
  end

  logic [FINALISTS-1:0][METRIC_BITS-1:0] finalist_metric;
  logic [FINALISTS-1:0][3:0]             finalist_index;
  logic [FINALISTS-1:0][METRIC_BITS-1:0] finalist_metric_next;
  logic [FINALISTS-1:0][3:0]             finalist_index_next;

  for (genvar finalist = 0; finalist < 2; finalist++) begin : g_quad
    logic higher;
    assign higher                         = higher_wins(pair_metric[2*finalist], pair_metric[2*finalist+1]);
    assign finalist_metric_next[finalist] = higher ? pair_metric[2*finalist+1] : pair_metric[2*finalist];
    assign finalist_index_next[finalist]  = higher ? pair_index[2*finalist+1] : pair_index[2*finalist];
  end

  assign finalist_metric_next[2] = pair_metric[4];
  assign finalist_index_next[2]  = pair_index[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finalist_metric <= '0;
      finalist_index  <= '0;
    end else begin
      finalist_metric <= finalist_metric_next;
      finalist_index  <= finalist_index_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Best state, second stage
  // ---------------------------------------------------------------------------

  logic                   lead_higher;
  logic [METRIC_BITS-1:0] lead_metric;
  logic [3:0]             lead_index;
  logic [3:0]             best_state_next;

  assign lead_higher     = higher_wins(finalist_metric[0], finalist_metric[1]);
  assign lead_metric     = lead_higher ? finalist_metric[1] : finalist_metric[0];
  assign lead_index      = lead_higher ? finalist_index[1] : finalist_index[0];
  assign best_state_next = higher_wins(lead_metric, finalist_metric[2]) ? finalist_index[2] : lead_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= '0;
    end else begin
      best_state <= best_state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Register exchange
  // ---------------------------------------------------------------------------

  // Each state holds its survivor's bits of the two steps before its own
  // four bits, earlier bit at [0].
  logic [STATES-1:0][1:0] older_step;
  logic [STATES-1:0][1:0] newer_step;
  logic [STATES-1:0][1:0] older_step_next;
  logic [STATES-1:0][1:0] newer_step_next;

  for (genvar last = 0; last < STATES; last++) begin : g_exchange
    localparam logic [3:0] CODE     = state_code(last);
    localparam int         MIDDLE_0 = state_index({1'b0, CODE[3:1]});
    localparam int         MIDDLE_1 = state_index({1'b1, CODE[3:1]});
    logic [1:0][1:0] survivor_older;
    logic [1:0]      survivor_intermediate;
    logic            survivor_final;

    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int MIDDLE = side ? MIDDLE_1 : MIDDLE_0;
      if (MIDDLE < STATES) begin : g_branch
        localparam int FIRST_0 = state_index(predecessor_code(MIDDLE, 0));
        localparam int FIRST_1 = state_index(predecessor_code(MIDDLE, 1));
        assign survivor_intermediate[side] = exchange_decision_intermediate[MIDDLE];
        if (FIRST_0 < STATES && FIRST_1 < STATES) begin : g_two
          assign survivor_older[side] = exchange_decision_intermediate[MIDDLE] ? newer_step[FIRST_1] :
                                                                                  newer_step[FIRST_0];
        end else begin : g_one
          assign survivor_older[side] = newer_step[(FIRST_0 < STATES) ? FIRST_0 : FIRST_1];
        end
      end else begin : g_none
        assign survivor_intermediate[side] = 1'b0;
        assign survivor_older[side]        = '0;
      end
    end

    assign survivor_final        = exchange_decision_final[last];
    assign older_step_next[last] = survivor_older[survivor_final];
    assign newer_step_next[last] = {survivor_final, survivor_intermediate[survivor_final]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_step <= '0;
      newer_step <= '0;
    end else begin
      older_step <= older_step_next;
      newer_step <= newer_step_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Early output
  // ---------------------------------------------------------------------------

  // Early bits of a step need the best state three steps later, so the first
  // three window outputs are dropped. Valid never falls between resets, so a
  // delay line counts them.
  logic       window_valid;
  logic [2:0] window_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid   <= 1'b0;
      window_history <= '0;
      early_valid    <= 1'b0;
    end else begin
      window_valid   <= exchange_valid;
      window_history <= {window_history[1:0], window_valid};
      early_valid    <= window_history[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_bits <= '0;
    end else begin
      early_bits <= older_step[best_state];
    end
  end

endmodule
