// -----------------------------------------------------------------------------
// parity_postprocessor.sv
// Reorder, parity correction and output of decoded blocks
// -----------------------------------------------------------------------------

module parity_postprocessor
  import cloncurry_sova_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Step count
  input  logic       word_valid,

  // Decoded steps, newest first by segment
  input  logic       decoder_valid,
  input  logic [9:0] decoder_step,
  input  logic [1:0] decoder_bits,
  input  logic [4:0] decoder_reliability_0,
  input  logic [4:0] decoder_reliability_1,
  input  logic [5:0] decoder_position,
  input  logic       decoder_framed,
  input  logic       decoder_restart,

  // Configuration
  input  logic [1:0] max_flips,

  // Decoded output port
  output logic       decoded_valid,
  output logic [1:0] decoded_bits,
  output logic [4:0] decoded_reliability_0,
  output logic [4:0] decoded_reliability_1,
  output logic       decoded_block_start,
  output logic       decoded_block_corrected,
  output logic       decoded_block_failed,

  // Counter events
  output logic       count_block,
  output logic       count_corrected,
  output logic       count_failed
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Cycles count from a step's word on the word bus. The decoder delivers
  // step k by DECODE_LATENCY and its word is written two cycles later, so the
  // analysis pass reads it at READ_DELAY. The output pass trails by an odd
  // number of words, enough for the last step of a block, the 34 cycles of
  // the search and a few spare. Because a segment is decoded within one
  // period, a slot is rewritten no sooner than 1024 - 2S + 3 cycles after its
  // analysis read, well after its output read. Reads begin with step 0 after
  // reset, so they only reach slots written since then.
  localparam int READ_DELAY   = DECODE_LATENCY + 2;
  localparam int OUTPUT_WORDS = 51;
  localparam int OUTPUT_STEPS = 2 * OUTPUT_WORDS;
  localparam int PROCESS_LAG  = 4;
  localparam int OUTPUT_DELAY = READ_DELAY + OUTPUT_STEPS + PROCESS_LAG + 1;

  localparam logic [9:0] ISSUE_STEP_RESET = 10'(1024 - (READ_DELAY - 1));
  localparam logic [9:0] OUTPUT_START     = 10'(OUTPUT_STEPS);

  // Record of one step in the reorder buffer
  localparam int RECORD_BITS        = 0;
  localparam int RECORD_RELIABILITY = 2;
  localparam int RECORD_FRAMED      = 12;
  localparam int RECORD_START       = 13;

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // Step requested by the analysis pass, 0 at word READ_DELAY - 1
  logic [9:0] issue_step;
  logic       analysis_started;
  logic       output_started;
  logic       analysis_level;
  logic       output_level;
  logic       read_issue;
  logic [8:0] analysis_word;
  logic [8:0] output_word;

  assign analysis_level = analysis_started || (word_valid && issue_step == 10'd0);
  assign output_level   = output_started || (analysis_started && issue_step == OUTPUT_START);
  assign read_issue     = analysis_level && !issue_step[0];
  assign analysis_word  = issue_step[9:1];
  assign output_word    = issue_step[9:1] - 9'(OUTPUT_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step       <= ISSUE_STEP_RESET;
      analysis_started <= 1'b0;
      output_started   <= 1'b0;
    end else begin
      if (word_valid) begin
        issue_step <= issue_step + 10'd1;
      end
      if (analysis_level) begin
        analysis_started <= 1'b1;
      end
      if (output_level) begin
        output_started <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------

  logic [15:0] store_record;
  logic [31:0] analysis_data;
  logic [31:0] output_data;

  assign store_record = {2'b00,
                         decoder_framed && decoder_position == 6'd0,
                         decoder_framed,
                         decoder_reliability_1,
                         decoder_reliability_0,
                         decoder_bits};

  reorder_buffer u_reorder_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .store_valid   (decoder_valid),
    .store_step    (decoder_step),
    .store_record  (store_record),
    .read_issue    (read_issue),
    .analysis_word (analysis_word),
    .output_read   (output_level),
    .output_word   (output_word),
    .analysis_data (analysis_data),
    .output_data   (output_data)
  );

  // ---------------------------------------------------------------------------
  // Processing steps
  // ---------------------------------------------------------------------------

  // A captured word is split into its two steps, low half first, three
  // cycles after its read is issued, and each step is registered before use.
  logic [PROCESS_LAG-1:0] analysis_pipe;
  logic [PROCESS_LAG-1:0] output_pipe;
  logic                   process_high;
  logic [15:0]            analysis_record;
  logic [15:0]            output_record;
  logic [9:0]             analysis_step;
  logic [9:0]             output_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_pipe <= '0;
      output_pipe   <= '0;
    end else begin
      analysis_pipe <= {analysis_pipe[PROCESS_LAG-2:0], analysis_level};
      output_pipe   <= {output_pipe[PROCESS_LAG-2:0], output_level};
    end
  end

  always_ff @(posedge clk) begin
    analysis_record <= process_high ? analysis_data[31:16] : analysis_data[15:0];
    output_record   <= process_high ? output_data[31:16]   : output_data[15:0];
  end

  assign process_high  = !issue_step[0];
  assign analysis_step = issue_step - 10'(PROCESS_LAG);
  assign output_step   = issue_step - 10'(PROCESS_LAG + OUTPUT_STEPS);

  // ---------------------------------------------------------------------------
  // Block analysis and search
  // ---------------------------------------------------------------------------

  logic            analysis_valid;
  logic            block_complete;
  logic [7:0][4:0] list_reliability;
  logic [7:0][6:0] list_position;
  logic [7:0][3:0] list_weight;
  logic [3:0]      block_syndrome;
  logic [1:0]      block_max_flips;
  logic [9:0]      block_first_step;

  assign analysis_valid = analysis_pipe[PROCESS_LAG-1] && analysis_record[RECORD_FRAMED];

  block_analyzer u_block_analyzer (
    .clk                (clk),
    .rst_n              (rst_n),
    .step_valid         (analysis_valid),
    .step_start         (analysis_record[RECORD_START]),
    .step_bits          (analysis_record[RECORD_BITS +: 2]),
    .step_reliability_0 (analysis_record[RECORD_RELIABILITY +: 5]),
    .step_reliability_1 (analysis_record[RECORD_RELIABILITY + 5 +: 5]),
    .step_number        (analysis_step),
    .max_flips          (max_flips),
    .block_complete     (block_complete),
    .list_reliability   (list_reliability),
    .list_position      (list_position),
    .list_weight        (list_weight),
    .block_syndrome     (block_syndrome),
    .block_max_flips    (block_max_flips),
    .block_first_step   (block_first_step)
  );

  logic            result_ready;
  logic [9:0]      result_first_step;
  logic            result_corrected;
  logic            result_failed;
  logic [2:0][6:0] result_flip_position;
  logic [2:0]      result_flip_valid;

  flip_set_search u_flip_set_search (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .search_start         (block_complete),
    .list_reliability     (list_reliability),
    .list_position        (list_position),
    .list_weight          (list_weight),
    .syndrome             (block_syndrome),
    .max_flips            (block_max_flips),
    .first_step           (block_first_step),
    .result_ready         (result_ready),
    .result_first_step    (result_first_step),
    .result_corrected     (result_corrected),
    .result_failed        (result_failed),
    .result_flip_position (result_flip_position),
    .result_flip_valid    (result_flip_valid)
  );

  // ---------------------------------------------------------------------------
  // Block status at the output
  // ---------------------------------------------------------------------------

  // Only a full block gets a search result. A block whose first step finds
  // no result for itself was cut by a restart, so it fails.
  logic            result_pending;
  logic            output_valid;
  logic            output_start;
  logic            output_full;
  logic [5:0]      output_position;
  logic [5:0]      output_next_position;
  logic            block_full;
  logic            block_corrected;
  logic            block_failed;
  logic [2:0][6:0] block_flip_position;
  logic [2:0]      block_flip_valid;

  assign output_valid    = output_pipe[PROCESS_LAG-1] && output_record[RECORD_FRAMED];
  assign output_start    = output_valid && output_record[RECORD_START];
  assign output_full     = result_pending && result_first_step == output_step;
  assign output_position = output_record[RECORD_START] ? 6'd0 : output_next_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending       <= 1'b0;
      output_next_position <= '0;
      block_full           <= 1'b0;
      block_corrected      <= 1'b0;
      block_failed         <= 1'b0;
      block_flip_valid     <= '0;
    end else begin
      if (result_ready) begin
        result_pending <= 1'b1;
      end else if (output_start && output_full) begin
        result_pending <= 1'b0;
      end
      if (output_valid) begin
        output_next_position <= output_position + 6'd1;
      end
      if (output_start) begin
        block_full       <= output_full;
        block_corrected  <= output_full && result_corrected;
        block_failed     <= !output_full || result_failed;
        block_flip_valid <= output_full ? result_flip_valid : 3'b000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_start) begin
      block_flip_position <= result_flip_position;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  logic       stage_valid;
  logic       stage_start;
  logic [1:0] stage_bits;
  logic [4:0] stage_reliability_0;
  logic [4:0] stage_reliability_1;
  logic [5:0] stage_position;
  logic [1:0] stage_flip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
    end else begin
      stage_valid <= output_valid;
      stage_start <= output_start;
    end
  end

  always_ff @(posedge clk) begin
    if (output_valid) begin
      stage_bits          <= output_record[RECORD_BITS +: 2];
      stage_reliability_0 <= output_record[RECORD_RELIABILITY +: 5];
      stage_reliability_1 <= output_record[RECORD_RELIABILITY + 5 +: 5];
      stage_position      <= output_position;
    end
  end

  always_comb begin
    stage_flip = 2'b00;
    for (int m = 0; m < 3; m++) begin
      for (int j = 0; j < 2; j++) begin
        if (block_flip_valid[m] && block_flip_position[m] == {stage_position, 1'(j)}) begin
          stage_flip[j] = 1'b1;
        end
      end
    end
  end

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid           <= 1'b0;
      decoded_bits            <= '0;
      decoded_reliability_0   <= '0;
      decoded_reliability_1   <= '0;
      decoded_block_start     <= 1'b0;
      decoded_block_corrected <= 1'b0;
      decoded_block_failed    <= 1'b0;
      count_block             <= 1'b0;
      count_corrected         <= 1'b0;
      count_failed            <= 1'b0;
    end else begin
      decoded_valid           <= stage_valid;
      decoded_block_start     <= stage_start;
      decoded_block_corrected <= stage_valid && block_corrected;
      decoded_block_failed    <= stage_valid && block_failed;
      count_block             <= stage_start;
      count_corrected         <= stage_start && block_corrected;
      count_failed            <= stage_start && block_failed;
      if (stage_valid) begin
        decoded_bits          <= stage_bits ^ stage_flip;
        decoded_reliability_0 <= stage_reliability_0;
        decoded_reliability_1 <= stage_reliability_1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  logic [9:0] word_step;
  logic       word_seen;

  initial begin
    assert (READ_DELAY - 1 + OUTPUT_STEPS < 1024)
      else $error("read schedule does not start within the first 1024 steps");
    assert (OUTPUT_STEPS < 1024 - 2 * S)
      else $error("output pass too far behind for the reorder buffer");
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_step <= '0;
      word_seen <= 1'b0;
    end else begin
      if (word_valid) begin
        word_step <= word_step + 10'd1;
        word_seen <= 1'b1;
      end
      assert (!word_seen || word_valid)
        else $error("word bus stopped");
      if (decoder_valid) begin
        assert (10'(word_step - decoder_step) <= 10'(DECODE_LATENCY))
          else $error("step %0d decoded later than DECODE_LATENCY", decoder_step);
        assert (!decoder_restart || (decoder_framed && decoder_position == 6'd0))
          else $error("restart away from position 0");
      end
      assert (!(result_ready && result_pending))
        else $error("search result overwritten before its block was output");
      if (output_valid && !output_record[RECORD_START] && output_position == 6'd63) begin
        assert (block_full)
          else $error("full block ending at step %0d output without its search result", output_step);
      end
      if (output_start && block_full) begin
        assert (output_next_position == 6'd0)
          else $error("block with a search result ended early");
      end
    end
  end
`endif

endmodule
