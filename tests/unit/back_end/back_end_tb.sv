// -----------------------------------------------------------------------------
// back_end_tb.sv
// Unit testbench of survivor memory and reliability update
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module back_end_tb;

  import cloncurry_sova_pkg::*;

  localparam int  MAX_STEPS    = 4096;
  localparam int  MAX_OUTPUTS  = 4096;
  localparam real HALF_PERIOD  = 3.57;
  localparam int  RESET_CYCLES = 3;
  localparam int  IDLE_CYCLES  = 5;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic                        word_valid;
  logic                        word_sync;
  logic [STATES-1:0]           word_decision_intermediate;
  logic [STATES-1:0]           word_decision_final;
  logic [STATES*DIFF_BITS-1:0] word_difference_intermediate;
  logic [STATES*DIFF_BITS-1:0] word_difference_final;
  logic [3:0]                  best_state;
  logic                        framing_enable;
  logic                        sync_fault;

  logic                        decode_load;
  logic                        decode_valid;
  logic [127:0]                decode_word;
  logic [3:0]                  preroll_path_state;
  logic [U-1:0][3:0]           preroll_tracer_state;
  logic [U-1:0][DIFF_BITS-1:0] preroll_tracer_difference;

  logic                        decoded_valid;
  logic [9:0]                  decoded_step;
  logic [1:0]                  decoded_bits;
  logic [DIFF_BITS-1:0]        decoded_reliability_0;
  logic [DIFF_BITS-1:0]        decoded_reliability_1;
  logic [5:0]                  decoded_position;
  logic                        decoded_framed;
  logic                        decoded_restart;

  survivor_memory u_survivor_memory (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .scan_en                      (1'b0),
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

  reliability_update u_reliability_update (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (1'b0),
    .decode_load               (decode_load),
    .decode_valid              (decode_valid),
    .decode_word               (decode_word),
    .preroll_path_state        (preroll_path_state),
    .preroll_tracer_state      (preroll_tracer_state),
    .preroll_tracer_difference (preroll_tracer_difference),
    .decoded_valid             (decoded_valid),
    .decoded_step              (decoded_step),
    .decoded_bits              (decoded_bits),
    .decoded_reliability_0     (decoded_reliability_0),
    .decoded_reliability_1     (decoded_reliability_1),
    .decoded_position          (decoded_position),
    .decoded_framed            (decoded_framed),
    .decoded_restart           (decoded_restart)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [127:0] words    [MAX_STEPS];
  logic [47:0]  expected [MAX_OUTPUTS];
  logic [31:0]  summary  [8];

  int steps;
  int expected_count;
  int expected_faults;
  int enable_step;
  int reset_at;

  initial begin
    string case_dir;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=DIR given");
      $finish;
    end
    $readmemh({case_dir, "/words.hex"}, words);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/summary.hex"}, summary);
    steps           = int'(summary[0]);
    expected_count  = int'(summary[1]);
    expected_faults = int'(summary[2]);
    enable_step     = int'(summary[3]);
    if (int'(summary[4]) != U) begin
      $display("BENCH FAIL vectors are for U=%0d, design has U=%0d", summary[4], U);
      $finish;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus and checks
  // ---------------------------------------------------------------------------

  // Cycle k runs from rising edge k to the next. Inputs driven at edge k
  // are on the bus in cycle k, and outputs are checked in the same cycle.
  int cycle;
  int step;
  int idle;
  int output_index;
  int fault_count;
  int errors;
  int unknowns;
  int mismatches;
  int latency_max;
  int in_reset;
  int streams;
  int bus_cycle [MAX_STEPS];

  initial begin
    cycle          = 0;
    step           = 0;
    idle           = IDLE_CYCLES;
    output_index   = 0;
    fault_count    = 0;
    errors         = 0;
    unknowns       = 0;
    mismatches     = 0;
    latency_max    = 0;
    in_reset       = RESET_CYCLES;
    streams        = 0;
    word_valid     = 1'b0;
    word_sync      = 1'b0;
    framing_enable = 1'b0;
  end

  task automatic drive_word(input int n);
    logic [127:0] word;
    word = (n < steps) ? words[n] : '0;
    word_valid                   <= 1'b1;
    word_decision_intermediate   <= word[9:0];
    word_decision_final          <= word[19:10];
    word_difference_intermediate <= word[69:20];
    word_difference_final        <= word[119:70];
    word_sync                    <= word[120];
    best_state                   <= word[124:121];
    framing_enable               <= (n >= enable_step);
    bus_cycle[n]                 = cycle;
  endtask

  task automatic check_output();
    logic [47:0] want;
    int          want_step;
    int          latency;
    if (output_index >= expected_count) begin
      return;
    end
    want      = expected[output_index];
    want_step = int'(want[47:32]);
    latency   = cycle - bus_cycle[want_step];
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if ({decoded_step, decoded_restart, decoded_framed, decoded_position,
         decoded_reliability_1, decoded_reliability_0, decoded_bits} !== want[29:0]) begin
      errors++;
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH output %0d step %0d: got step %0d bits %b rel %0d %0d pos %0d framed %b restart %b, want step %0d bits %b rel %0d %0d pos %0d framed %b restart %b",
                 output_index, want_step, decoded_step, decoded_bits, decoded_reliability_0,
                 decoded_reliability_1, decoded_position, decoded_framed, decoded_restart,
                 want[29:20], want[1:0], want[6:2], want[11:7], want[17:12], want[18], want[19]);
      end
    end
    if (latency > DECODE_LATENCY) begin
      errors++;
      $display("LATENCY step %0d took %0d cycles, DECODE_LATENCY %0d", want_step, latency, DECODE_LATENCY);
    end
    output_index++;
  endtask

  // Stimulus
  always @(posedge clk) begin
    cycle++;
    if (in_reset > 0) begin
      in_reset--;
      if (in_reset == 0) begin
        rst_n <= 1'b1;
      end
    end else if (idle > 0) begin
      idle--;
    end else if (streams == 0 && reset_at >= 0 && step == reset_at) begin
      // Core reset in mid-traffic, then the same stream again from step 0
      $display("core reset after %0d steps and %0d outputs", step, output_index);
      rst_n          <= 1'b0;
      word_valid     <= 1'b0;
      framing_enable <= 1'b0;
      in_reset       = RESET_CYCLES;
      idle           = IDLE_CYCLES;
      streams        = 1;
      step           = 0;
      output_index   = 0;
      fault_count    = 0;
      latency_max    = 0;
    end else begin
      drive_word(step);
      step++;
    end
  end

  logic [21:0] control_outputs;

  assign control_outputs = {decoded_valid, decoded_step, decoded_framed, decoded_restart, decoded_position,
                            sync_fault, decode_valid, decode_load};

  // Checks, at the falling edge so that netlist simulations see settled outputs
  always @(negedge clk) begin
    if (rst_n && in_reset == 0) begin
      if ((^control_outputs) === 1'bx) begin
        errors++;
        unknowns++;
        if (unknowns <= 5) begin
          $display("UNKNOWN control output in cycle %0d: valid %b step %b framed %b restart %b position %b fault %b decode %b %b",
                   cycle, decoded_valid, decoded_step, decoded_framed, decoded_restart, decoded_position,
                   sync_fault, decode_valid, decode_load);
        end
      end
      if (decoded_valid) begin
        check_output();
      end
      if (sync_fault) begin
        fault_count++;
      end
    end

    if (output_index == expected_count && step > steps + 8) begin
      if (fault_count != expected_faults) begin
        errors++;
        $display("SYNC FAULTS %0d, expected %0d", fault_count, expected_faults);
      end
      if (latency_max != DECODE_LATENCY) begin
        errors++;
        $display("LATENCY largest %0d, DECODE_LATENCY %0d", latency_max, DECODE_LATENCY);
      end
      $display("FIGURE cycles %0d", cycle);
      $display("outputs %0d, sync faults %0d, largest latency %0d", output_index, fault_count, latency_max);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    end

    if (step >= MAX_STEPS - 1) begin
      $display("BENCH FAIL watchdog: %0d of %0d outputs after %0d cycles", output_index, expected_count, cycle);
      $finish;
    end
  end

endmodule
