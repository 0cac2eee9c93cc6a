// -----------------------------------------------------------------------------
// register_ring_tb.sv
// Unit testbench of the register ring node
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module register_ring_tb;

  import cloncurry_sova_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int         EDGES        = 150000;
  localparam int         CORE_EDGES   = 400000;
  localparam logic [7:0] IDENTITY     = 8'hC5;
  localparam logic [7:0] DONE         = 8'h01;
  localparam logic [7:0] REFUSED      = 8'h02;
  localparam logic [7:0] NO_SUCH      = 8'h03;
  localparam logic [7:0] BUSY         = 8'h04;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  core_period = 7.14;
  real  ring_period = 40.0;
  int   seed        = 1;
  int   QUIET_EDGES = 16;

  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;
  bit   core_run    = 1'b1;
  logic core_rst_n  = 1'b1;
  logic ring_rst_n  = 1'b1;
  bit   armed       = 1'b0;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  initial begin
    int value;
    if ($value$plusargs("core_ps=%d", value)) core_period = value / 1000.0;
    if ($value$plusargs("ring_ps=%d", value)) ring_period = value / 1000.0;
    if ($value$plusargs("seed=%d", value)) seed = value;
    QUIET_EDGES = 16 + int'($ceil(24.0 * core_period / ring_period));
    $timeformat(-9, 2, " ns", 12);
    void'($urandom(seed));
  end

  initial begin
    #1.3;
    forever begin
      #(core_period / 2.0);
      if (core_run || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Reset synchronizers as the top has them
  reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data  = 8'h00;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic [3:0] pulse         = 4'b0000;
  logic [1:0] max_flips;
  logic       framing_enable;

  register_ring dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .count_block     (pulse[0]),
    .count_corrected (pulse[1]),
    .count_failed    (pulse[2]),
    .sync_fault      (pulse[3]),
    .max_flips       (max_flips),
    .framing_enable  (framing_enable)
  );

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH ERROR at %t: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Ring edge history
  // ---------------------------------------------------------------------------

  // low[k] is set when a reset is low at any time from ring edge k up to
  // edge k+1. The bench never moves a reset on a clock edge.
  int      ring_edge = 0;
  realtime ring_edge_time [EDGES];
  bit      core_low [EDGES];
  bit      ring_low [EDGES];

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time[ring_edge] = $realtime;
    core_low[ring_edge]       = !core_rst_n;
    ring_low[ring_edge]       = !ring_rst_n;
  end

  always @(negedge core_rst_n) core_low[ring_edge] = 1'b1;
  always @(negedge ring_rst_n) ring_low[ring_edge] = 1'b1;

  function automatic bit core_low_at(input int edge_index);
    return edge_index < 1 ? 1'b1 : core_low[edge_index];
  endfunction

  function automatic bit ring_low_at(input int edge_index);
    return edge_index < 1 ? 1'b1 : ring_low[edge_index];
  endfunction

  // A byte taken at edge e is accepted from the third edge after release (N3)
  function automatic bit ring_accepts(input int e);
    return !ring_low_at(e - 2) && !ring_low_at(e - 1) && !ring_low_at(e);
  endfunction

  // The node sees the core out of reset from the fifth edge after release (R5)
  // until the second edge after the core reset is first sampled (F2).
  function automatic bit core_ready_at(input int e);
    return !core_low_at(e - 4) && !core_low_at(e - 3) &&
           !ring_low_at(e - 4) && !ring_low_at(e - 3);
  endfunction

  // ---------------------------------------------------------------------------
  // Core side: pulses, counter model and held values
  // ---------------------------------------------------------------------------

  int        core_edge = 0;
  realtime   core_edge_time [CORE_EDGES];
  int        pulse_mode = 0;
  int        pulse_percent = 50;
  int        model_count [4];
  logic [15:0] held_expected [4];
  bit        held_known = 1'b0;
  int        captures_seen = 0;
  int        capture_core_edge = -1;
  int        config_capture_edge = -1;
  int        pulses_in_capture_cycle = 0;
  int        count_peak = 0;

  // A capture seen at the falling edge takes place at the next rising edge,
  // unless a reset asserts in between; the held values are then unknown.
  logic [15:0] held_candidate [4];
  bit          candidate_valid = 1'b0;
  bit          candidate_cut   = 1'b0;

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time[core_edge] = $realtime;
    if (candidate_valid) begin
      if (candidate_cut) begin
        held_known = 1'b0;
      end else begin
        held_expected = held_candidate;
        held_known    = 1'b1;
      end
      candidate_valid = 1'b0;
      candidate_cut   = 1'b0;
    end
  end

  always @(negedge core_rst_n or negedge ring_rst_n) begin
    if (candidate_valid) candidate_cut = 1'b1;
  end

  // Values are read and driven at the falling edge for the next rising edge
  always @(negedge core_clk) begin
    logic [3:0] next_pulse;

    if (dut.hold_load) begin
      for (int i = 0; i < 4; i++) held_candidate[i] = model_count[i][15:0];
      candidate_valid = 1'b1;
      candidate_cut   = 1'b0;
      captures_seen++;
      capture_core_edge = core_edge + 1;
    end
    if (dut.config_capture) config_capture_edge = core_edge + 1;

    case (pulse_mode)
      0: next_pulse = 4'b0000;
      1: next_pulse = 4'b1111;
      default: begin
        for (int i = 0; i < 4; i++) next_pulse[i] = ($urandom_range(99) < pulse_percent);
      end
    endcase
    if (dut.hold_load && next_pulse != 4'b0000) pulses_in_capture_cycle++;
    pulse = next_pulse;

    if (!core_rst_sync_n) begin
      for (int i = 0; i < 4; i++) model_count[i] = 0;
    end else begin
      for (int i = 0; i < 4; i++) model_count[i] += next_pulse[i];
      if (model_count[0] > count_peak) count_peak = model_count[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Ring model state
  // ---------------------------------------------------------------------------

  int       position       = 0;
  bit       for_node       = 1'b0;
  bit       frame_write    = 1'b0;
  logic [7:0] address      = 8'h00;
  logic [7:0] write_data   = 8'h00;
  logic [7:0] read_data_seen;
  bit       read_may_done;
  bit       read_may_busy;
  bit       read_may_other;
  logic [7:0] read_status_other;
  logic [7:0] read_value_expected;
  bit       read_value_known;
  bit       read_value_any;

  logic [1:0] control      = 2'b11;
  int       control_commit_edge = -100;
  int       pending_commit_edge = -100;
  bit       pending_active = 1'b0;
  realtime  pending_until  = 0;
  bit       paused_at_commit = 1'b0;
  bit [3:0] allowed_flips  = 4'b1000;
  int       resume_edge    = -100;

  // Outcome counters for the summary
  int       frames_done    = 0;
  int       frames_refused = 0;
  int       frames_no_such = 0;
  int       frames_busy    = 0;
  int       frames_passed  = 0;
  int       frames_short   = 0;
  int       accepted_after_release = 0;

  // Pending capture: certain for the two edges after the commit or while the
  // core clock stands, possible until the acknowledge has surely returned.
  function automatic int pending_state(input int e);
    if (!pending_active) return 0;
    for (int k = pending_commit_edge - 1; k < e; k++) begin
      if (core_low_at(k)) return 0;
    end
    if (!core_run && paused_at_commit) return 2;
    if (e <= pending_commit_edge + 2) return 2;
    if (ring_edge_time[e] <= pending_until) return 1;
    return 0;
  endfunction

  function automatic void note_control(input logic [1:0] value);
    control                   = value;
    allowed_flips[value]      = 1'b1;
  endfunction

  function automatic void reset_model();
    position       = 0;
    for_node       = 1'b0;
    pending_active = 1'b0;
    note_control(2'b11);
    control_commit_edge = ring_edge;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring driver and monitor
  // ---------------------------------------------------------------------------

  bit         queue_valid [$];
  logic [7:0] queue_data  [$];
  bit         in_valid_at [EDGES];
  logic [7:0] in_data_at  [EDGES];

  task automatic push_byte(input bit valid, input logic [7:0] data);
    queue_valid.push_back(valid);
    queue_data.push_back(data);
  endtask

  task automatic push_frame(input logic [7:0] header, input logic [7:0] register_address,
                            input logic [7:0] data);
    push_byte(1'b1, header);
    push_byte(1'b1, register_address);
    push_byte(1'b1, data);
    push_byte(1'b1, 8'h00);
  endtask

  task automatic push_read(input logic [7:0] register_address);
    push_frame({RING_NODE_ADDRESS, 4'b0000}, register_address, 8'h5A);
  endtask

  task automatic push_write(input logic [7:0] register_address, input logic [7:0] data);
    push_frame({RING_NODE_ADDRESS, 4'b1000}, register_address, data);
  endtask

  task automatic push_idle(input int cycles);
    repeat (cycles) push_byte(1'b0, 8'h00);
  endtask

  task automatic drain();
    while (queue_valid.size() != 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
  endtask

  always @(negedge ring_clk) begin
    monitor(ring_edge);
    if (queue_valid.size() != 0) begin
      ring_in_valid = queue_valid.pop_front();
      ring_in_data  = queue_data.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = $urandom_range(255);
    end
    in_valid_at[ring_edge + 1] = ring_in_valid;
    in_data_at[ring_edge + 1]  = ring_in_data;
  end

  // Expected outcome of a read decided at edge e
  task automatic evaluate_read(input int e);
    bit ready;
    int pending;

    ready             = core_ready_at(e);
    pending           = pending_state(e);
    read_may_done     = 1'b0;
    read_may_busy     = 1'b0;
    read_may_other    = 1'b0;
    read_value_known  = 1'b1;
    read_value_any    = 1'b0;
    read_value_expected = 8'h00;

    if (address == 8'h00) begin
      read_may_done       = 1'b1;
      read_value_expected = IDENTITY;
    end else if (address == 8'h01) begin
      read_may_done       = 1'b1;
      read_value_expected = {6'b000000, control};
    end else if (address == 8'h02) begin
      read_may_done       = 1'b1;
      read_value_known    = 1'b0;
    end else if (address == 8'h03 || address[7:3] == 5'b00010) begin
      if (!ready) begin
        read_may_other    = 1'b1;
        read_status_other = REFUSED;
      end else if (address == 8'h03) begin
        read_may_done     = 1'b1;
      end else begin
        read_may_done     = pending != 2;
        read_may_busy     = pending != 0;
        read_value_known  = held_known;
        read_value_any    = !held_known;
        read_value_expected = address[0] ? held_expected[address[2:1]][15:8] :
                                           held_expected[address[2:1]][7:0];
      end
    end else begin
      read_may_other      = 1'b1;
      read_status_other   = NO_SUCH;
    end
  endtask

  // STATUS register bits, checked where the specification fixes them
  task automatic check_status_value(input int e, input logic [7:0] value);
    bit ready;
    int pending;
    bit quiet;

    ready   = core_ready_at(e);
    pending = pending_state(e);
    quiet   = 1'b1;
    for (int k = e - QUIET_EDGES; k <= e; k++) begin
      if (!core_ready_at(k)) quiet = 1'b0;
    end
    if (control_commit_edge >= e - QUIET_EDGES || resume_edge >= e - QUIET_EDGES || !core_run) quiet = 1'b0;

    if (value[7:3] != 5'b00000) fail($sformatf("STATUS upper bits %02h", value));
    if (value[0] != !ready) fail($sformatf("STATUS core-in-reset bit %0d at edge %0d", value[0], e));
    if (pending == 2 && !value[2]) fail("STATUS capture-pending bit clear during a capture");
    if (pending == 0 && value[2]) fail("STATUS capture-pending bit set with no capture");
    if (!ready && value[1]) fail("STATUS configuration-applied bit set while the core is in reset");
    if (e <= control_commit_edge + 3 && value[1]) fail("STATUS configuration-applied bit set during a transfer");
    if (quiet && !value[1]) fail("STATUS configuration-applied bit clear when quiet");
    checks++;
  endtask

  task automatic monitor(input int e);
    bit         accepted;
    bit         valid;
    logic [7:0] data;
    logic [7:0] expected;
    bit         ready;
    int         pending;
    logic [7:0] outcome;

    if (!armed) return;
    accepted = ring_accepts(e) && ring_rst_n;

    // Reset: nothing leaves and the node starts over
    if (!accepted) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00) begin
        fail($sformatf("ring_out not idle during ring reset: %b %02h", ring_out_valid, ring_out_data));
      end
      reset_model();
      return;
    end
    if (ring_low_at(e - 3) && in_valid_at[e]) accepted_after_release++;

    valid = in_valid_at[e];
    data  = in_data_at[e];
    expected = valid ? data : 8'h00;

    if (ring_out_valid !== valid) fail($sformatf("ring_out_valid %b, expected %b at edge %0d", ring_out_valid, valid, e));
    checks++;

    if (!valid) begin
      if (position != 0 && for_node) frames_short++;
      position = 0;
      if (ring_out_data !== 8'h00) fail("idle ring_out_data not zero");
      return;
    end

    case (position)
      0: begin
        for_node    = (data[7:4] == RING_NODE_ADDRESS) && (data[2:0] == 3'b000);
        frame_write = data[3];
        if (!for_node) frames_passed++;
        position    = 1;
      end
      1: begin
        if (for_node) address = data;
        position = 2;
      end
      2: begin
        if (for_node && !frame_write) begin
          evaluate_read(e);
          read_data_seen = ring_out_data;
          if (read_may_other) expected = 8'h00;
          else if (!read_may_busy && read_value_known) expected = read_value_expected;
          else expected = ring_out_data;
        end
        if (for_node && frame_write) write_data = data;
        position = 3;
      end
      default: begin
        if (for_node && !frame_write) begin
          outcome = ring_out_data;
          if (read_may_other) begin
            if (outcome !== read_status_other) fail($sformatf("read %02h status %02h, expected %02h", address, outcome, read_status_other));
          end else if (outcome === DONE && read_may_done) begin
            if (read_value_known && read_data_seen !== read_value_expected && address != 8'h02) begin
              fail($sformatf("read %02h data %02h, expected %02h", address, read_data_seen, read_value_expected));
            end
            if (address == 8'h02) check_status_value(e - 1, read_data_seen);
          end else if (outcome === BUSY && read_may_busy) begin
            if (read_data_seen !== 8'h00) fail("busy read returned data");
          end else begin
            fail($sformatf("read %02h status %02h not allowed (done %0d busy %0d) at edge %0d", address, outcome, read_may_done, read_may_busy, e));
          end
          expected = outcome;
          count_outcome(outcome);
        end
        if (for_node && frame_write) begin
          ready   = core_ready_at(e);
          pending = pending_state(e);
          outcome = ring_out_data;
          if (address == 8'h01) begin
            if (outcome !== DONE) fail($sformatf("CONTROL write status %02h", outcome));
            note_control(write_data[1:0]);
            control_commit_edge = e;
            commit_time         = ring_edge_time[e];
          end else if (address == 8'h03) begin
            if (!ready) begin
              if (outcome !== REFUSED) fail($sformatf("CAPTURE write status %02h, expected refused at edge %0d", outcome, e));
            end else if (pending == 2) begin
              if (outcome !== BUSY) fail($sformatf("CAPTURE write status %02h, expected busy", outcome));
            end else if (pending == 0) begin
              if (outcome !== DONE) fail($sformatf("CAPTURE write status %02h, expected done at edge %0d", outcome, e));
            end else if (outcome !== DONE && outcome !== BUSY) begin
              fail($sformatf("CAPTURE write status %02h, expected done or busy", outcome));
            end
            if (outcome === DONE && write_data[0]) begin
              pending_active      = 1'b1;
              pending_commit_edge = e;
              paused_at_commit    = !core_run;
              pending_until       = ring_edge_time[e] + 3 * core_period + 3 * ring_period;
            end
          end else begin
            if (outcome !== NO_SUCH) fail($sformatf("write to %02h status %02h, expected no such register", address, outcome));
          end
          expected = outcome;
          count_outcome(outcome);
        end
        position = 0;
      end
    endcase

    if (ring_out_data !== expected) begin
      fail($sformatf("ring_out_data %02h, expected %02h at edge %0d (position %0d)", ring_out_data, expected, e, position));
    end
  endtask

  function automatic void count_outcome(input logic [7:0] outcome);
    case (outcome)
      DONE:    frames_done++;
      REFUSED: frames_refused++;
      NO_SUCH: frames_no_such++;
      BUSY:    frames_busy++;
      default: ;
    endcase
  endfunction

  // Resuming the core clock restarts the acknowledge delay
  always @(posedge core_run) begin
    resume_edge = ring_edge;
    if (pending_active) pending_until = $realtime + 3 * core_period + 3 * ring_period;
  end

  // ---------------------------------------------------------------------------
  // Core-domain configuration checks
  // ---------------------------------------------------------------------------

  int framing_rises = 0;

  always @(max_flips) begin
    if (armed && core_rst_sync_n === 1'b1 && !allowed_flips[max_flips]) begin
      fail($sformatf("max_flips took %0d, which was never written", max_flips));
    end
  end

  bit      framing_rose      = 1'b0;
  realtime core_release_time = 0;
  realtime ring_fall_time    = -1.0e9;
  realtime commit_time       = 0;
  bit      measure_control   = 1'b0;
  realtime framing_delay_max = 0;
  realtime control_delay_max = 0;

  always @(posedge core_rst_n) core_release_time = $realtime;
  always @(negedge ring_rst_n) ring_fall_time = $realtime;

  // After a ring reset alone the core applies CONTROL's reset value within
  // five ring periods and seven core periods of the release
  realtime ring_release_time = 0;
  bit      measure_ring      = 1'b0;
  realtime resend_delay_max  = 0;

  always @(posedge ring_rst_n) ring_release_time = $realtime;

  always @(max_flips) begin
    realtime delay;
    delay = $realtime - ring_release_time;
    if (armed && measure_ring && max_flips == 2'b11 && ring_rst_n) begin
      if (delay > resend_delay_max) resend_delay_max = delay;
      if (delay > 5 * ring_period + 7 * core_period + 0.01) fail($sformatf("CONTROL reset value applied %0.2f ns after the ring release", delay));
    end
  end

  // framing_enable follows the core release within five ring periods and
  // seven core periods when the ring stays out of reset
  always @(posedge framing_enable) begin
    realtime delay;
    framing_rose = 1'b1;
    delay = $realtime - core_release_time;
    if (ring_fall_time < core_release_time - 3 * ring_period) begin
      if (delay > framing_delay_max) framing_delay_max = delay;
      if (delay > 5 * ring_period + 7 * core_period + 0.01) fail($sformatf("framing_enable %0.2f ns after the core release", delay));
    end
  end

  always @(max_flips) begin
    realtime delay;
    delay = $realtime - commit_time;
    if (armed && measure_control) begin
      if (delay > control_delay_max) control_delay_max = delay;
      if (delay > ring_period + 7 * core_period + 0.01) fail($sformatf("max_flips changed %0.2f ns after the CONTROL write", delay));
    end
  end

  always @(negedge core_clk) begin
    if (framing_rose) begin
      framing_rose = 1'b0;
      framing_rises++;
      if (control_commit_edge < ring_edge - QUIET_EDGES && max_flips !== control) begin
        fail($sformatf("first applied max_flips %0d, CONTROL holds %0d", max_flips, control));
      end
    end
  end

  always @(negedge framing_enable) begin
    if (armed && core_rst_sync_n !== 1'b0) fail("framing_enable fell without a core reset");
  end

  always @(negedge core_clk) begin
    if (armed && core_rst_sync_n === 1'b0) begin
      if (max_flips !== 2'b11 || framing_enable !== 1'b0) fail("configuration outputs not at reset values during core reset");
      allowed_flips[3] = 1'b1;
    end
  end

  // After a quiet stretch both domains must agree
  always @(negedge ring_clk) begin
    bit quiet;
    quiet = armed && core_run && core_rst_n && ring_rst_n && ring_edge > QUIET_EDGES;
    for (int k = ring_edge - QUIET_EDGES; quiet && k <= ring_edge; k++) begin
      if (!core_ready_at(k)) quiet = 1'b0;
    end
    if (control_commit_edge >= ring_edge - QUIET_EDGES || resume_edge >= ring_edge - QUIET_EDGES) quiet = 1'b0;
    if (quiet) begin
      if (max_flips !== control) fail($sformatf("max_flips %0d, CONTROL %0d after a quiet stretch", max_flips, control));
      if (framing_enable !== 1'b1) fail("framing_enable low after a quiet stretch");
      allowed_flips          = 4'b0000;
      allowed_flips[control] = 1'b1;
      checks++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Move a reset between clock edges, away from both clocks' edges
  task automatic settle_between_edges();
    @(posedge ring_clk);
    #(ring_period / 4.0 + 0.37);
  endtask

  task automatic random_frame();
    int kind;
    logic [7:0] header;
    logic [7:0] register_address;
    kind = $urandom_range(99);
    register_address = ($urandom_range(3) == 0) ? 8'($urandom_range(255)) : 8'($urandom_range(8'h18));
    if (kind < 20) begin
      header = {4'($urandom_range(15)), 4'($urandom_range(15))};
      if (header[7:4] == RING_NODE_ADDRESS) header[2:0] = 3'b001 + 3'($urandom_range(6));
      push_frame(header, 8'($urandom_range(255)), 8'($urandom_range(255)));
      push_byte(1'b0, 8'h00);
    end else if (kind < 45) begin
      push_read(register_address);
    end else if (kind < 55) begin
      push_write(8'h01, 8'($urandom_range(255)));
    end else if (kind < 65) begin
      push_write(8'h03, 8'($urandom_range(255)));
    end else if (kind < 75) begin
      push_write(register_address, 8'($urandom_range(255)));
    end else if (kind < 85) begin
      // Short frame: gap before the status byte
      header = {RING_NODE_ADDRESS, 1'($urandom_range(1)), 3'b000};
      push_byte(1'b1, header);
      repeat ($urandom_range(2)) push_byte(1'b1, 8'($urandom_range(255)));
      push_idle(1 + $urandom_range(2));
    end else begin
      push_read(8'h10 + 8'($urandom_range(7)));
      push_idle($urandom_range(3));
    end
  endtask

  task automatic random_traffic(input int frames);
    repeat (frames) begin
      while (queue_valid.size() > 16) @(posedge ring_clk);
      random_frame();
    end
    drain();
  endtask

  // Capture, wait for the acknowledge and read all eight bytes
  task automatic capture_and_read();
    push_write(8'h03, 8'h01);
    push_idle(12);
    for (int i = 0; i < 8; i++) push_read(8'h10 + 8'(i));
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  int         discard_cases   = 0;
  int         discard_applied = 0;
  int         ring_release_rounds = 0;
  int         first_frame_core = 0;

  initial begin : sequence_block
    int release_edge;

    // Power-up: both resets assert once the synchronizers have clocked, then
    // the ring is released first and the core later
    #((core_period > ring_period ? core_period : ring_period) * 3.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    armed      = 1'b1;
    #(ring_period * 3.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    release_edge = ring_edge;
    push_idle(1);
    push_read(8'h00);
    ring_release_rounds++;
    drain();
    push_write(8'h03, 8'h01);
    push_read(8'h10);
    push_read(8'h02);
    drain();
    wait_ring(3);
    settle_between_edges();
    core_rst_n = 1'b1;
    wait_ring(QUIET_EDGES);
    if (framing_enable !== 1'b1) fail("framing_enable not set after the first core reset");

    // Every register, both directions
    for (int a = 0; a < 8'h20; a++) push_read(8'(a));
    push_read(8'hFF);
    drain();
    measure_control = 1'b1;
    for (int value = 0; value < 4; value++) begin
      push_write(8'h01, 8'hFC | 8'(value));
      push_read(8'h01);
      push_idle(QUIET_EDGES + 4);
    end
    drain();
    measure_control = 1'b0;
    for (int a = 0; a < 8'h20; a++) begin
      if (a != 1 && a != 3) push_write(8'(a), 8'hFF);
    end
    push_write(8'h80, 8'h01);
    push_write(8'h03, 8'h00);
    drain();

    // Frames to other nodes and malformed frames
    pulse_mode = 2;
    random_traffic(400);

    // Counters at full rate against captures, with a wrap of every counter
    pulse_mode = 1;
    repeat (12) capture_and_read();
    wait_ring(11600);
    repeat (4) capture_and_read();
    pulse_mode = 2;
    pulse_percent = 90;
    repeat (8) capture_and_read();
    if (pulses_in_capture_cycle == 0) fail("no pulse met a capture cycle");

    // Captures and reads while the core clock stands: busy
    settle_between_edges();
    core_run = 1'b0;
    push_write(8'h03, 8'h01);
    push_write(8'h03, 8'h01);
    push_read(8'h12);
    push_read(8'h02);
    push_write(8'h01, 8'h02);
    push_write(8'h01, 8'h00);
    push_write(8'h01, 8'h01);
    drain();
    core_run = 1'b1;
    wait_ring(QUIET_EDGES + 4);
    capture_and_read();

    // CONTROL writes back to back, meeting transfers in flight
    for (int i = 0; i < 40; i++) push_write(8'h01, 8'($urandom_range(3)));
    push_idle(QUIET_EDGES + 4);
    drain();

    // Core reset alone, in mid-traffic, several times
    for (int round = 0; round < 6; round++) begin
      fork
        random_traffic(30);
        begin
          wait_ring(8 + $urandom_range(20));
          settle_between_edges();
          #($urandom_range(900) / 100.0);
          core_rst_n = 1'b0;
          wait_ring(4 + $urandom_range(8));
          settle_between_edges();
          core_rst_n = 1'b1;
        end
      join
      wait_ring(QUIET_EDGES + 4);
      capture_and_read();
    end

    // Core reset alone with counter reads at R4 to R7 around the first accepted one
    for (int offset = 0; offset < 4; offset++) begin
      drain();
      settle_between_edges();
      core_rst_n = 1'b0;
      push_write(8'h01, 8'h01);
      drain();
      settle_between_edges();
      core_rst_n = 1'b1;
      @(posedge ring_clk);
      // This edge is R1, so the read's data byte lands on R4 + offset
      push_idle(offset);
      push_read(8'h12);
      push_write(8'h03, 8'h01);
      drain();
      first_frame_core++;
      wait_ring(QUIET_EDGES + 4);
      capture_and_read();
    end

    // Ring reset alone, in mid-traffic, several times
    for (int round = 0; round < 6; round++) begin
      push_write(8'h01, 8'($urandom_range(2)));
      fork
        random_traffic(30);
        begin
          wait_ring(8 + $urandom_range(20));
          settle_between_edges();
          #($urandom_range(900) / 100.0);
          ring_rst_n = 1'b0;
          wait_ring(2 + $urandom_range(6));
          settle_between_edges();
          ring_rst_n = 1'b1;
        end
      join
      drain();
      // First accepted cycle: a header at N3, then a header at N2 that is lost
      push_write(8'h01, 8'h01 + 8'($urandom_range(1)));
      push_idle(QUIET_EDGES + 4);
      drain();
      measure_ring = 1'b1;
      settle_between_edges();
      ring_rst_n = 1'b0;
      wait_ring(3);
      settle_between_edges();
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      if (round % 2 == 0) begin
        push_idle(1);
        push_read(8'h10 + 8'($urandom_range(7)));
        push_write(8'h03, 8'h01);
        push_read(8'h01);
      end else begin
        push_frame({RING_NODE_ADDRESS, 4'b0000}, {RING_NODE_ADDRESS, 4'b0000}, 8'h02);
        push_byte(1'b1, 8'h00);
        push_byte(1'b1, 8'h00);
        push_idle(1);
      end
      ring_release_rounds++;
      drain();
      wait_ring(QUIET_EDGES + 4);
      measure_ring = 1'b0;
      capture_and_read();
    end

    // Ring reset against a configuration word at every offset of its capture
    for (int step = 0; step < 60; step++) begin
      push_write(8'h01, 8'h01);
      push_idle(QUIET_EDGES + 4);
      drain();
      config_capture_edge = -1;
      settle_between_edges();
      push_write(8'h01, 8'h02);
      wait_ring(5);
      #(step * core_period * 9.0 / 60.0);
      begin
        realtime reset_time;
        int      capture_edge;
        bit      applied;
        reset_time   = $realtime;
        ring_rst_n   = 1'b0;
        capture_edge = config_capture_edge;
        applied      = 1'b0;
        repeat (20) begin
          @(negedge core_clk);
          if (max_flips == 2'b10) applied = 1'b1;
        end
        ring_rst_n = 1'b1;
        drain();
        wait_ring(QUIET_EDGES + 4);
        if (max_flips == 2'b10) applied = 1'b1;
        if (capture_edge > 0) begin
          discard_cases++;
          if (applied) discard_applied++;
          if (applied != (reset_time > core_edge_time[capture_edge + 2])) begin
            fail($sformatf("configuration word %s with the ring reset %0.2f ns after its capture edge",
                           applied ? "applied" : "discarded", reset_time - core_edge_time[capture_edge]));
          end
        end
      end
    end

    // Final mixed traffic with both kinds of pulse
    pulse_mode = 2;
    pulse_percent = 50;
    random_traffic(200);
    capture_and_read();

    $display("SUMMARY frames done %0d refused %0d no-such %0d busy %0d passed %0d short %0d",
             frames_done, frames_refused, frames_no_such, frames_busy, frames_passed, frames_short);
    $display("SUMMARY captures %0d, capture-cycle pulses %0d, framing rises %0d, discard cases %0d (applied %0d)",
             captures_seen, pulses_in_capture_cycle, framing_rises, discard_cases, discard_applied);
    $display("SUMMARY ring releases %0d with %0d bytes at N3, core accesses at R4..R7 %0d, checks %0d",
             ring_release_rounds, accepted_after_release, first_frame_core, checks);
    $display("SUMMARY largest count %0d, framing delay %0.2f ns, CONTROL delay %0.2f ns, resend delay %0.2f ns",
             count_peak, framing_delay_max, control_delay_max, resend_delay_max);
    if (control_delay_max == 0 || framing_delay_max == 0 || resend_delay_max == 0) fail("delays not measured");
    if (frames_refused == 0 || frames_busy == 0 || frames_no_such == 0 || frames_passed == 0) fail("an outcome was never reached");
    if (discard_applied == 0 || discard_applied == discard_cases) fail("discard sweep missed one side");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
