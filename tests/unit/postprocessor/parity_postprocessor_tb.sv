// -----------------------------------------------------------------------------
// parity_postprocessor_tb.sv
// Unit testbench of the parity postprocessor
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module parity_postprocessor_tb;

  localparam int MAX_CYCLES  = 65536;
  localparam int MAX_OUTPUTS = 65536;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [35:0] stimulus [MAX_CYCLES];
  logic [35:0] expected [MAX_OUTPUTS];
  logic [31:0] summary  [6];
  string       vector_folder;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       rst_n;
  logic       word_valid;
  logic       decoder_valid;
  logic [9:0] decoder_step;
  logic [1:0] decoder_bits;
  logic [4:0] decoder_reliability_0;
  logic [4:0] decoder_reliability_1;
  logic [5:0] decoder_position;
  logic       decoder_framed;
  logic       decoder_restart;
  logic [1:0] max_flips;

  logic       decoded_valid;
  logic [1:0] decoded_bits;
  logic [4:0] decoded_reliability_0;
  logic [4:0] decoded_reliability_1;
  logic       decoded_block_start;
  logic       decoded_block_corrected;
  logic       decoded_block_failed;
  logic       count_block;
  logic       count_corrected;
  logic       count_failed;

  always #3.57 clk = !clk;

  parity_postprocessor dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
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

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int          cycles;
  int          outputs;
  int          next_output;
  int          errors;
  int          blocks;
  int          corrected;
  int          failed;
  logic [35:0] row;
  logic [14:0] seen;
  logic [14:0] want;
  int          want_cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      vector_folder = "build/postprocessor/vectors";
    end
    $readmemh({vector_folder, "/stimulus.hex"}, stimulus);
    $readmemh({vector_folder, "/expected.hex"}, expected);
    $readmemh({vector_folder, "/summary.hex"}, summary);
    cycles      = summary[0];
    outputs     = summary[1];
    next_output = 0;
    errors      = 0;
    blocks      = 0;
    corrected   = 0;
    failed      = 0;

    if (summary[5] != dut.OUTPUT_DELAY) begin
      $display("ERROR vectors expect OUTPUT_DELAY %0d, design has %0d", summary[5], dut.OUTPUT_DELAY);
      errors++;
    end
    $display("OUTPUT_DELAY %0d cycles from word bus to decoded output", dut.OUTPUT_DELAY);

    rst_n         = 1'b0;
    word_valid    = 1'b0;
    decoder_valid = 1'b0;
    max_flips     = 2'd3;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      row                   = stimulus[cycle];
      rst_n                 = row[0];
      word_valid            = row[1];
      max_flips             = row[3:2];
      decoder_valid         = row[4];
      decoder_step          = row[14:5];
      decoder_bits          = row[16:15];
      decoder_reliability_0 = row[21:17];
      decoder_reliability_1 = row[26:22];
      decoder_position      = row[32:27];
      decoder_framed        = row[33];
      decoder_restart       = row[34];
      #1;

      // Control outputs are never unknown
      if ((^{decoded_valid, decoded_block_start, decoded_block_corrected,
             decoded_block_failed, count_block, count_corrected, count_failed}) === 1'bx) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
        errors++;
      end

      if (count_block === 1'b1) blocks++;
      if (count_corrected === 1'b1) corrected++;
      if (count_failed === 1'b1) failed++;

      if (decoded_valid === 1'b1) begin
        seen = {decoded_block_failed, decoded_block_corrected, decoded_block_start,
                decoded_reliability_1, decoded_reliability_0, decoded_bits};
        if (next_output >= outputs) begin
          $display("ERROR cycle %0d: output beyond the %0d expected", cycle, outputs);
          errors++;
        end else begin
          want       = expected[next_output][14:0];
          want_cycle = int'(expected[next_output][35:16]);
          if (seen !== want || cycle != want_cycle) begin
            if (errors < 20) begin
              $display("ERROR output %0d: cycle %0d got %h, expected cycle %0d %h",
                       next_output, cycle, seen, want_cycle, want);
            end
            errors++;
          end
        end
        next_output++;
      end
    end

    if (next_output != outputs) begin
      $display("ERROR %0d outputs, expected %0d", next_output, outputs);
      errors++;
    end
    if (blocks != int'(summary[2]) || corrected != int'(summary[3]) || failed != int'(summary[4])) begin
      $display("ERROR counts: blocks %0d corrected %0d failed %0d, expected %0d %0d %0d",
               blocks, corrected, failed, summary[2], summary[3], summary[4]);
      errors++;
    end
    $display("cycles %0d outputs %0d blocks %0d corrected %0d failed %0d",
             cycles, next_output, blocks, corrected, failed);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
