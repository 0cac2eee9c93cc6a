// -----------------------------------------------------------------------------
// add_compare_select.sv
// Radix-4 add-compare-select for the ten-state trellis
// -----------------------------------------------------------------------------

module add_compare_select
  import cloncurry_sova_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       step_valid,
  input  logic                                       step_sync,
  input  logic [STATES-1:0][1:0][1:0][BRANCH_BITS:0] branch_sum,
  input  logic [STATES-1:0][BRANCH_BITS:0]           intermediate_branch_difference,
  input  logic [STATES-1:0][1:0][BRANCH_BITS+1:0]    final_branch_difference,
  output logic [STATES-1:0][METRIC_BITS-1:0]         metric_copy,
  output logic                                       exchange_valid,
  output logic [STATES-1:0]                          exchange_decision_intermediate,
  output logic [STATES-1:0]                          exchange_decision_final,
  output logic                                       word_valid,
  output logic                                       word_sync,
  output logic [STATES-1:0]                          word_decision_intermediate,
  output logic [STATES-1:0]                          word_decision_final,
  output logic [STATES*DIFF_BITS-1:0]                word_difference_intermediate,
  output logic [STATES*DIFF_BITS-1:0]                word_difference_final
);

  // ---------------------------------------------------------------------------
  // Difference magnitude
  // ---------------------------------------------------------------------------

  function automatic logic [DIFF_BITS-1:0] saturated_magnitude(logic [METRIC_BITS-1:0] difference);
    logic [METRIC_BITS-1:0] magnitude;
    magnitude = difference[METRIC_BITS-1] ? -difference : difference;
    if (magnitude > METRIC_BITS'(2 ** DIFF_BITS - 1)) begin
      return '1;
    end
    return magnitude[DIFF_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Candidates, by middle state and the outer bits
  // ---------------------------------------------------------------------------

  logic [STATES-1:0][METRIC_BITS-1:0]           path_metric;
  logic [STATES-1:0][1:0][1:0][METRIC_BITS-1:0] candidate;

  for (genvar middle = 0; middle < STATES; middle++) begin : g_candidate_middle
    for (genvar older = 0; older < 2; older++) begin : g_candidate_older
      for (genvar newer = 0; newer < 2; newer++) begin : g_candidate_newer
        localparam logic [3:0] CODE  = state_code(middle);
        localparam int         FIRST = state_index({1'(older), CODE[3:1]});
        localparam int         LAST  = state_index({CODE[2:0], 1'(newer)});
        if (FIRST < STATES && LAST < STATES) begin : g_branch
          assign candidate[middle][older][newer] = path_metric[FIRST] +
                                                   METRIC_BITS'(branch_sum[middle][older][newer]);
        end else begin : g_none
          assign candidate[middle][older][newer] = '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compares, candidate with oldest bit 1 minus oldest bit 0
  // ---------------------------------------------------------------------------

  // A negative compare means the oldest bit 1 wins; equal candidates keep 0.
  logic [STATES-1:0][METRIC_BITS-1:0]      intermediate_compare;
  logic [STATES-1:0]                       intermediate_decision;
  logic [STATES-1:0][1:0][METRIC_BITS-1:0] final_compare;
  logic [STATES-1:0]                       final_decision;

  // Intermediate step
  for (genvar middle = 0; middle < STATES; middle++) begin : g_intermediate
    localparam logic [3:0] CODE = state_code(middle);
    if (has_two_predecessors(middle)) begin : g_compare
      localparam int FIRST_0 = state_index({1'b0, CODE[3:1]});
      localparam int FIRST_1 = state_index({1'b1, CODE[3:1]});
      assign intermediate_compare[middle]  = path_metric[FIRST_1] - path_metric[FIRST_0] +
                                             METRIC_BITS'($signed(intermediate_branch_difference[middle]));
      assign intermediate_decision[middle] = intermediate_compare[middle][METRIC_BITS-1];
    end else begin : g_single
      assign intermediate_compare[middle]  = '0;
      assign intermediate_decision[middle] = 1'(single_older_bit(middle));
    end
  end

  // Final step, one compare for each intermediate decision of the middle
  // state with two predecessors, chosen by that decision
  for (genvar last = 0; last < STATES; last++) begin : g_final
    localparam logic [3:0] CODE     = state_code(last);
    localparam int         MIDDLE_0 = state_index({1'b0, CODE[3:1]});
    localparam int         MIDDLE_1 = state_index({1'b1, CODE[3:1]});
    if (MIDDLE_0 < STATES && MIDDLE_1 < STATES) begin : g_compare
      localparam int CHOSEN = has_two_predecessors(MIDDLE_0) ? MIDDLE_0 : MIDDLE_1;
      for (genvar decision = 0; decision < 2; decision++) begin : g_decision
        localparam int OLDER_0 = has_two_predecessors(MIDDLE_0) ? decision : single_older_bit(MIDDLE_0);
        localparam int OLDER_1 = has_two_predecessors(MIDDLE_1) ? decision : single_older_bit(MIDDLE_1);
        localparam int FIRST_0 = state_index(predecessor_code(MIDDLE_0, OLDER_0));
        localparam int FIRST_1 = state_index(predecessor_code(MIDDLE_1, OLDER_1));
        assign final_compare[last][decision] = path_metric[FIRST_1] - path_metric[FIRST_0] +
                                               METRIC_BITS'($signed(final_branch_difference[last][decision]));
      end
      assign final_decision[last] = intermediate_decision[CHOSEN] ? final_compare[last][1][METRIC_BITS-1] :
                                                                    final_compare[last][0][METRIC_BITS-1];
    end else begin : g_single
      assign final_compare[last]  = '0;
      assign final_decision[last] = 1'(single_older_bit(last));
    end
  end

  // ---------------------------------------------------------------------------
  // Select and metric registers
  // ---------------------------------------------------------------------------

  // Intermediate survivor of each middle state, plus the final branch
  logic [STATES-1:0][1:0][METRIC_BITS-1:0] survivor;
  logic [STATES-1:0][METRIC_BITS-1:0]      path_metric_next;

  for (genvar middle = 0; middle < STATES; middle++) begin : g_survivor
    for (genvar newer = 0; newer < 2; newer++) begin : g_survivor_newer
      assign survivor[middle][newer] = intermediate_decision[middle] ? candidate[middle][1][newer] :
                                                                       candidate[middle][0][newer];
    end
  end

  for (genvar last = 0; last < STATES; last++) begin : g_select
    localparam logic [3:0] CODE     = state_code(last);
    localparam int         MIDDLE_0 = state_index({1'b0, CODE[3:1]});
    localparam int         MIDDLE_1 = state_index({1'b1, CODE[3:1]});
    if (MIDDLE_0 < STATES && MIDDLE_1 < STATES) begin : g_three
      assign path_metric_next[last] = final_decision[last] ? survivor[MIDDLE_1][CODE[0]] :
                                                             survivor[MIDDLE_0][CODE[0]];
    end else begin : g_two
      localparam int MIDDLE = (MIDDLE_0 < STATES) ? MIDDLE_0 : MIDDLE_1;
      assign path_metric_next[last] = survivor[MIDDLE][CODE[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
    end else begin
      path_metric <= path_metric_next;
    end
  end

  // The copy has no reset, so synthesis keeps it apart from the loop
  // registers, whose load must stay small.
  always_ff @(posedge clk) begin
    metric_copy <= path_metric_next;
  end

  // ---------------------------------------------------------------------------
  // Compare registers
  // ---------------------------------------------------------------------------

  logic [STATES-1:0][METRIC_BITS-1:0]      intermediate_compare_held;
  logic [STATES-1:0][1:0][METRIC_BITS-1:0] final_compare_held;
  logic [STATES-1:0]                       intermediate_decision_held;
  logic [STATES-1:0]                       final_decision_held;
  logic                                    compare_valid;
  logic                                    compare_sync;

  always_ff @(posedge clk) begin
    intermediate_compare_held  <= intermediate_compare;
    final_compare_held         <= final_compare;
    intermediate_decision_held <= intermediate_decision;
    final_decision_held        <= final_decision;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_sync  <= 1'b0;
    end else begin
      compare_valid <= step_valid;
      compare_sync  <= step_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Metric differences
  // ---------------------------------------------------------------------------

  logic [STATES*DIFF_BITS-1:0] intermediate_difference;
  logic [STATES*DIFF_BITS-1:0] final_difference;

  for (genvar middle = 0; middle < STATES; middle++) begin : g_intermediate_difference
    if (has_two_predecessors(middle)) begin : g_compare
      assign intermediate_difference[DIFF_BITS*middle +: DIFF_BITS] =
        saturated_magnitude(intermediate_compare_held[middle]);
    end else begin : g_single
      assign intermediate_difference[DIFF_BITS*middle +: DIFF_BITS] = '1;
    end
  end

  for (genvar last = 0; last < STATES; last++) begin : g_final_difference
    localparam logic [3:0] CODE     = state_code(last);
    localparam int         MIDDLE_0 = state_index({1'b0, CODE[3:1]});
    localparam int         MIDDLE_1 = state_index({1'b1, CODE[3:1]});
    if (MIDDLE_0 < STATES && MIDDLE_1 < STATES) begin : g_compare
      localparam int CHOSEN = has_two_predecessors(MIDDLE_0) ? MIDDLE_0 : MIDDLE_1;
      logic [METRIC_BITS-1:0] chosen_compare;
      assign chosen_compare = intermediate_decision_held[CHOSEN] ? final_compare_held[last][1] :
                                                                   final_compare_held[last][0];
      assign final_difference[DIFF_BITS*last +: DIFF_BITS] = saturated_magnitude(chosen_compare);
    end else begin : g_single
      assign final_difference[DIFF_BITS*last +: DIFF_BITS] = '1;
    end
  end

  logic [STATES*DIFF_BITS-1:0] exchange_difference_intermediate;
  logic [STATES*DIFF_BITS-1:0] exchange_difference_final;
  logic                        exchange_sync;

  always_ff @(posedge clk) begin
    exchange_decision_intermediate   <= intermediate_decision_held;
    exchange_decision_final          <= final_decision_held;
    exchange_difference_intermediate <= intermediate_difference;
    exchange_difference_final        <= final_difference;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange_valid <= 1'b0;
      exchange_sync  <= 1'b0;
    end else begin
      exchange_valid <= compare_valid;
      exchange_sync  <= compare_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Word bus
  // ---------------------------------------------------------------------------

  // One more stage, so the word meets the best state of its own step
  always_ff @(posedge clk) begin
    word_decision_intermediate   <= exchange_decision_intermediate;
    word_decision_final          <= exchange_decision_final;
    word_difference_intermediate <= exchange_difference_intermediate;
    word_difference_final        <= exchange_difference_final;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sync  <= 1'b0;
    end else begin
      word_valid <= exchange_valid;
      word_sync  <= exchange_sync;
    end
  end

endmodule
