// -----------------------------------------------------------------------------
// reliability_update.sv
// Decoder traceback, competitor tracers and reliability minimum
// -----------------------------------------------------------------------------

module reliability_update
  import cloncurry_sova_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        decode_load,
  input  logic                        decode_valid,
  input  logic [127:0]                decode_word,
  input  logic [3:0]                  preroll_path_state,
  input  logic [U-1:0][3:0]           preroll_tracer_state,
  input  logic [U-1:0][DIFF_BITS-1:0] preroll_tracer_difference,
  output logic                        decoded_valid,
  output logic [9:0]                  decoded_step,
  output logic [1:0]                  decoded_bits,
  output logic [DIFF_BITS-1:0]        decoded_reliability_0,
  output logic [DIFF_BITS-1:0]        decoded_reliability_1,
  output logic [5:0]                  decoded_position,
  output logic                        decoded_framed,
  output logic                        decoded_restart
);

  localparam logic [DIFF_BITS-1:0] NO_COMPETITOR = '1;

  // ---------------------------------------------------------------------------
  // Traceback and tracers
  // ---------------------------------------------------------------------------

  logic [3:0]                  path_state;
  logic [U-1:0][3:0]           tracer_state;
  logic [U-1:0][DIFF_BITS-1:0] tracer_difference;

  tracer_array u_tracer_array (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .load                    (decode_load),
    .step                    (decode_valid),
    .load_path_state         (preroll_path_state),
    .load_tracer_state       (preroll_tracer_state),
    .load_tracer_difference  (preroll_tracer_difference),
    .decision_intermediate   (decode_word[WORD_DECISION_INTERMEDIATE +: STATES]),
    .decision_final          (decode_word[WORD_DECISION_FINAL +: STATES]),
    .difference_intermediate (decode_word[WORD_DIFF_INTERMEDIATE +: STATES*DIFF_BITS]),
    .difference_final        (decode_word[WORD_DIFF_FINAL +: STATES*DIFF_BITS]),
    .path_state              (path_state),
    .tracer_state            (tracer_state),
    .tracer_difference       (tracer_difference)
  );

  // ---------------------------------------------------------------------------
  // Competitors that disagree with the path
  // ---------------------------------------------------------------------------

  // The path state and every tracer stand at the same time here, so the two
  // newest bits of each state are the two bits of the current word.
  logic [U-1:0][DIFF_BITS-1:0] earlier_value;
  logic [U-1:0][DIFF_BITS-1:0] later_value;

  for (genvar i = 0; i < U; i++) begin : g_compare
    assign earlier_value[i] = (tracer_state[i][1] != path_state[1]) ? tracer_difference[i] : NO_COMPETITOR;
    assign later_value[i]   = (tracer_state[i][0] != path_state[0]) ? tracer_difference[i] : NO_COMPETITOR;
  end

  minimum_tree #(
    .INPUTS (U),
    .WIDTH  (DIFF_BITS)
  ) u_minimum_earlier (
    .clk     (clk),
    .values  (earlier_value),
    .minimum (decoded_reliability_0)
  );

  minimum_tree #(
    .INPUTS (U),
    .WIDTH  (DIFF_BITS)
  ) u_minimum_later (
    .clk     (clk),
    .values  (later_value),
    .minimum (decoded_reliability_1)
  );

  // ---------------------------------------------------------------------------
  // Step fields alongside the minimum trees
  // ---------------------------------------------------------------------------

  logic       word_first;
  logic       stage_valid;
  logic       stage_first;
  logic [1:0] stage_bits;
  logic [5:0] stage_position;
  logic       stage_framed;
  logic       stage_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first     <= 1'b0;
      stage_valid    <= 1'b0;
      stage_first    <= 1'b0;
      stage_position <= '0;
      stage_framed   <= 1'b0;
      stage_restart  <= 1'b0;
    end else begin
      word_first     <= decode_load;
      stage_valid    <= decode_valid;
      stage_first    <= decode_valid & word_first;
      stage_position <= decode_valid ? decode_word[WORD_POSITION +: 6] : '0;
      stage_framed   <= decode_valid & decode_word[WORD_FRAMED];
      stage_restart  <= decode_valid & decode_word[WORD_RESTART];
    end
  end

  always_ff @(posedge clk) begin
    stage_bits <= {path_state[0], path_state[1]};
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  // Segments are decoded in order from segment 0 after a reset, each from
  // its newest step, so the step number follows from a running top value.
  logic [9:0] segment_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid    <= 1'b0;
      decoded_step     <= '0;
      decoded_position <= '0;
      decoded_framed   <= 1'b0;
      decoded_restart  <= 1'b0;
      segment_top      <= 10'(S - 1);
    end else begin
      decoded_valid    <= stage_valid;
      decoded_position <= stage_position;
      decoded_framed   <= stage_framed;
      decoded_restart  <= stage_restart;
      if (stage_first) begin
        decoded_step <= segment_top;
        segment_top  <= segment_top + 10'(S);
      end else if (stage_valid) begin
        decoded_step <= decoded_step - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    decoded_bits <= stage_bits;
  end

endmodule
