// -----------------------------------------------------------------------------
// tracer_array.sv
// Path state and competitor tracers, one word per step
// -----------------------------------------------------------------------------

module tracer_array
  import cloncurry_sova_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic                          step,
  input  logic [3:0]                    load_path_state,
  input  logic [U-1:0][3:0]             load_tracer_state,
  input  logic [U-1:0][DIFF_BITS-1:0]   load_tracer_difference,
  input  logic [STATES-1:0]             decision_intermediate,
  input  logic [STATES-1:0]             decision_final,
  input  logic [STATES*DIFF_BITS-1:0]   difference_intermediate,
  input  logic [STATES*DIFF_BITS-1:0]   difference_final,
  output logic [3:0]                    path_state,
  output logic [U-1:0][3:0]             tracer_state,
  output logic [U-1:0][DIFF_BITS-1:0]   tracer_difference
);

  // ---------------------------------------------------------------------------
  // Word table
  // ---------------------------------------------------------------------------

  logic [15:0][3:0]           previous_state;
  logic [15:0][3:0]           final_competitor_state;
  logic [15:0][DIFF_BITS-1:0] final_competitor_difference;
  logic [15:0][3:0]           intermediate_competitor_state;
  logic [15:0][DIFF_BITS-1:0] intermediate_competitor_difference;

  trellis_back_step u_trellis_back_step (
    .decision_intermediate              (decision_intermediate),
    .decision_final                     (decision_final),
    .difference_intermediate            (difference_intermediate),
    .difference_final                   (difference_final),
    .previous_state                     (previous_state),
    .final_competitor_state             (final_competitor_state),
    .final_competitor_difference        (final_competitor_difference),
    .intermediate_competitor_state      (intermediate_competitor_state),
    .intermediate_competitor_difference (intermediate_competitor_difference)
  );

  // ---------------------------------------------------------------------------
  // Next path and tracers
  // ---------------------------------------------------------------------------

  // Tracers 2j and 2j+1 form stage j. The final competitor of the current
  // word enters as tracer 0 and the intermediate one as tracer 1, both
  // already one word back, and the oldest stage falls off the end.
  logic [3:0]                  path_state_next;
  logic [U-1:0][3:0]           tracer_state_next;
  logic [U-1:0][DIFF_BITS-1:0] tracer_difference_next;

  assign path_state_next           = previous_state[path_state];
  assign tracer_state_next[0]      = final_competitor_state[path_state];
  assign tracer_difference_next[0] = final_competitor_difference[path_state];
  assign tracer_state_next[1]      = intermediate_competitor_state[path_state];
  assign tracer_difference_next[1] = intermediate_competitor_difference[path_state];

  for (genvar i = 2; i < U; i++) begin : g_shift
    assign tracer_state_next[i]      = previous_state[tracer_state[i-2]];
    assign tracer_difference_next[i] = tracer_difference[i-2];
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | step),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      path_state        <= load_path_state;
      tracer_state      <= load_tracer_state;
      tracer_difference <= load_tracer_difference;
    end else begin
      path_state        <= path_state_next;
      tracer_state      <= tracer_state_next;
      tracer_difference <= tracer_difference_next;
    end
  end

endmodule
