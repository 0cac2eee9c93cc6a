// -----------------------------------------------------------------------------
// trellis_back_step.sv
// One survivor word traced back for every state code
// -----------------------------------------------------------------------------

module trellis_back_step
  import cloncurry_sova_pkg::*;
(
  input  logic [STATES-1:0]           decision_intermediate,
  input  logic [STATES-1:0]           decision_final,
  input  logic [STATES*DIFF_BITS-1:0] difference_intermediate,
  input  logic [STATES*DIFF_BITS-1:0] difference_final,
  output logic [15:0][3:0]            previous_state,
  output logic [15:0][3:0]            final_competitor_state,
  output logic [15:0][DIFF_BITS-1:0]  final_competitor_difference,
  output logic [15:0][3:0]            intermediate_competitor_state,
  output logic [15:0][DIFF_BITS-1:0]  intermediate_competitor_difference
);

  localparam logic [DIFF_BITS-1:0] NO_COMPETITOR = '1;

  // ---------------------------------------------------------------------------
  // Decisions and differences by state code
  // ---------------------------------------------------------------------------

  // States whose two oldest bits differ have one predecessor, so their
  // decision is the oldest bit and they start no competitor. Codes outside
  // the trellis get the same constants, which keeps every tracer defined.
  logic [15:0]                 code_decision_intermediate;
  logic [15:0]                 code_decision_final;
  logic [15:0][DIFF_BITS-1:0]  code_difference_intermediate;
  logic [15:0][DIFF_BITS-1:0]  code_difference_final;

  for (genvar code = 0; code < 16; code++) begin : g_code
    localparam int  INDEX  = state_index(4'(code));
    localparam bit  OLDEST = code[3];
    localparam bit  SINGLE = (INDEX == STATES) || (code[3] != code[2]);

    if (SINGLE) begin : g_single
      assign code_decision_intermediate[code]   = OLDEST;
      assign code_decision_final[code]          = OLDEST;
      assign code_difference_intermediate[code] = NO_COMPETITOR;
      assign code_difference_final[code]        = NO_COMPETITOR;
    end else begin : g_pair
      assign code_decision_intermediate[code]   = decision_intermediate[INDEX];
      assign code_decision_final[code]          = decision_final[INDEX];
      assign code_difference_intermediate[code] = difference_intermediate[DIFF_BITS*INDEX +: DIFF_BITS];
      assign code_difference_final[code]        = difference_final[DIFF_BITS*INDEX +: DIFF_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Path and competitor states one word back
  // ---------------------------------------------------------------------------

  for (genvar code = 0; code < 16; code++) begin : g_step
    localparam logic [3:0] CHOICE_ZERO = {1'b0, 3'(code >> 1)};
    localparam logic [3:0] CHOICE_ONE  = {1'b1, 3'(code >> 1)};
    localparam logic [1:0] KEPT_BITS   = 2'(code >> 2);

    logic chosen;
    logic chosen_intermediate;
    logic other_intermediate;

    assign chosen              = code_decision_final[code];
    assign chosen_intermediate = chosen ? code_decision_intermediate[CHOICE_ONE] : code_decision_intermediate[CHOICE_ZERO];
    assign other_intermediate  = chosen ? code_decision_intermediate[CHOICE_ZERO] : code_decision_intermediate[CHOICE_ONE];

    assign previous_state[code]                     = {chosen_intermediate, chosen, KEPT_BITS};
    assign final_competitor_state[code]             = {other_intermediate, ~chosen, KEPT_BITS};
    assign final_competitor_difference[code]        = code_difference_final[code];
    assign intermediate_competitor_state[code]      = {~chosen_intermediate, chosen, KEPT_BITS};
    assign intermediate_competitor_difference[code] = chosen ? code_difference_intermediate[CHOICE_ONE] : code_difference_intermediate[CHOICE_ZERO];
  end

endmodule
