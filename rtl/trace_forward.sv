// -----------------------------------------------------------------------------
// trace_forward.sv
// Trace-forward tags giving each segment's traceback start state
// -----------------------------------------------------------------------------

module trace_forward
  import cloncurry_sova_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              start,
  input  logic              update,
  input  logic              finish,
  input  logic [STATES-1:0] decision_intermediate,
  input  logic [STATES-1:0] decision_final,
  input  logic [3:0]        best_state,
  output logic [3:0]        start_state
);

  // ---------------------------------------------------------------------------
  // Survivor of every state one word back
  // ---------------------------------------------------------------------------

  logic [15:0][3:0] previous_state;

  trellis_back_step u_trellis_back_step (
    .decision_intermediate              (decision_intermediate),
    .decision_final                     (decision_final),
    .difference_intermediate            ('0),
    .difference_final                   ('0),
    .previous_state                     (previous_state),
    .final_competitor_state             (),
    .final_competitor_difference        (),
    .intermediate_competitor_state      (),
    .intermediate_competitor_difference ()
  );

  // ---------------------------------------------------------------------------
  // Tag update
  // ---------------------------------------------------------------------------

  logic [STATES-1:0][3:0] tag;
  logic [STATES-1:0][3:0] tag_next;

  function automatic logic [3:0] tag_of_code(input logic [STATES-1:0][3:0] tags, input logic [3:0] code);
    tag_of_code = '0;
    for (int i = 0; i < STATES; i++) begin
      if (code == state_code(i)) begin
        tag_of_code = tags[i];
      end
    end
  endfunction

  for (genvar i = 0; i < STATES; i++) begin : g_tag
    assign tag_next[i] = tag_of_code(tag, previous_state[state_code(i)]);
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | update),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Tags hold state codes, so the start state goes to the tracers as it is.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int i = 0; i < STATES; i++) begin
        tag[i] <= state_code(i);
      end
    end else begin
      tag <= tag_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      start_state <= tag_next[best_state];
    end
  end

endmodule
