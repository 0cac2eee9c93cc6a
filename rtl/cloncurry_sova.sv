// -----------------------------------------------------------------------------
// cloncurry_sova.sv
// Soft-output Viterbi detector with parity postprocessor
// -----------------------------------------------------------------------------

module cloncurry_sova
  import cloncurry_sova_pkg::*;
(
  // Core clock and reset
  input  logic       core_clk,
  input  logic       core_rst_n,

  // Samples
  input  logic [7:0] sample_0,
  input  logic [7:0] sample_1,
  input  logic       sample_sync,

  // Early decisions
  output logic [1:0] early_bits,
  output logic       early_valid,

  // Decoded output
  output logic       decoded_valid,
  output logic [1:0] decoded_bits,
  output logic [4:0] decoded_reliability_0,
  output logic [4:0] decoded_reliability_1,
  output logic       decoded_block_start,
  output logic       decoded_block_corrected,
  output logic       decoded_block_failed,

  // Register ring
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // Test
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Scan chains are stitched by the flow
  // ---------------------------------------------------------------------------

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  // Branch metrics
  logic                                       step_valid;
  logic                                       step_sync;
  logic [STATES-1:0][1:0][1:0][BRANCH_BITS:0] branch_sum;
  logic [STATES-1:0][BRANCH_BITS:0]           intermediate_branch_difference;
  logic [STATES-1:0][1:0][BRANCH_BITS+1:0]    final_branch_difference;

  branch_metric u_branch_metric (
    .clk                            (core_clk),
    .rst_n                          (core_rst_sync_n),
    .sample_0                       (sample_0),
    .sample_1                       (sample_1),
    .sample_sync                    (sample_sync),
    .step_valid                     (step_valid),
    .step_sync                      (step_sync),
    .branch_sum                     (branch_sum),
    .intermediate_branch_difference (intermediate_branch_difference),
    .final_branch_difference        (final_branch_difference)
  );

  // Add-compare-select
  logic [STATES-1:0][METRIC_BITS-1:0] metric_copy;
  logic                               exchange_valid;
  logic [STATES-1:0]                  exchange_decision_intermediate;
  logic [STATES-1:0]                  exchange_decision_final;
  logic                               word_valid;
  logic                               word_sync;
  logic [STATES-1:0]                  word_decision_intermediate;
  logic [STATES-1:0]                  word_decision_final;
  logic [STATES*DIFF_BITS-1:0]        word_difference_intermediate;
  logic [STATES*DIFF_BITS-1:0]        word_difference_final;

  add_compare_select u_add_compare_select (
    .clk                            (core_clk),
    .rst_n                          (core_rst_sync_n),
    .step_valid                     (step_valid),
    .step_sync                      (step_sync),
    .branch_sum                     (branch_sum),
    .intermediate_branch_difference (intermediate_branch_difference),
    .final_branch_difference        (final_branch_difference),
    .metric_copy                    (metric_copy),
    .exchange_valid                 (exchange_valid),
    .exchange_decision_intermediate (exchange_decision_intermediate),
    .exchange_decision_final        (exchange_decision_final),
    .word_valid                     (word_valid),
    .word_sync                      (word_sync),
    .word_decision_intermediate     (word_decision_intermediate),
    .word_decision_final            (word_decision_final),
    .word_difference_intermediate   (word_difference_intermediate),
    .word_difference_final          (word_difference_final)
  );

  // Early decisions
  logic [3:0] best_state;

  early_decision u_early_decision (
    .clk                            (core_clk),
    .rst_n                          (core_rst_sync_n),
    .metric_copy                    (metric_copy),
    .exchange_valid                 (exchange_valid),
    .exchange_decision_intermediate (exchange_decision_intermediate),
    .exchange_decision_final        (exchange_decision_final),
    .best_state                     (best_state),
    .early_bits                     (early_bits),
    .early_valid                    (early_valid)
  );

  // Survivor memory
  logic                        framing_enable;
  logic                        sync_fault;
  logic                        decode_load;
  logic                        decode_valid;
  logic [127:0]                decode_word;
  logic [3:0]                  preroll_path_state;
  logic [U-1:0][3:0]           preroll_tracer_state;
  logic [U-1:0][DIFF_BITS-1:0] preroll_tracer_difference;

  survivor_memory u_survivor_memory (
    .clk                          (core_clk),
    .rst_n                        (core_rst_sync_n),
    .scan_en                      (scan_en),
    .word_valid                   (word_valid),
    .word_sync                    (word_sync),
    .word_decision_intermediate   (word_decision_intermediate),
    .word_decision_final          (word_decision_final),
    .word_difference_intermediate (word_difference_intermediate),
    .word_difference_final        (word_difference_final),
    .best_state                   (best_state),
    .framing_enable               (framing_enable),
    .sync_fault                   (sync_fault),
    .decode_load                  (decode_load),
    .decode_valid                 (decode_valid),
    .decode_word                  (decode_word),
    .preroll_path_state           (preroll_path_state),
    .preroll_tracer_state         (preroll_tracer_state),
    .preroll_tracer_difference    (preroll_tracer_difference)
  );

  // Reliability update
  logic                 decoder_valid;
  logic [9:0]           decoder_step;
  logic [1:0]           decoder_bits;
  logic [DIFF_BITS-1:0] decoder_reliability_0;
  logic [DIFF_BITS-1:0] decoder_reliability_1;
  logic [5:0]           decoder_position;
  logic                 decoder_framed;
  logic                 decoder_restart;

  reliability_update u_reliability_update (
    .clk                       (core_clk),
    .rst_n                     (core_rst_sync_n),
    .scan_en                   (scan_en),
    .decode_load               (decode_load),
    .decode_valid              (decode_valid),
    .decode_word               (decode_word),
    .preroll_path_state        (preroll_path_state),
    .preroll_tracer_state      (preroll_tracer_state),
    .preroll_tracer_difference (preroll_tracer_difference),
    .decoded_valid             (decoder_valid),
    .decoded_step              (decoder_step),
    .decoded_bits              (decoder_bits),
    .decoded_reliability_0     (decoder_reliability_0),
    .decoded_reliability_1     (decoder_reliability_1),
    .decoded_position          (decoder_position),
    .decoded_framed            (decoder_framed),
    .decoded_restart           (decoder_restart)
  );

  // Parity postprocessor
  logic [1:0] max_flips;
  logic       count_block;
  logic       count_corrected;
  logic       count_failed;

  parity_postprocessor u_parity_postprocessor (
    .clk                     (core_clk),
    .rst_n                   (core_rst_sync_n),
    .scan_en                 (scan_en),
    .word_valid              (word_valid),
    .decoder_valid           (decoder_valid),
    .decoder_step            (decoder_step),
    .decoder_bits            (decoder_bits),
    .decoder_reliability_0   (decoder_reliability_0),
    .decoder_reliability_1   (decoder_reliability_1),
    .decoder_position        (decoder_position),
    .decoder_framed          (decoder_framed),
    .decoder_restart         (decoder_restart),
    .max_flips               (max_flips),
    .decoded_valid           (decoded_valid),
    .decoded_bits            (decoded_bits),
    .decoded_reliability_0   (decoded_reliability_0),
    .decoded_reliability_1   (decoded_reliability_1),
    .decoded_block_start     (decoded_block_start),
    .decoded_block_corrected (decoded_block_corrected),
    .decoded_block_failed    (decoded_block_failed),
    .count_block             (count_block),
    .count_corrected         (count_corrected),
    .count_failed            (count_failed)
  );

  // Register ring
  register_ring u_register_ring (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .count_block     (count_block),
    .count_corrected (count_corrected),
    .count_failed    (count_failed),
    .sync_fault      (sync_fault),
    .max_flips       (max_flips),
    .framing_enable  (framing_enable)
  );

endmodule
