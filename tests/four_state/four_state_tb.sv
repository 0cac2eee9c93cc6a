// -----------------------------------------------------------------------------
// four_state_tb.sv
// Unknown-state check of the outputs from power-up
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  // ---------------------------------------------------------------------------
  // Clocks, limits and ring constants
  // ---------------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 7.14;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS  = 13.3;
  localparam int  BLOCK_STEPS    = 64;
  localparam int  REPORT_LIMIT   = 20;

  localparam logic [3:0] NODE       = 4'h3;
  localparam logic [7:0] CONTROL    = 8'h01;
  localparam logic [7:0] STATUS     = 8'h02;
  localparam logic [7:0] CAPTURE    = 8'h03;
  localparam logic [7:0] BLOCKS_LOW = 8'h10;
  localparam logic [7:0] FAILED_LOW = 8'h14;
  localparam logic [7:0] DONE       = 8'h01;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic       core_clk;
  logic       core_rst_n;
  logic [7:0] sample_0;
  logic [7:0] sample_1;
  logic       sample_sync;
  logic [1:0] early_bits;
  logic       early_valid;
  logic       decoded_valid;
  logic [1:0] decoded_bits;
  logic [4:0] decoded_reliability_0;
  logic [4:0] decoded_reliability_1;
  logic       decoded_block_start;
  logic       decoded_block_corrected;
  logic       decoded_block_failed;
  logic       ring_clk;
  logic       ring_rst_n;
  logic       ring_in_valid;
  logic [7:0] ring_in_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  cloncurry_sova dut (
    .core_clk                (core_clk),
    .core_rst_n              (core_rst_n),
    .sample_0                (sample_0),
    .sample_1                (sample_1),
    .sample_sync             (sample_sync),
    .early_bits              (early_bits),
    .early_valid             (early_valid),
    .decoded_valid           (decoded_valid),
    .decoded_bits            (decoded_bits),
    .decoded_reliability_0   (decoded_reliability_0),
    .decoded_reliability_1   (decoded_reliability_1),
    .decoded_block_start     (decoded_block_start),
    .decoded_block_corrected (decoded_block_corrected),
    .decoded_block_failed    (decoded_block_failed),
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  int     steps          = 3000;
  int     seed           = 1;
  int     unknowns       = 0;
  int     early_count    = 0;
  int     decoded_count  = 0;
  int     block_count    = 0;
  int     ring_count     = 0;
  int     done_count     = 0;
  longint core_cycle     = 0;
  bit     core_checked   = 1'b0;
  bit     ring_checked   = 1'b0;
  bit     core_finished  = 1'b0;

  initial begin
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("seed=%d", seed));
  end

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------------
  // Unknown checks at every edge once the reset has acted
  // ---------------------------------------------------------------------------

  task automatic unknown(input string clock, input string name, input logic [15:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("UNKNOWN at %0.2f ns, core cycle %0d, %s edge: %s = %b", $realtime, core_cycle, clock, name, value);
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(early_valid))             unknown("core", "early_valid", 16'(early_valid));
      if ($isunknown(decoded_valid))           unknown("core", "decoded_valid", 16'(decoded_valid));
      if ($isunknown(decoded_block_start))     unknown("core", "decoded_block_start", 16'(decoded_block_start));
      if ($isunknown(decoded_block_corrected)) unknown("core", "decoded_block_corrected", 16'(decoded_block_corrected));
      if ($isunknown(decoded_block_failed))    unknown("core", "decoded_block_failed", 16'(decoded_block_failed));
      if (early_valid === 1'b1 && $isunknown(early_bits))
        unknown("core", "early_bits while early_valid", 16'(early_bits));
      if (decoded_valid === 1'b1 && $isunknown(decoded_bits))
        unknown("core", "decoded_bits while decoded_valid", 16'(decoded_bits));
      if (decoded_valid === 1'b1 && $isunknown(decoded_reliability_0))
        unknown("core", "decoded_reliability_0 while decoded_valid", 16'(decoded_reliability_0));
      if (decoded_valid === 1'b1 && $isunknown(decoded_reliability_1))
        unknown("core", "decoded_reliability_1 while decoded_valid", 16'(decoded_reliability_1));
    end
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid))
        unknown("ring", "ring_out_valid", 16'(ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown("ring", "ring_out_data while ring_out_valid", 16'(ring_out_data));
    end
  end

  always @(posedge core_clk) begin
    early_count   += (early_valid === 1'b1);
    decoded_count += (decoded_valid === 1'b1);
    block_count   += (decoded_valid === 1'b1 && decoded_block_start === 1'b1);
  end

  always @(posedge ring_clk)
    ring_count += (ring_out_valid === 1'b1);

  // ---------------------------------------------------------------------------
  // Channel stream
  // ---------------------------------------------------------------------------

  // Run-length-limited bits through the PR(1,2,2,2,1) target, with noise
  int channel_bit = 0;
  int run_length  = 2;
  int history [5];

  initial
    for (int k = 0; k < 5; k++)
      history[k] = -1;

  function automatic logic [7:0] next_sample;
    int y;
    int value;
    if (run_length >= 2 && ($random(seed) & 3) == 0) begin
      channel_bit = 1 - channel_bit;
      run_length  = 0;
    end
    run_length++;
    for (int k = 0; k < 4; k++)
      history[k] = history[k + 1];
    history[4] = 2 * channel_bit - 1;
    y = history[0] + 2 * history[1] + 2 * history[2] + 2 * history[3] + history[4];
    value = 14 * y + ($random(seed) % 12);
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return 8'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------------------

  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [7:0] data);
    logic [7:0] sent [4];
    logic [7:0] status;
    sent[0] = {NODE, write, 3'b000};
    sent[1] = address;
    sent[2] = data;
    sent[3] = 8'h00;
    for (int k = 0; k < 4; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = sent[k];
      @(negedge ring_clk);
      status = ring_out_data;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    done_count += (status === DONE);
    @(negedge ring_clk);
  endtask

  // Held counters are undefined until the first capture, so every read of
  // one follows a capture.
  task automatic ring_capture_and_read;
    ring_frame(1'b1, CAPTURE, 8'h01);
    repeat (8)
      @(negedge ring_clk);
    ring_frame(1'b0, BLOCKS_LOW, 8'h00);
    ring_frame(1'b0, FAILED_LOW, 8'h00);
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  initial begin : ring_sequence
    ring_rst_n    = 1'bx;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    #1;
    ring_rst_n = 1'b0;
    repeat (2)
      @(posedge ring_clk);
    ring_checked = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4)
      @(negedge ring_clk);
    ring_frame(1'b1, CONTROL, 8'h02);
    ring_frame(1'b0, STATUS, 8'h00);
    ring_frame(1'b0, CONTROL, 8'h00);
    ring_capture_and_read();
    wait (core_cycle > 64'(steps / 2));
    @(negedge ring_clk);
    ring_capture_and_read();
  end

  initial begin : core_sequence
    int first_mark;
    int restart_step;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 8'h00;
    core_rst_n  = 1'bx;
    sample_0    = 8'h00;
    sample_1    = 8'h00;
    sample_sync = 1'b0;
    #1;
    core_rst_n = 1'b0;
    repeat (2)
      @(posedge core_clk);
    core_checked = 1'b1;
    repeat (40) begin
      @(negedge core_clk);
      sample_0    = 8'($random(seed));
      sample_1    = 8'($random(seed));
      sample_sync = 1'($random(seed));
    end

    // Release a quarter period before a rising edge
    #(CORE_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;

    // Marks on a 64-step grid after the configuration, with one restart
    first_mark   = 100;
    restart_step = first_mark + 5 * BLOCK_STEPS + 17;
    for (int step = 0; step < steps; step++) begin
      @(negedge core_clk);
      sample_0    = next_sample();
      sample_1    = next_sample();
      sample_sync = (step == 10) || (step == restart_step) ||
                    (step >= first_mark && (step - first_mark) % BLOCK_STEPS == 0 && step < restart_step) ||
                    (step > restart_step && (step - restart_step) % BLOCK_STEPS == 0);
    end
    core_finished = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  initial begin
    wait (core_finished);
    @(negedge ring_clk);
    $display("FIGURES steps %0d early %0d decoded %0d blocks %0d ring_bytes %0d ring_done %0d unknowns %0d",
             steps, early_count, decoded_count, block_count, ring_count, done_count, unknowns);
    // The run must reach the bank reads and the reorder buffer reads
    if (decoded_count < 2 * cloncurry_sova_pkg::S) begin
      $display("UNKNOWN CHECK INCOMPLETE: %0d decoded steps, fewer than 2S", decoded_count);
      unknowns++;
    end
    if (early_count < steps - 64 || done_count < 4) begin
      $display("UNKNOWN CHECK INCOMPLETE: %0d early steps, %0d ring accesses done", early_count, done_count);
      unknowns++;
    end
    if (unknowns == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
