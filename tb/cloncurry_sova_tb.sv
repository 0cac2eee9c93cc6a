// -----------------------------------------------------------------------------
// cloncurry_sova_tb.sv
// Self-checking top-level testbench for Cloncurry-SOVA
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cloncurry_sova_tb;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int     MAX_STEPS         = 16384;
  localparam int     MAX_BLOCKS        = 512;
  localparam int     SUMMARY_ENTRIES   = 21;
  localparam int     ALTERNATE_ENTRIES = 6;
  localparam longint EARLY_LATENCY_MAX = 12;
  localparam real    RING_PERIOD_NS    = 40.0;
  localparam real    RING_PHASE_NS     = 13.3;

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
  // Run control and results
  // ---------------------------------------------------------------------------

  string  test_name;
  string  case_folder;
  real    period_ns;
  int     errors          = 0;
  int     error_limit     = 20;
  longint core_cycle      = 0;
  longint watchdog_cycles = 1000000;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Watchdog on core cycles
  always @(negedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run still busy after %0d cycles (%0d early, %0d decoded outputs seen)",
               watchdog_cycles, early_index, decoded_index);
      errors++;
      finish_run();
    end

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------

  logic [16:0] stimulus_first      [MAX_STEPS];
  logic [1:0]  early_first         [MAX_STEPS];
  logic [14:0] decoded_first       [MAX_STEPS];
  logic [31:0] decoded_step_first  [MAX_STEPS];
  logic [16:0] stimulus_second     [MAX_STEPS];
  logic [1:0]  early_second        [MAX_STEPS];
  logic [14:0] decoded_second      [MAX_STEPS];
  logic [31:0] decoded_step_second [MAX_STEPS];
  logic [31:0] summary             [SUMMARY_ENTRIES];
  logic [14:0] decoded_alternate   [MAX_STEPS];
  logic [31:0] alternate           [ALTERNATE_ENTRIES];

  // Stream figures, index 0 for the first stream and 1 for the one after reset
  int stream_steps          [2];
  int stream_decoded        [2];
  int stream_early          [2];
  int stream_blocks         [2];
  int stream_corrected      [2];
  int stream_failed         [2];
  int stream_sync_faults    [2];
  int stream_max_flips      [2];
  int stream_first_mark     [2];
  int reset_after_steps;
  int ring_reset_step;

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_file(input string name, output bit present);
    present = readable({case_folder, "/", name});
    if (!present)
      fail($sformatf("missing vector file %s/%s", case_folder, name));
  endtask

  task automatic load_case;
    bit present;
    case_folder = {"tests/cases/", test_name};

    load_file("summary.hex", present);
    if (!present)
      return;
    $readmemh({case_folder, "/summary.hex"}, summary);

    load_file("stimulus.hex", present);
    if (present) $readmemh({case_folder, "/stimulus.hex"}, stimulus_first);
    load_file("early.hex", present);
    if (present) $readmemh({case_folder, "/early.hex"}, early_first);
    load_file("decoded.hex", present);
    if (present) $readmemh({case_folder, "/decoded.hex"}, decoded_first);
    load_file("decoded_step.hex", present);
    if (present) $readmemh({case_folder, "/decoded_step.hex"}, decoded_step_first);

    if (summary[7] != cloncurry_sova_pkg::U)
      fail($sformatf("case %s was generated for U = %0d, the design has U = %0d",
                     case_folder, summary[7], cloncurry_sova_pkg::U));

    stream_steps[0]       = summary[0];
    stream_decoded[0]     = summary[1];
    stream_early[0]       = summary[2];
    stream_blocks[0]      = summary[3];
    stream_corrected[0]   = summary[4];
    stream_failed[0]      = summary[5];
    stream_sync_faults[0] = summary[6];
    stream_max_flips[0]   = summary[8];
    stream_first_mark[0]  = summary[9];
    reset_after_steps     = summary[10];
    ring_reset_step       = summary[11];
    stream_steps[1]       = summary[12];
    stream_decoded[1]     = summary[13];
    stream_early[1]       = summary[14];
    stream_blocks[1]      = summary[15];
    stream_corrected[1]   = summary[16];
    stream_failed[1]      = summary[17];
    stream_sync_faults[1] = summary[18];
    stream_max_flips[1]   = summary[19];
    stream_first_mark[1]  = summary[20];

    if (reset_after_steps != 0) begin
      load_file("stimulus_after_reset.hex", present);
      if (present) $readmemh({case_folder, "/stimulus_after_reset.hex"}, stimulus_second);
      load_file("early_after_reset.hex", present);
      if (present) $readmemh({case_folder, "/early_after_reset.hex"}, early_second);
      load_file("decoded_after_reset.hex", present);
      if (present) $readmemh({case_folder, "/decoded_after_reset.hex"}, decoded_second);
      load_file("decoded_step_after_reset.hex", present);
      if (present) $readmemh({case_folder, "/decoded_step_after_reset.hex"}, decoded_step_second);
    end

    if (stream_steps[0] > MAX_STEPS || stream_steps[1] > MAX_STEPS
        || stream_blocks[0] > MAX_BLOCKS || stream_blocks[1] > MAX_BLOCKS)
      fail("case larger than the testbench arrays");

    if (test_name == "ring_counters" && errors == 0)
      load_alternate();
  endtask

  // Outputs of the same stream decoded with the other largest flip set
  bit alternate_loaded    = 1'b0;
  int alternate_max_flips = -1;
  int alternate_blocks    = 0;
  int alternate_first   [MAX_BLOCKS];
  int alternate_length  [MAX_BLOCKS];
  bit alternate_differs [MAX_BLOCKS];

  task automatic load_alternate;
    bit present;
    int block;
    int differing;

    load_file("alternate.hex", present);
    if (!present)
      return;
    $readmemh({case_folder, "/alternate.hex"}, alternate);
    load_file("decoded_alternate.hex", present);
    if (!present)
      return;
    $readmemh({case_folder, "/decoded_alternate.hex"}, decoded_alternate);
    if (alternate[0] > 3 || alternate[0] == stream_max_flips[0] || alternate[1] != stream_decoded[0]
        || alternate[2] != stream_blocks[0]) begin
      fail("alternate.hex does not fit summary.hex");
      return;
    end

    // Blocks in output order, and those that the two values decode differently
    block     = -1;
    differing = 0;
    for (int index = 0; index < stream_decoded[0]; index++) begin
      if (decoded_alternate[index][12] != decoded_first[index][12] || (block < 0 && !decoded_first[index][12])) begin
        fail($sformatf("decoded_alternate.hex and decoded.hex disagree on block starts at output %0d",
                       index));
        return;
      end
      if (decoded_first[index][12]) begin
        block++;
        alternate_first[block]   = index;
        alternate_length[block]  = 0;
        alternate_differs[block] = 1'b0;
      end
      alternate_length[block]++;
      if (decoded_alternate[index] != decoded_first[index] && !alternate_differs[block]) begin
        alternate_differs[block] = 1'b1;
        differing++;
      end
    end
    if (block + 1 != stream_blocks[0] || differing != alternate[5]) begin
      fail($sformatf("%0d blocks, %0d of them differing; alternate.hex lists %0d and %0d",
                     block + 1, differing, alternate[2], alternate[5]));
      return;
    end
    alternate_max_flips = alternate[0];
    alternate_blocks    = block + 1;
    alternate_loaded    = 1'b1;
  endtask

  function automatic logic [16:0] stimulus_word(input int stream, input int step);
    return (stream == 0) ? stimulus_first[step] : stimulus_second[step];
  endfunction

  function automatic logic [1:0] early_word(input int stream, input int index);
    return (stream == 0) ? early_first[index] : early_second[index];
  endfunction

  function automatic logic [14:0] decoded_word(input int stream, input int index);
    return (stream == 0) ? decoded_first[index] : decoded_second[index];
  endfunction

  function automatic int decoded_step_of(input int stream, input int index);
    return (stream == 0) ? decoded_step_first[index] : decoded_step_second[index];
  endfunction

  // ---------------------------------------------------------------------------
  // Sample port
  // ---------------------------------------------------------------------------

  // The port is driven on falling edges, so every rising edge samples a
  // settled pair. Resets change a quarter period before a rising edge, so the
  // checkers, which sample on falling edges, see them settled as well.

  longint step_zero_edge [2] = '{default: 64'd1 << 40};
  int     extra_mark_steps    = 0;
  int     feed_position       = -1;

  task automatic drive_pair(input logic [16:0] word);
    sample_0    = word[7:0];
    sample_1    = word[15:8];
    sample_sync = word[16];
  endtask

  task automatic drive_junk(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      drive_pair(17'($urandom));
    end
  endtask

  task automatic drive_zeros(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      drive_pair('0);
    end
  endtask

  task automatic assert_core_reset(input int next_stream);
    @(negedge core_clk);
    #(period_ns / 4.0);
    monitor_stream_next         = next_stream;
    feed_position               = -1;
    step_zero_edge[next_stream] = 64'd1 << 40;
    core_rst_n                  = 1'b0;
  endtask

  // Releases the core reset and drives junk up to step 0, which is the pair
  // at the third rising edge at which core_rst_n is high.
  task automatic release_core_reset;
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    drive_junk(1);
  endtask

  task automatic feed_stream(input int stream, input int first_step, input int count);
    logic [16:0] word;
    for (int step = first_step; step < first_step + count; step++) begin
      @(negedge core_clk);
      if (step == 0)
        step_zero_edge[stream] = core_cycle + 1;
      feed_position = step;
      word = (step < stream_steps[stream]) ? stimulus_word(stream, step) : '0;
      if (step < extra_mark_steps)
        word[16] = 1'b1;
      drive_pair(word);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checkers
  // ---------------------------------------------------------------------------

  // Checker state belongs to the checker process alone, which restarts it at
  // the first falling edge of each core reset. Sequences that wrote it and
  // read it back across a wait were miscompiled by Verilator's lifetime pass.
  int     monitor_stream_next = 0;
  bit     restart_done        = 1'b0;
  int     monitor_stream      = 0;
  int     early_index         = 0;
  longint early_latency       = -1;
  longint early_latency_max   = 0;
  int     decoded_index       = 0;
  longint decoded_latency     = -1;
  longint decoded_first_edge  = -1;
  longint decoded_last_edge   = -1;
  int     decoded_gaps        = 0;
  longint previous_valid_edge = -1;

  // Blocks seen at the decoded port since the last core reset
  int     blocks_seen      = 0;
  int     corrected_seen   = 0;
  int     failed_seen      = 0;
  int     listed_blocks    = 0;
  int     listed_corrected = 0;
  int     listed_failed    = 0;

  task automatic restart_checkers(input int stream);
    monitor_stream      = stream;
    early_index         = 0;
    early_latency       = -1;
    decoded_index       = 0;
    decoded_latency     = -1;
    decoded_first_edge  = -1;
    decoded_last_edge   = -1;
    decoded_gaps        = 0;
    previous_valid_edge = -1;
    blocks_seen         = 0;
    corrected_seen      = 0;
    failed_seen         = 0;
    listed_blocks       = 0;
    listed_corrected    = 0;
    listed_failed       = 0;
    block_tolerated     = 1'b0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      switch_block_edge[b]       = -1;
      switch_primary_misses[b]   = 0;
      switch_alternate_misses[b] = 0;
    end
    find_restarts(stream);
  endtask

  function automatic bit outputs_complete;
    return early_index >= stream_early[monitor_stream]
        && decoded_index >= stream_decoded[monitor_stream];
  endfunction

  function automatic string decoded_text(input logic [14:0] word);
    return $sformatf("bits %b rel0 %0d rel1 %0d start %b corrected %b failed %b",
                     word[1:0], word[6:2], word[11:7], word[12], word[13], word[14]);
  endfunction

  // Core-domain outputs, sampled on falling edges. An output seen here is at
  // the ports at the next rising edge, core_cycle + 1.
  always @(negedge core_clk) begin : output_checker
    longint      edge_index;
    logic [14:0] observed;
    logic [14:0] expected;
    longint      latency;
    int          step;

    edge_index = core_cycle + 1;

    if (!core_rst_n && !restart_done)
      restart_checkers(monitor_stream_next);
    restart_done = !core_rst_n;

    // Nothing is judged before the first rising edge has applied the reset
    if (core_cycle == 0)
      disable output_checker;

    if (!core_rst_n && (early_valid || decoded_valid))
      fail("valid output while the core is in reset");

    // Early decisions
    if (core_rst_n && early_valid) begin
      if (early_index < stream_early[monitor_stream]) begin
        latency = edge_index - (step_zero_edge[monitor_stream] + longint'(early_index));
        if (early_bits != early_word(monitor_stream, early_index))
          fail($sformatf("early step %0d: bits %b, expected %b", early_index,
                         early_bits, early_word(monitor_stream, early_index)));
        if (latency < 1 || latency > EARLY_LATENCY_MAX)
          fail($sformatf("early step %0d: latency %0d cycles", early_index, latency));
        if (early_latency < 0)
          early_latency = latency;
        else if (latency != early_latency)
          fail($sformatf("early step %0d: latency %0d cycles, earlier %0d", early_index,
                         latency, early_latency));
        if (latency > early_latency_max)
          early_latency_max = latency;
      end
      early_index++;
    end

    // Decoded output
    if (core_rst_n && decoded_valid) begin
      observed = {decoded_block_failed, decoded_block_corrected, decoded_block_start,
                  decoded_reliability_1, decoded_reliability_0, decoded_bits};

      if (decoded_block_start) begin
        if (block_tolerated)
          judge_tolerated_block();
        if (blocks_seen < BLOCK_RECORDS) begin
          block_first_edge[blocks_seen] = edge_index;
          block_corrected[blocks_seen]  = decoded_block_corrected;
          block_failed[blocks_seen]     = decoded_block_failed;
        end
        blocks_seen++;
        corrected_seen += decoded_block_corrected;
        failed_seen    += decoded_block_failed;
        block_tolerated = tolerance_first_edge >= 0 && edge_index >= tolerance_first_edge
                          && (tolerance_last_edge < 0 || edge_index <= tolerance_last_edge);
        tolerated_bits_changed  = 0;
        tolerated_steps_changed = 0;
        tolerated_all_corrected = 1'b1;
      end
      if (blocks_seen > 0 && blocks_seen <= BLOCK_RECORDS)
        block_last_edge[blocks_seen - 1] = edge_index;

      if (decoded_index < stream_decoded[monitor_stream]) begin
        expected = decoded_word(monitor_stream, decoded_index);
        step     = decoded_step_of(monitor_stream, decoded_index);
        latency  = edge_index - (step_zero_edge[monitor_stream] + longint'(step));
        if (expected[12]) begin
          listed_blocks++;
          listed_corrected += expected[13];
          listed_failed    += expected[14];
        end
        if (alternate_loaded)
          note_switch_output(observed, expected, decoded_index, step, edge_index);
        else if (block_tolerated && observed[12:2] == expected[12:2]) begin
          // Only the correction may differ here, see ring_reset
          tolerated_bits_changed += $countones(observed[1:0] ^ expected[1:0]);
          if (observed != expected)
            tolerated_steps_changed++;
          if (!observed[13] || observed[14])
            tolerated_all_corrected = 1'b0;
        end else if (observed != expected)
          fail($sformatf("decoded output %0d (step %0d): %s, expected %s", decoded_index,
                         step, decoded_text(observed), decoded_text(expected)));
        if (decoded_latency < 0)
          decoded_latency = latency;
        else if (latency != decoded_latency)
          fail($sformatf("decoded output %0d (step %0d): latency %0d cycles, earlier %0d",
                         decoded_index, step, latency, decoded_latency));
        if (decoded_first_edge < 0)
          decoded_first_edge = edge_index;
        else if (edge_index != previous_valid_edge + 1)
          decoded_gaps++;
        decoded_last_edge   = edge_index;
        previous_valid_edge = edge_index;
        if (decoded_index == stream_decoded[monitor_stream] - 1 && block_tolerated)
          judge_tolerated_block();
      end
      decoded_index++;
    end
  end

  // A block whose correction may have run with the reset value of CONTROL
  // (ring_reset) is accepted when it differs from the expected block only in
  // a different correction: same reliabilities, every step flagged corrected
  // and at most five bits other than expected.
  longint tolerance_first_edge     = -1;
  longint tolerance_last_edge      = -1;
  bit     block_tolerated          = 1'b0;
  int     tolerated_bits_changed   = 0;
  int     tolerated_steps_changed  = 0;
  bit     tolerated_all_corrected  = 1'b1;
  int     tolerated_blocks_changed = 0;

  function automatic void judge_tolerated_block;
    block_tolerated = 1'b0;
    if (tolerated_steps_changed == 0)
      return;
    tolerated_blocks_changed++;
    $display("block %0d: correction differs from the expected one in %0d bits",
             blocks_seen - 1, tolerated_bits_changed);
    if (!tolerated_all_corrected || tolerated_bits_changed > 5 || tolerated_blocks_changed > 2)
      fail($sformatf("block %0d differs from the expected block (%0d bits, corrected %b)",
                     blocks_seen - 1, tolerated_bits_changed, tolerated_all_corrected));
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration changes in mid-stream
  // ---------------------------------------------------------------------------

  // ring_counters changes CONTROL between its value and the alternate value
  // of the case. Each listed block must then equal its expected block with
  // one of the two values, and the value in use may change only once for
  // each write, at a block boundary in forward order. A block's analysis
  // begins about 3S + 10 cycles after its first word is on the word bus and
  // its output 3S + 115 cycles after, hence ANALYSIS_LEAD.
  localparam int     MAX_SWITCHES  = 16;
  localparam int     MIN_SWITCHES  = 4;
  localparam longint ANALYSIS_LEAD = 105;
  localparam longint LEAD_SLACK    = 8;

  longint switch_block_edge       [MAX_BLOCKS];
  int     switch_primary_misses   [MAX_BLOCKS];
  int     switch_alternate_misses [MAX_BLOCKS];
  int     control_writes = 0;
  longint control_write_edge  [MAX_SWITCHES];
  int     control_write_value [MAX_SWITCHES];

  function automatic void note_switch_output(input logic [14:0] observed,
                                             input logic [14:0] expected, input int index,
                                             input int step, input longint edge_index);
    int          block;
    logic [14:0] other;
    block = listed_blocks - 1;
    other = decoded_alternate[index];
    if (expected[12])
      switch_block_edge[block] = edge_index;
    if (observed != expected)
      switch_primary_misses[block]++;
    if (observed != other)
      switch_alternate_misses[block]++;
    if (observed != expected && observed != other)
      fail($sformatf("decoded output %0d (step %0d): %s, expected %s or, with max_flips %0d, %s",
                     index, step, decoded_text(observed), decoded_text(expected),
                     alternate_max_flips, decoded_text(other)));
  endfunction

  // Latest core edge, counted from the decision edge, at which a written
  // value is applied when no transfer is in flight
  function automatic longint apply_cycles;
    return longint'($ceil(RING_PERIOD_NS / period_ns)) + 7;
  endfunction

  function automatic bit block_uses(input int block, input int value);
    if (value == stream_max_flips[0])
      return switch_primary_misses[block] == 0;
    return switch_alternate_misses[block] == 0;
  endfunction

  task automatic judge_switches;
    int     value_of [MAX_SWITCHES + 1];
    int     last_old_only [MAX_SWITCHES];
    int     first_new_only [MAX_SWITCHES];
    int     epoch;
    int     lower;
    int     upper;
    int     other;
    int     seen_at_boundary;
    longint edge_index;
    bit     first_fits;
    bit     second_fits;

    value_of[0] = stream_max_flips[0];
    for (int w = 0; w < control_writes; w++) begin
      value_of[w + 1]   = control_write_value[w];
      last_old_only[w]  = -1;
      first_new_only[w] = -1;
    end

    epoch = 0;
    for (int b = 0; b < listed_blocks && b < alternate_blocks; b++) begin
      edge_index  = switch_block_edge[b];
      first_fits  = switch_primary_misses[b] == 0;
      second_fits = switch_alternate_misses[b] == 0;
      if (!first_fits && !second_fits) begin
        fail($sformatf("block %0d: %0d steps differ from the block with max_flips %0d and %0d from the one with %0d",
                       b, switch_primary_misses[b], stream_max_flips[0],
                       switch_alternate_misses[b], alternate_max_flips));
        continue;
      end

      // Writes whose change must (lower) or may (upper) have reached the block
      lower = 0;
      upper = 0;
      for (int w = 0; w < control_writes; w++) begin
        if (edge_index > control_write_edge[w] + apply_cycles() + ANALYSIS_LEAD + LEAD_SLACK)
          lower = w + 1;
        if (edge_index >= control_write_edge[w] + ANALYSIS_LEAD - LEAD_SLACK)
          upper = w + 1;
      end

      other = (value_of[epoch] == stream_max_flips[0]) ? alternate_max_flips : stream_max_flips[0];
      if (lower > epoch) begin
        if (!block_uses(b, value_of[lower]))
          fail($sformatf("block %0d at the port %0d cycles after CONTROL write %0d still uses max_flips %0d",
                         b, edge_index - control_write_edge[lower - 1], lower - 1,
                         value_of[lower - 1]));
        epoch = lower;
      end else if (!block_uses(b, value_of[epoch])) begin
        if (epoch < upper && block_uses(b, value_of[epoch + 1]))
          epoch++;
        else if (epoch < control_writes)
          fail($sformatf("block %0d uses max_flips %0d while %0d is in use, at the port %0d cycles after CONTROL write %0d (a change needs %0d)",
                         b, other, value_of[epoch], edge_index - control_write_edge[epoch], epoch,
                         ANALYSIS_LEAD - LEAD_SLACK));
        else
          fail($sformatf("block %0d uses max_flips %0d while %0d is in use after the last CONTROL write",
                         b, other, value_of[epoch]));
      end

      // Blocks that only one value explains enclose each change
      if (first_fits != second_fits && block_uses(b, value_of[epoch])) begin
        if (epoch > 0 && first_new_only[epoch - 1] < 0)
          first_new_only[epoch - 1] = b;
        if (epoch < control_writes)
          last_old_only[epoch] = b;
      end
    end

    seen_at_boundary = 0;
    for (int w = 0; w < control_writes; w++) begin
      if (last_old_only[w] >= 0 && first_new_only[w] == last_old_only[w] + 1)
        seen_at_boundary++;
      $display("CONTROL write %0d (max_flips %0d) at core edge %0d: blocks %0d and %0d enclose the change, %0d cycles after the write",
               w, control_write_value[w], control_write_edge[w], last_old_only[w], first_new_only[w],
               (first_new_only[w] < 0) ? -1
                                       : switch_block_edge[first_new_only[w]] - control_write_edge[w]);
    end
    if (control_writes < MIN_SWITCHES || seen_at_boundary != control_writes)
      fail($sformatf("%0d CONTROL writes changed the value (at least %0d required), %0d changes seen between adjacent blocks (all required)",
                     control_writes, MIN_SWITCHES, seen_at_boundary));
  endtask

  task automatic report_stream(input int stream);
    if (early_index < stream_early[stream])
      fail($sformatf("%0d of %0d early outputs seen", early_index, stream_early[stream]));
    if (decoded_index < stream_decoded[stream])
      fail($sformatf("%0d of %0d decoded outputs seen", decoded_index, stream_decoded[stream]));
    if (decoded_gaps != 0)
      fail($sformatf("%0d gaps in the decoded output", decoded_gaps));
    if (listed_blocks != stream_blocks[stream] || listed_corrected != stream_corrected[stream]
        || listed_failed != stream_failed[stream])
      fail($sformatf("listed outputs hold %0d blocks, %0d corrected, %0d failed; summary %0d, %0d, %0d",
                     listed_blocks, listed_corrected, listed_failed, stream_blocks[stream],
                     stream_corrected[stream], stream_failed[stream]));
    $display("stream %0d: %0d early and %0d decoded outputs checked, decoded latency %0d cycles",
             stream, stream_early[stream], stream_decoded[stream], decoded_latency);
  endtask

  task automatic report_throughput;
    real bits_per_cycle;
    real cycles;
    cycles = real'(decoded_last_edge - decoded_first_edge + 1);
    bits_per_cycle = (decoded_first_edge < 0) ? 0.0 : 2.0 * stream_decoded[monitor_stream] / cycles;
    $display("FIGURE throughput_mbps %0.1f", bits_per_cycle * 1000.0 / period_ns);
    if (bits_per_cycle < 2.0)
      fail($sformatf("throughput %0.3f bits per cycle, expected 2", bits_per_cycle));
  endtask

  task automatic report_early_latency;
    $display("FIGURE early_latency_cycles %0d", early_latency_max);
  endtask

  // Waits with the port at zero until every listed output has been seen
  task automatic drain_outputs;
    while (!outputs_complete()) begin
      @(negedge core_clk);
      drive_pair('0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  localparam logic [3:0] NODE           = 4'h3;
  localparam logic [3:0] OTHER_NODE     = 4'h5;
  localparam logic [7:0] IDENTITY       = 8'h00;
  localparam logic [7:0] CONTROL        = 8'h01;
  localparam logic [7:0] STATUS         = 8'h02;
  localparam logic [7:0] CAPTURE        = 8'h03;
  localparam logic [7:0] BLOCKS_LOW     = 8'h10;
  localparam logic [7:0] SYNC_HIGH      = 8'h17;
  localparam logic [7:0] IDENTITY_VALUE = 8'hC5;

  localparam logic [7:0] UNANSWERED     = 8'h00;
  localparam logic [7:0] DONE           = 8'h01;
  localparam logic [7:0] REFUSED        = 8'h02;
  localparam logic [7:0] NO_SUCH        = 8'h03;
  localparam logic [7:0] BUSY           = 8'h04;

  localparam int STATUS_CORE_RESET      = 0;
  localparam int STATUS_CONFIG_APPLIED  = 1;
  localparam int STATUS_CAPTURE_PENDING = 2;

  // Ring edges, numbered from time 0
  longint ring_cycle        = 0;
  longint core_low_edge     = -1;   // F1 of the last core reset
  longint core_high_edge    = -1;   // R1 of the last core reset
  longint ring_release_edge = -1;   // N1 of the last ring reset
  logic   core_rst_seen     = 1'b0;
  logic   ring_in_valid_taken = 1'b0;
  longint core_cycle_at_ring_edge = 0;

  // Results of the last frame
  longint frame_edge [4]      = '{default: -1};  // ring edge that took each byte
  longint frame_core_edge [4] = '{default: -1};  // core edges seen by then
  int     busy_answers = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    core_cycle_at_ring_edge = core_cycle;
    ring_in_valid_taken = ring_in_valid && ring_rst_n;
    if (core_rst_seen && !core_rst_n)
      core_low_edge = ring_cycle;
    if (!core_rst_n)
      core_high_edge = -1;
    else if (!core_rst_seen)
      core_high_edge = ring_cycle;
    core_rst_seen = core_rst_n;
    if (!ring_rst_n)
      ring_release_edge = -1;
    else if (ring_release_edge < 0)
      ring_release_edge = ring_cycle;
  end

  // The node answers one ring cycle after each byte, and is silent after an
  // idle edge and through N2 of a ring reset.
  always @(negedge ring_clk) begin : ring_idle_checker
    bit silent;
    if (ring_cycle == 0)
      disable ring_idle_checker;
    silent = !ring_rst_n || ring_release_edge < 0 || ring_cycle < ring_release_edge + 2
             || !ring_in_valid_taken;
    if (silent && (ring_out_valid || ring_out_data != 8'h00))
      fail($sformatf("ring output %b/%h after an edge without a byte to answer",
                     ring_out_valid, ring_out_data));
    if (!silent && !ring_out_valid)
      fail("ring byte not forwarded one ring cycle after it was taken");
  end

  task automatic ring_wait(input int cycles);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  // Sends one frame from a falling ring edge, collects its four answered
  // bytes and returns on the falling edge after the status byte.
  task automatic ring_frame(input logic [7:0] sent [4], output logic [7:0] returned [4],
                            input int length = 4);
    for (int k = 0; k < length; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = sent[k];
      @(negedge ring_clk);
      frame_edge[k]      = ring_cycle;
      frame_core_edge[k] = core_cycle_at_ring_edge;
      returned[k]        = ring_out_data;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] status, output logic [7:0] value);
    logic [7:0] sent [4];
    logic [7:0] returned [4];
    sent[0] = {NODE, write, 3'b000};
    sent[1] = address;
    sent[2] = data;
    sent[3] = 8'h00;
    ring_frame(sent, returned);
    status = returned[3];
    value  = returned[2];
    if (returned[0] != sent[0] || returned[1] != sent[1])
      fail($sformatf("ring frame to %h: header or address changed (%h %h)",
                     address, returned[0], returned[1]));
    if (write && returned[2] != sent[2])
      fail($sformatf("ring write to %h: data byte changed to %h", address, returned[2]));
    if (!write && status != DONE && value != 8'h00)
      fail($sformatf("ring read of %h: data %h with status %h", address, value, status));
    if (status == UNANSWERED || status > BUSY)
      fail($sformatf("ring access to %h: status %h", address, status));
  endtask

  task automatic ring_expect(input bit write, input logic [7:0] address, input logic [7:0] data,
                             input logic [7:0] expected_status, input logic [7:0] expected_value,
                             input string label);
    logic [7:0] status;
    logic [7:0] value;
    ring_access(write, address, data, status, value);
    if (status != expected_status)
      fail($sformatf("%s: status %h, expected %h", label, status, expected_status));
    else if (!write && status == DONE && value != expected_value)
      fail($sformatf("%s: value %h, expected %h", label, value, expected_value));
  endtask

  task automatic ring_read_status(output logic [7:0] value);
    logic [7:0] status;
    ring_access(1'b0, STATUS, 8'h00, status, value);
    if (status != DONE)
      fail($sformatf("STATUS read: status %h", status));
    if (value[7:3] != 0)
      fail($sformatf("STATUS read: reserved bits set (%h)", value));
  endtask

  // Frames for another node, one for this node with a nonzero reserved
  // field and a cut frame for another node leave unchanged.
  task automatic ring_pass_through;
    logic [7:0] sent [4];
    logic [7:0] returned [4];
    for (int frame = 0; frame < 4; frame++) begin
      sent[0] = (frame == 2) ? {NODE, 1'b1, 3'b010} : {OTHER_NODE, frame[0], 3'b000};
      sent[1] = (frame == 0) ? IDENTITY : CONTROL;
      sent[2] = 8'($urandom);
      sent[3] = (frame == 1) ? 8'h00 : 8'($urandom);
      ring_frame(sent, returned, (frame == 3) ? 2 : 4);
      for (int k = 0; k < ((frame == 3) ? 2 : 4); k++)
        if (returned[k] != sent[k])
          fail($sformatf("frame %0d for another node: byte %0d %h, sent %h",
                         frame, k, returned[k], sent[k]));
      if (frame == 3)
        @(negedge ring_clk);
    end
  endtask

  // Register map checks that do not depend on the core
  task automatic ring_register_map(input logic [1:0] control_value);
    ring_expect(1'b0, IDENTITY, 8'h00, DONE, IDENTITY_VALUE, "IDENTITY read");
    ring_expect(1'b1, IDENTITY, 8'h5A, NO_SUCH, 8'h00, "IDENTITY write");
    ring_expect(1'b0, 8'h04, 8'h00, NO_SUCH, 8'h00, "read of an unused address");
    ring_expect(1'b1, 8'h18, 8'h00, NO_SUCH, 8'h00, "write to an unused address");
    ring_expect(1'b1, STATUS, 8'hFF, NO_SUCH, 8'h00, "STATUS write");
    ring_expect(1'b1, BLOCKS_LOW, 8'hFF, NO_SUCH, 8'h00, "held counter write");
    ring_expect(1'b0, CONTROL, 8'h00, DONE, {6'd0, control_value}, "CONTROL read");
  endtask

  // Writes CONTROL, reads it back and waits until the core has applied it
  task automatic ring_configure(input logic [1:0] max_flips);
    logic [7:0] value;
    ring_expect(1'b1, CONTROL, {6'b101010, max_flips}, DONE, 8'h00, "CONTROL write");
    ring_read_status(value);
    if (value[STATUS_CONFIG_APPLIED])
      fail("CONFIG_APPLIED set in the frame after a CONTROL write");
    ring_expect(1'b0, CONTROL, 8'h00, DONE, {6'd0, max_flips}, "CONTROL read after write");
    ring_wait_config_applied();
  endtask

  task automatic ring_wait_config_applied;
    logic [7:0] value;
    int         frames;
    frames = 0;
    do begin
      ring_read_status(value);
      frames++;
    end while (!value[STATUS_CONFIG_APPLIED] && frames < 12);
    if (!value[STATUS_CONFIG_APPLIED])
      fail($sformatf("CONFIG_APPLIED still 0 after %0d STATUS reads (%h)", frames, value));
    config_applied_edge = core_cycle;
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  localparam int BLOCK_RECORDS = 1024;
  localparam longint SLACK_CYCLES = 8;
  localparam longint SYNC_SLACK   = 64;

  // Blocks seen at the decoded port since the last core reset
  longint block_first_edge [BLOCK_RECORDS];
  longint block_last_edge  [BLOCK_RECORDS];
  bit     block_corrected  [BLOCK_RECORDS];
  bit     block_failed     [BLOCK_RECORDS];

  // Restarts of the stream being fed, by step
  int     restart_step [MAX_BLOCKS];
  int     restart_count       = 0;
  longint config_applied_edge = -1;

  task automatic find_restarts(input int stream);
    bit framed;
    int position;
    framed        = 1'b0;
    position      = 0;
    restart_count = 0;
    for (int step = 0; step < stream_steps[stream]; step++) begin
      if (framed)
        position = (position + 1) % 64;
      if (stimulus_word(stream, step)[16]) begin
        if (!framed)
          framed = 1'b1;
        else if (position != 0 && restart_count < MAX_BLOCKS)
          restart_step[restart_count++] = step;
        position = 0;
      end
    end
    if (restart_count != stream_sync_faults[stream])
      fail($sformatf("stimulus holds %0d restarts, summary lists %0d",
                     restart_count, stream_sync_faults[stream]));
  endtask

  // A capture copies the counters at one edge after the request's decision
  // edge and before the acknowledge returns. Block pulses are taken to lie
  // within the block's own output cycles, so a held count lies between the
  // blocks wholly out before the earliest copy edge and those started by the
  // latest one.
  task automatic check_held(input string label, input longint copy_first, input longint copy_last,
                            input int stream, input int held [4]);
    int low [4];
    int high [4];
    for (int k = 0; k < 4; k++) begin
      low[k]  = 0;
      high[k] = 0;
    end
    for (int b = 0; b < blocks_seen && b < BLOCK_RECORDS; b++) begin
      if (b < blocks_seen - 1 && block_last_edge[b] + SLACK_CYCLES < copy_first) begin
        low[0]++;
        low[1] += block_corrected[b];
        low[2] += block_failed[b];
      end
      if (block_first_edge[b] - SLACK_CYCLES <= copy_last) begin
        high[0]++;
        high[1] += block_corrected[b];
        high[2] += block_failed[b];
      end
    end
    for (int r = 0; r < restart_count; r++) begin
      if (step_zero_edge[stream] + longint'(restart_step[r]) + SYNC_SLACK < copy_first)
        low[3]++;
      if (step_zero_edge[stream] + longint'(restart_step[r]) <= copy_last)
        high[3]++;
    end
    $display("%s: held blocks %0d (%0d to %0d), corrected %0d (%0d to %0d), failed %0d (%0d to %0d), sync faults %0d (%0d to %0d)",
             label, held[0], low[0], high[0], held[1], low[1], high[1], held[2], low[2], high[2],
             held[3], low[3], high[3]);
    for (int k = 0; k < 4; k++)
      if (held[k] < low[k] || held[k] > high[k])
        fail($sformatf("%s: held counter %0d is %0d, seen at the ports %0d to %0d",
                       label, k, held[k], low[k], high[k]));
  endtask

  task automatic read_held(output int held [4]);
    logic [7:0] status;
    logic [7:0] value;
    int         tries;
    for (int k = 0; k < 4; k++)
      held[k] = 0;
    for (int address = int'(BLOCKS_LOW); address <= int'(SYNC_HIGH); address++) begin
      tries = 0;
      do begin
        ring_access(1'b0, 8'(address), 8'h00, status, value);
        tries++;
        if (status == BUSY)
          busy_answers++;
      end while (status == BUSY && tries < 8);
      if (status != DONE)
        fail($sformatf("held counter read at %h: status %h", address, status));
      if (address[0])
        held[(address - int'(BLOCKS_LOW)) / 2][15:8] = value;
      else
        held[(address - int'(BLOCKS_LOW)) / 2][7:0] = value;
    end
  endtask

  task automatic capture_and_check(input string label, input int stream);
    logic [7:0] status;
    logic [7:0] value;
    longint     copy_first;
    longint     copy_last;
    int         held [4];
    ring_access(1'b1, CAPTURE, 8'h01, status, value);
    if (status != DONE) begin
      fail($sformatf("%s: CAPTURE write status %h", label, status));
      return;
    end
    copy_first = frame_core_edge[3] + 1;
    copy_last  = frame_core_edge[3] + longint'($ceil((3.0 * RING_PERIOD_NS) / period_ns)) + 4;
    read_held(held);
    check_held(label, copy_first, copy_last, stream, held);
  endtask

  // ---------------------------------------------------------------------------
  // Run sequences
  // ---------------------------------------------------------------------------

  // The core side feeds the sample port and the ring side makes the
  // accesses. They meet through these flags.
  bit ring_ready        = 1'b0;
  bit ring_parked       = 1'b0;
  bit ring_configured   = 1'b0;
  bit first_frames_done = 1'b0;
  bit core_finished     = 1'b0;
  bit ring_finished     = 1'b0;
  int saved_held [4]    = '{default: 0};

  task automatic core_power_up;
    drive_junk(8);
    while (!ring_ready)
      drive_junk(1);
    release_core_reset();
  endtask

  task automatic core_finish;
    drain_outputs();
    core_finished = 1'b1;
    while (!ring_finished)
      drive_zeros(1);
  endtask

  // Bytes at N1 and N2 are dropped, and the caller's next byte is taken at N3
  task automatic release_ring_reset;
    @(negedge ring_clk);
    ring_rst_n        = 1'b1;
    ring_in_valid     = 1'b1;
    ring_in_data      = 8'($urandom);
    @(negedge ring_clk);
    ring_in_data      = 8'($urandom);
    @(negedge ring_clk);
  endtask

  task automatic ring_power_up(input logic [1:0] max_flips);
    logic [7:0] value;
    repeat (3) begin
      ring_in_valid = 1'b1;
      ring_in_data  = 8'($urandom);
      @(negedge ring_clk);
    end
    release_ring_reset();
    ring_expect(1'b0, IDENTITY, 8'h00, DONE, IDENTITY_VALUE, "IDENTITY read at N3");
    if (frame_edge[0] != ring_release_edge + 2)
      fail("first frame after the ring reset not taken at N3");
    ring_pass_through();
    ring_register_map(2'd3);

    // Core still in reset
    ring_read_status(value);
    if (value[2:0] != 3'b001)
      fail($sformatf("STATUS %h with the core in reset, expected 01", value));
    ring_expect(1'b0, BLOCKS_LOW, 8'h00, REFUSED, 8'h00, "held counter read, core in reset");
    ring_expect(1'b1, CAPTURE, 8'h01, REFUSED, 8'h00, "CAPTURE write, core in reset");
    ring_expect(1'b0, CAPTURE, 8'h00, REFUSED, 8'h00, "CAPTURE read, core in reset");
    if (max_flips != 2'd3) begin
      ring_expect(1'b1, CONTROL, {6'b111111, max_flips}, DONE, 8'h00, "CONTROL write, core in reset");
      ring_expect(1'b0, CONTROL, 8'h00, DONE, {6'd0, max_flips}, "CONTROL read, core in reset");
    end
  endtask

  // After a core reset: the node sees the core from R5 on, and the
  // configuration must be in the core before the first mark.
  task automatic ring_after_core_release(input int stream, input logic [1:0] control_value);
    logic [7:0] value;
    wait (core_rst_n && core_high_edge > core_low_edge && ring_cycle >= core_high_edge + 4);
    @(negedge ring_clk);
    ring_read_status(value);
    if (value[STATUS_CORE_RESET] || value[STATUS_CAPTURE_PENDING])
      fail($sformatf("STATUS %h after the core reset", value));
    ring_wait_config_applied();
    if (config_applied_edge >= step_zero_edge[stream] + longint'(stream_first_mark[stream]))
      fail("configuration applied after the first sync mark");
    ring_expect(1'b0, CONTROL, 8'h00, DONE, {6'd0, control_value}, "CONTROL read");
  endtask

  task automatic ring_wait_step(input int step);
    wait (feed_position >= step);
    @(negedge ring_clk);
  endtask

  task automatic ring_finish(input int stream);
    wait (core_finished);
    @(negedge ring_clk);
    ring_pass_through();
    capture_and_check("final capture", stream);
    ring_finished = 1'b1;
  endtask

  task automatic save_held(input string label, input int stream);
    capture_and_check(label, stream);
    read_held(saved_held);
  endtask

  task automatic compare_saved_held(input string label);
    int held [4];
    read_held(held);
    for (int k = 0; k < 4; k++)
      if (held[k] != saved_held[k])
        fail($sformatf("%s: held counter %0d is %0d, held before %0d", label, k, held[k],
                       saved_held[k]));
  endtask

  // Frame of three bytes: no status, and the write has no effect
  task automatic ring_cut_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] sent [4];
    logic [7:0] returned [4];
    sent[0] = {NODE, 1'b1, 3'b000};
    sent[1] = address;
    sent[2] = data;
    sent[3] = 8'h00;
    ring_frame(sent, returned, 3);
    for (int k = 0; k < 3; k++)
      if (returned[k] != sent[k])
        fail($sformatf("cut frame: byte %0d %h, sent %h", k, returned[k], sent[k]));
    @(negedge ring_clk);
  endtask

  // Sample streams with one reset from power-up
  task automatic run_plain(input int captures);
    fork
      begin
        core_power_up();
        feed_stream(0, 0, stream_steps[0]);
        core_finish();
      end
      begin
        ring_power_up(2'(stream_max_flips[0]));
        ring_ready = 1'b1;
        ring_after_core_release(0, 2'(stream_max_flips[0]));
        for (int k = 1; k <= captures; k++) begin
          ring_wait_step(stream_first_mark[0] + k * (stream_steps[0] - stream_first_mark[0])
                         / (captures + 1));
          capture_and_check($sformatf("capture %0d", k), 0);
        end
        ring_finish(0);
      end
    join
  endtask

  // Writes CONTROL with no transfer in flight, timed so that the change falls
  // between two full blocks that the two values decode differently. Nothing
  // is written when no such pair is left.
  task automatic ring_switch_control(input logic [1:0] value, output bit written);
    longint output_edge;
    longint target_edge;
    longint frame_cycles;
    int     block;

    written = 1'b0;
    if (decoded_latency < 0 || control_writes >= MAX_SWITCHES)
      return;
    ring_wait_config_applied();

    // The decision edge falls midway between the old bound of the first
    // block and the new bound of the second.
    frame_cycles = longint'($ceil(3.5 * RING_PERIOD_NS / period_ns));
    block        = -1;
    for (int b = 1; b < alternate_blocks && block < 0; b++) begin
      output_edge = step_zero_edge[0] + longint'(decoded_step_first[alternate_first[b]])
                    + decoded_latency;
      target_edge = output_edge
                    - (2 * ANALYSIS_LEAD + apply_cycles() + cloncurry_sova_pkg::BLOCK_STEPS) / 2;
      if (alternate_differs[b - 1] && alternate_differs[b]
          && alternate_length[b - 1] == cloncurry_sova_pkg::BLOCK_STEPS
          && target_edge > core_cycle + frame_cycles + 8)
        block = b;
    end
    if (block < 0)
      return;

    ring_wait(1);
    while (core_cycle + frame_cycles < target_edge)
      @(negedge ring_clk);
    ring_expect(1'b1, CONTROL, {6'b010101, value}, DONE, 8'h00, "CONTROL write that changes the value");
    control_write_edge[control_writes]  = frame_core_edge[3];
    control_write_value[control_writes] = value;
    control_writes++;
    written = 1'b1;
    $display("CONTROL %0d written at core edge %0d, %0d cycles before block %0d is at the decoded port",
             value, frame_core_edge[3], output_edge - frame_core_edge[3], block);
  endtask

  // Ring accesses that meet captures, counter updates and transfers
  task automatic run_ring_counters;
    fork
      begin
        core_power_up();
        feed_stream(0, 0, stream_steps[0]);
        core_finish();
      end
      begin
        logic [7:0] value;
        logic [1:0] control_value;
        logic [1:0] next_value;
        bit         written;
        int         round;
        ring_power_up(2'(stream_max_flips[0]));
        ring_ready = 1'b1;
        ring_after_core_release(0, 2'(stream_max_flips[0]));
        control_value = 2'(stream_max_flips[0]);
        round = 0;
        while (feed_position < stream_steps[0] - 400) begin
          round++;
          capture_and_check($sformatf("round %0d", round), 0);

          // Rewrites of the value in use, which change nothing
          ring_expect(1'b1, CONTROL, {6'b111111, control_value}, DONE, 8'h00, "CONTROL write");
          ring_expect(1'b1, CONTROL, {6'b000000, control_value}, DONE, 8'h00,
                      "CONTROL write during a transfer");
          ring_expect(1'b0, CONTROL, 8'h00, DONE, {6'd0, control_value}, "CONTROL read after writes");
          ring_cut_write(CONTROL, {6'd0, ~control_value});
          ring_expect(1'b0, CONTROL, 8'h00, DONE, {6'd0, control_value},
                      "CONTROL read after a cut write");
          ring_expect(1'b1, CAPTURE, 8'h00, DONE, 8'h00, "CAPTURE write without request");
          ring_expect(1'b0, CAPTURE, 8'h00, DONE, 8'h00, "CAPTURE read");
          ring_read_status(value);
          if (value[STATUS_CORE_RESET])
            fail("STATUS shows a core reset");

          // Change of the value in mid-stream
          if (round % 3 == 0) begin
            next_value = (control_value == 2'(stream_max_flips[0])) ? 2'(alternate_max_flips)
                                                                    : 2'(stream_max_flips[0]);
            ring_switch_control(next_value, written);
            if (written)
              control_value = next_value;
          end
          ring_wait($urandom_range(0, 6));
        end
        $display("%0d capture rounds, %0d busy answers", round, busy_answers);
        ring_finish(0);
      end
    join
    judge_switches();
  endtask

  // Core reset alone after the first stream, then the second stream
  task automatic run_core_reset;
    fork
      begin
        core_power_up();
        feed_stream(0, 0, reset_after_steps);
        $display("before the core reset: %0d early and %0d decoded outputs of the first stream",
                 early_index, decoded_index);
        if (decoded_index == 0)
          fail("no decoded output before the core reset");
        assert_core_reset(1);
        drive_junk(16);
        while (!ring_parked)
          drive_junk(1);

        // Header of a frame at R1, the first ring edge after the release
        @(negedge ring_clk);
        fork
          first_cycle_frames();
        join_none
        @(negedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
        drive_junk(1);
        feed_stream(1, 0, stream_steps[1]);
        core_finish();
      end
      begin
        logic [7:0] value;
        ring_power_up(2'd3);
        ring_ready = 1'b1;
        ring_after_core_release(0, 2'(stream_max_flips[0]));
        ring_wait_step(reset_after_steps - 1500);
        save_held("before the core reset", 0);

        // Accesses decided between F3 and R4
        wait (!core_rst_n);
        wait (ring_cycle >= core_low_edge + 2);
        @(negedge ring_clk);
        ring_read_status(value);
        if (value[2:0] != 3'b001)
          fail($sformatf("STATUS %h during the core reset, expected 01", value));
        ring_expect(1'b1, CAPTURE, 8'h01, REFUSED, 8'h00, "CAPTURE write during the core reset");
        ring_expect(1'b0, SYNC_HIGH, 8'h00, REFUSED, 8'h00, "held counter read during the core reset");
        ring_expect(1'b0, CONTROL, 8'h00, DONE, 8'h03, "CONTROL read during the core reset");
        ring_expect(1'b1, CONTROL, 8'h03, DONE, 8'h00, "CONTROL write during the core reset");
        ring_parked = 1'b1;

        wait (first_frames_done);
        @(negedge ring_clk);
        ring_wait_config_applied();
        if (config_applied_edge >= step_zero_edge[1] + longint'(stream_first_mark[1]))
          fail("configuration applied after the first sync mark");
        ring_wait_step(3000);
        capture_and_check("after the core reset", 1);
        ring_finish(1);
      end
    join
  endtask

  task automatic first_cycle_frames;
    logic [7:0] status;
    logic [7:0] value;
    ring_access(1'b0, BLOCKS_LOW, 8'h00, status, value);
    if (frame_edge[0] != core_high_edge)
      fail("first frame after the core reset not at R1");
    if (status != REFUSED)
      fail($sformatf("held counter read decided at R3: status %h, expected refused", status));
    ring_read_status(value);
    if (value[STATUS_CORE_RESET])
      fail($sformatf("STATUS %h decided at R7 shows the core in reset", value));
    compare_saved_held("after the core reset");
    first_frames_done = 1'b1;
  endtask

  // Ring reset alone in mid-traffic, with a frame in flight
  task automatic run_ring_reset;
    fork
      begin
        core_power_up();
        feed_stream(0, 0, stream_steps[0]);
        core_finish();
      end
      begin
        logic [7:0] value;
        ring_power_up(2'(stream_max_flips[0]));
        ring_ready = 1'b1;
        ring_after_core_release(0, 2'(stream_max_flips[0]));
        ring_wait_step(ring_reset_step - 2000);
        save_held("before the ring reset", 0);

        // The rewrite of the same CONTROL value leaves a transfer in flight
        // when the reset asserts, and either outcome keeps the core at that
        // value until the reset value arrives.
        ring_wait_step(ring_reset_step);
        ring_expect(1'b1, CONTROL, {6'd0, 2'(stream_max_flips[0])}, DONE, 8'h00,
                    "CONTROL write before the ring reset");
        ring_in_valid = 1'b1;
        ring_in_data  = {NODE, 1'b0, 3'b000};
        @(negedge ring_clk);
        ring_in_data  = IDENTITY;
        @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n           = 1'b0;
        tolerance_first_edge = core_cycle;
        #1;
        if (ring_out_valid || ring_out_data != 8'h00)
          fail("ring output not cleared at once by the ring reset");
        repeat (4) begin
          @(negedge ring_clk);
          ring_in_data = 8'($urandom);
        end
        release_ring_reset();

        // Header at N3 restores CONTROL, which the reset returned to 3
        ring_expect(1'b1, CONTROL, {6'd0, 2'(stream_max_flips[0])}, DONE, 8'h00,
                    "CONTROL write at N3");
        ring_expect(1'b0, CONTROL, 8'h00, DONE, {6'd0, 2'(stream_max_flips[0])}, "CONTROL read");
        ring_read_status(value);
        if (value[STATUS_CORE_RESET] || value[STATUS_CAPTURE_PENDING])
          fail($sformatf("STATUS %h after the ring reset", value));
        ring_wait_config_applied();
        tolerance_last_edge = config_applied_edge + 64
                              + ((decoded_latency > 0) ? decoded_latency : 2000);
        compare_saved_held("after the ring reset");
        ring_pass_through();
        ring_register_map(2'(stream_max_flips[0]));
        ring_wait_step(ring_reset_step + 2000);
        capture_and_check("after the ring reset", 0);
        ring_finish(0);
      end
    join
    $display("%0d blocks corrected differently around the ring reset", tolerated_blocks_changed);
  endtask

  // Non-default CONTROL written before a core reset, marks right after it
  localparam int IGNORED_MARKS = 16;

  task automatic run_configured_reset;
    fork
      begin
        core_power_up();
        for (int step = 0; step < 1400 && !ring_configured; step++)
          feed_stream(0, step, 1);
        if (!ring_configured)
          fail("configuration not applied before the core reset");
        assert_core_reset(0);
        drive_junk(12);
        release_core_reset();
        extra_mark_steps = IGNORED_MARKS;
        feed_stream(0, 0, stream_steps[0]);
        core_finish();
      end
      begin
        ring_power_up(2'd3);
        ring_ready = 1'b1;
        ring_after_core_release(0, 2'd3);
        ring_configure(2'(stream_max_flips[0]));
        ring_configured = 1'b1;
        wait (!core_rst_n);
        ring_after_core_release(0, 2'(stream_max_flips[0]));
        ring_wait_step(5000);
        capture_and_check("after the core reset", 0);
        ring_finish(0);
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    int final_stream;

    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'h00;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    drive_pair('0);

    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    $display("run %s", test_name);
    load_case();
    if (errors != 0)
      finish_run();
    watchdog_cycles = longint'(stream_steps[0]) + longint'(stream_steps[1]) + 6000;

    final_stream = 0;
    case (test_name)
      "workload":           run_plain(2);
      "saturation",
      "sync_faults",
      "failed_blocks",
      "competitors_final",
      "single_predecessor": run_plain(1);
      "ring_counters":      run_ring_counters();
      "core_reset": begin
        run_core_reset();
        final_stream = 1;
      end
      "ring_reset":         run_ring_reset();
      "configured_reset":   run_configured_reset();
      default:              fail($sformatf("unknown run %s", test_name));
    endcase

    report_stream(final_stream);
    report_early_latency();
    if (test_name == "workload")
      report_throughput();
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

endmodule
