// -----------------------------------------------------------------------------
// front_end_tb.sv
// Unit testbench of branch metrics, ACS and early decisions
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module front_end_tb;

  import cloncurry_sova_pkg::*;

  localparam int  MAX_STEPS   = 16384;
  localparam real HALF_PERIOD = 3.57;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;

  always #(HALF_PERIOD) clk = ~clk;

  logic [7:0] sample_0;
  logic [7:0] sample_1;
  logic       sample_sync;

  logic                                       step_valid;
  logic                                       step_sync;
  logic [STATES-1:0][1:0][1:0][BRANCH_BITS:0] branch_sum;
  logic [STATES-1:0][BRANCH_BITS:0]           intermediate_branch_difference;
  logic [STATES-1:0][1:0][BRANCH_BITS+1:0]    final_branch_difference;
  logic [STATES-1:0][METRIC_BITS-1:0]         metric_copy;
  logic                                       exchange_valid;
  logic [STATES-1:0]                          exchange_decision_intermediate;
  logic [STATES-1:0]                          exchange_decision_final;
  logic                                       word_valid;
  logic                                       word_sync;
  logic [STATES-1:0]                          word_decision_intermediate;
  logic [STATES-1:0]                          word_decision_final;
  logic [STATES*DIFF_BITS-1:0]                word_difference_intermediate;
  logic [STATES*DIFF_BITS-1:0]                word_difference_final;
  logic [3:0]                                 best_state;
  logic [1:0]                                 early_bits;
  logic                                       early_valid;

  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  branch_metric u_branch_metric (
    .clk                            (clk),
    .rst_n                          (rst_n),
    .sample_0                       (sample_0),
    .sample_1                       (sample_1),
    .sample_sync                    (sample_sync),
    .step_valid                     (step_valid),
    .step_sync                      (step_sync),
    .branch_sum                     (branch_sum),
    .intermediate_branch_difference (intermediate_branch_difference),
    .final_branch_difference        (final_branch_difference)
  );

  add_compare_select u_add_compare_select (
    .clk                            (clk),
    .rst_n                          (rst_n),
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

  early_decision u_early_decision (
    .clk                            (clk),
    .rst_n                          (rst_n),
    .metric_copy                    (metric_copy),
    .exchange_valid                 (exchange_valid),
    .exchange_decision_intermediate (exchange_decision_intermediate),
    .exchange_decision_final        (exchange_decision_final),
    .best_state                     (best_state),
    .early_bits                     (early_bits),
    .early_valid                    (early_valid)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [16:0]  stimulus        [MAX_STEPS];
  logic [120:0] word_expected   [MAX_STEPS];
  logic [119:0] metric_expected [MAX_STEPS];
  logic [3:0]   best_expected   [MAX_STEPS];
  logic [1:0]   early_expected  [MAX_STEPS];
  logic [31:0]  count           [2];

  string        folder;
  logic [120:0] last_word;
  logic [1:0]   last_early;
  int           step_count;
  int           early_count_expected;
  int           reset_at;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int  edge_count;
  int  word_count;
  int  early_count;
  int  errors;
  int  latency_max;
  int  latency_min;
  bit  in_reset;
  logic [STATES-1:0][METRIC_BITS-1:0] metric_history [2];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  always @(negedge clk) begin
    if (in_reset) begin
      if (word_valid !== 1'b0 || early_valid !== 1'b0) begin
        report_error("valid asserted in reset");
      end
    end else begin
      if (word_valid === 1'b1 && word_count < step_count) begin
        if ({word_sync, word_difference_final, word_difference_intermediate,
             word_decision_final, word_decision_intermediate} !== word_expected[word_count]) begin
          report_error($sformatf("word %0d: got %h expected %h", word_count,
                                 {word_sync, word_difference_final, word_difference_intermediate,
                                  word_decision_final, word_decision_intermediate},
                                 word_expected[word_count]));
        end
        if (best_state !== best_expected[word_count]) begin
          report_error($sformatf("best state %0d: got %0d expected %0d", word_count, best_state,
                                 best_expected[word_count]));
        end
        if (metric_history[1] !== metric_expected[word_count]) begin
          report_error($sformatf("metrics %0d: got %h expected %h", word_count, metric_history[1],
                                 metric_expected[word_count]));
        end
      end
      if (word_valid === 1'b1) begin
        word_count++;
      end
      if (early_valid === 1'b1) begin
        // Pair n is at the ports in the cycle that ends with edge 3 + n
        int latency;
        latency = edge_count + 1 - (3 + early_count);
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_min = (latency < latency_min) ? latency : latency_min;
        if (early_count < early_count_expected && early_bits !== early_expected[early_count]) begin
          report_error($sformatf("early %0d: got %0d expected %0d", early_count, early_bits,
                                 early_expected[early_count]));
        end
        early_count++;
      end else if (early_valid !== 1'b0) begin
        report_error("early_valid unknown");
      end
    end
    metric_history[1] = metric_history[0];
    metric_history[0] = metric_copy;
  end

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  // Samples before step 0 are random, so a wrong start shows.
  task automatic drive_random();
    sample_0    = 8'($urandom);
    sample_1    = 8'($urandom);
    sample_sync = 1'($urandom);
  endtask

  task automatic reset_and_stream(int steps);
    // Asserted between edges, as an asynchronous reset may be
    @(negedge clk);
    #(HALF_PERIOD / 2.0);
    core_rst_n = 1'b0;
    #0.1;
    in_reset   = 1'b1;
    repeat (5) begin
      drive_random();
      @(negedge clk);
    end
    core_rst_n  = 1'b1;
    edge_count  = 0;
    word_count  = 0;
    early_count = 0;
    in_reset    = 1'b0;
    drive_random();
    @(negedge clk);
    drive_random();
    @(negedge clk);
    for (int n = 0; n < steps; n++) begin
      {sample_sync, sample_1, sample_0} = stimulus[n];
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "random";
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    folder = {"build/front_end/cases/", folder};
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/word.hex"}, word_expected);
    $readmemh({folder, "/metric.hex"}, metric_expected);
    $readmemh({folder, "/best.hex"}, best_expected);
    $readmemh({folder, "/early.hex"}, early_expected);
    $readmemh({folder, "/count.hex"}, count);
    errors               = 0;
    step_count           = int'(count[0]);
    early_count_expected = int'(count[1]);
    if ($isunknown(count[0]) || step_count < 4 || step_count > MAX_STEPS) begin
      step_count = 0;
    end else begin
      last_word  = word_expected[step_count-1];
      last_early = early_expected[early_count_expected-1];
    end
    if (step_count == 0 || $isunknown(last_word) || $isunknown(last_early)) begin
      report_error({"no usable vectors in ", folder});
      step_count           = 0;
      early_count_expected = 0;
    end
    latency_max          = 0;
    latency_min          = 1000;
    in_reset             = 1'b1;
    drive_random();

    // A reset in mid-stream first, then the whole stream from step 0
    if (reset_at > 0) begin
      reset_and_stream(reset_at);
    end
    reset_and_stream(step_count);
    repeat (20) begin
      drive_random();
      @(negedge clk);
    end

    if (word_count < step_count) begin
      report_error($sformatf("%0d words of %0d", word_count, step_count));
    end
    if (early_count < early_count_expected) begin
      report_error($sformatf("%0d early outputs of %0d", early_count, early_count_expected));
    end
    $display("steps %0d, words %0d, early outputs %0d, early latency %0d to %0d cycles",
             step_count, word_count, early_count, latency_min, latency_max);
    $display("FIGURE early_latency_cycles %0d", latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2.0 * HALF_PERIOD * (2 * MAX_STEPS + 200));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
