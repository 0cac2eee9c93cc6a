// -----------------------------------------------------------------------------
// branch_metric.sv
// Squared-error branch metrics, two-step sums and differences
// -----------------------------------------------------------------------------

module branch_metric
  import cloncurry_sova_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [7:0]                                 sample_0,
  input  logic [7:0]                                 sample_1,
  input  logic                                       sample_sync,
  output logic                                       step_valid,
  output logic                                       step_sync,
  output logic [STATES-1:0][1:0][1:0][BRANCH_BITS:0] branch_sum,
  output logic [STATES-1:0][BRANCH_BITS:0]           intermediate_branch_difference,
  output logic [STATES-1:0][1:0][BRANCH_BITS+1:0]    final_branch_difference
);

  // ---------------------------------------------------------------------------
  // Trellis tables
  // ---------------------------------------------------------------------------

  localparam int LEVELS = 9;

  // Ideal sample level (0 to 8) of five bits, oldest bit at [4]
  function automatic int target_level(logic [4:0] bits);
    return int'(bits[4]) + 2 * (int'(bits[3]) + int'(bits[2]) + int'(bits[1])) + int'(bits[0]);
  endfunction

  // Error against the target 28 * level - 112, squared, scaled by 1/32, saturated
  function automatic logic [BRANCH_BITS-1:0] squared_error(logic [7:0] sample, int level);
    logic signed [8:0] error;
    logic        [7:0] magnitude;
    logic       [11:0] square;
    error     = $signed({sample[7], sample}) - 9'(28 * level - 112);
    magnitude = error[8] ? 8'(-error) : error[7:0];
    square    = {6'd0, magnitude[5:0]} * {6'd0, magnitude[5:0]};
    if (magnitude >= 8'd46) begin
      return '1;
    end
    return square[10:5];
  endfunction

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [7:0] port_sample_0;
  logic [7:0] port_sample_1;
  logic       port_valid;
  logic       port_sync;

  always_ff @(posedge clk) begin
    port_sample_0 <= sample_0;
    port_sample_1 <= sample_1;
  end

  // Valid from the first edge after reset release, which takes step 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sync  <= 1'b0;
    end else begin
      port_valid <= 1'b1;
      port_sync  <= sample_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Squared errors
  // ---------------------------------------------------------------------------

  logic [LEVELS-1:0][BRANCH_BITS-1:0] error_0;
  logic [LEVELS-1:0][BRANCH_BITS-1:0] error_1;
  logic                               error_valid;
  logic                               error_sync;

  // Invalid steps get zero metrics, so the path metrics stay at 0 until step 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_0     <= '0;
      error_1     <= '0;
      error_valid <= 1'b0;
      error_sync  <= 1'b0;
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        error_0[level] <= port_valid ? squared_error(port_sample_0, level) : '0;
        error_1[level] <= port_valid ? squared_error(port_sample_1, level) : '0;
      end
      error_valid <= port_valid;
      error_sync  <= port_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Two-step sums, by middle state and the outer bits
  // ---------------------------------------------------------------------------

  logic [STATES-1:0][1:0][1:0][BRANCH_BITS:0] sum;

  for (genvar middle = 0; middle < STATES; middle++) begin : g_sum_middle
    for (genvar older = 0; older < 2; older++) begin : g_sum_older
      for (genvar newer = 0; newer < 2; newer++) begin : g_sum_newer
        localparam logic [3:0] CODE = state_code(middle);
        localparam int FIRST  = state_index({1'(older), CODE[3:1]});
        localparam int LAST   = state_index({CODE[2:0], 1'(newer)});
        localparam int LEVEL_0 = target_level({1'(older), CODE});
        localparam int LEVEL_1 = target_level({CODE, 1'(newer)});
        if (FIRST < STATES && LAST < STATES) begin : g_branch
          assign sum[middle][older][newer] = {1'b0, error_0[LEVEL_0]} + {1'b0, error_1[LEVEL_1]};
        end else begin : g_none
          assign sum[middle][older][newer] = '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Differences, candidate with oldest bit 1 minus oldest bit 0
  // ---------------------------------------------------------------------------

  logic [STATES-1:0][BRANCH_BITS:0]        intermediate_difference;
  logic [STATES-1:0][1:0][BRANCH_BITS+1:0] final_difference;

  // Intermediate step, at the middle state; the final branch cancels
  for (genvar middle = 0; middle < STATES; middle++) begin : g_intermediate
    localparam logic [3:0] CODE = state_code(middle);
    if (has_two_predecessors(middle)) begin : g_compare
      localparam int LEVEL_OLDER_0 = target_level({1'b0, CODE});
      localparam int LEVEL_OLDER_1 = target_level({1'b1, CODE});
      assign intermediate_difference[middle] = {1'b0, error_0[LEVEL_OLDER_1]} - {1'b0, error_0[LEVEL_OLDER_0]};
    end else begin : g_single
      assign intermediate_difference[middle] = '0;
    end
  end

  // Final step, at the last state, for either intermediate decision of the
  // middle state that has two predecessors
  for (genvar last = 0; last < STATES; last++) begin : g_final
    localparam logic [3:0] CODE     = state_code(last);
    localparam int         MIDDLE_0 = state_index({1'b0, CODE[3:1]});
    localparam int         MIDDLE_1 = state_index({1'b1, CODE[3:1]});
    for (genvar decision = 0; decision < 2; decision++) begin : g_decision
      if (MIDDLE_0 < STATES && MIDDLE_1 < STATES) begin : g_compare
        localparam int OLDER_0 = has_two_predecessors(MIDDLE_0) ? decision : single_older_bit(MIDDLE_0);
        localparam int OLDER_1 = has_two_predecessors(MIDDLE_1) ? decision : single_older_bit(MIDDLE_1);
        assign final_difference[last][decision] = {1'b0, sum[MIDDLE_1][OLDER_1][CODE[0]]} -
                                                  {1'b0, sum[MIDDLE_0][OLDER_0][CODE[0]]};
      end else begin : g_single
        assign final_difference[last][decision] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_sum                     <= '0;
      intermediate_branch_difference <= '0;
      final_branch_difference        <= '0;
      step_valid                     <= 1'b0;
      step_sync                      <= 1'b0;
    end else begin
      branch_sum                     <= sum;
      intermediate_branch_difference <= intermediate_difference;
      final_branch_difference        <= final_difference;
      step_valid                     <= error_valid;
      step_sync                      <= error_sync;
    end
  end

endmodule
