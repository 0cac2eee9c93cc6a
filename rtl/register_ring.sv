// -----------------------------------------------------------------------------
// register_ring.sv
// Ring node, configuration transfer and error counters
// -----------------------------------------------------------------------------

module register_ring
  import cloncurry_sova_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       core_rst_sync_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_rst_sync_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic       count_block,
  input  logic       count_corrected,
  input  logic       count_failed,
  input  logic       sync_fault,
  output logic [1:0] max_flips,
  output logic       framing_enable
);

  // ---------------------------------------------------------------------------
  // Register map and status codes
  // ---------------------------------------------------------------------------

  localparam logic [7:0] IDENTITY_VALUE   = 8'hC5;

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL  = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS   = 8'h02;
  localparam logic [7:0] ADDRESS_CAPTURE  = 8'h03;
  localparam logic [4:0] ADDRESS_COUNTERS = 5'b00010;

  localparam logic [2:0] STATUS_DONE      = 3'd1;
  localparam logic [2:0] STATUS_REFUSED   = 3'd2;
  localparam logic [2:0] STATUS_NO_SUCH   = 3'd3;
  localparam logic [2:0] STATUS_BUSY      = 3'd4;

  localparam int         COUNTERS         = 4;

  // ---------------------------------------------------------------------------
  // Reset crossings
  // ---------------------------------------------------------------------------

  logic core_reset_ring_n;
  logic ring_reset_core_n;
  logic ring_handshake_rst_n;
  logic core_handshake_rst_n;
  logic core_ready;
  logic ring_ready;

  reset_synchronizer u_core_reset_to_ring (
    .clk        (ring_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_ring_n)
  );

  reset_synchronizer u_ring_reset_to_core (
    .clk        (core_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_core_n)
  );

  // Either reset clears both ends of each handshake, so the toggles agree again
  assign ring_handshake_rst_n = ring_rst_sync_n & core_reset_ring_n;
  assign core_handshake_rst_n = core_rst_sync_n & ring_reset_core_n;

  // The foreign reset asserts asynchronously, so logic reads it only through
  // a second synchronizer clocked by its own domain.
  synchronizer u_core_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_sync_n),
    .data_in  (core_reset_ring_n),
    .data_out (core_ready)
  );

  synchronizer u_ring_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .data_in  (ring_reset_core_n),
    .data_out (ring_ready)
  );

  // Gates of registers with a reset stay open during reset. A simulation that
  // starts with the reset already low sees no reset edge, and the registers
  // then take their reset values at the clock edges instead.
  logic ring_in_reset;
  logic core_in_reset;

  assign ring_in_reset = ~ring_rst_sync_n;
  assign core_in_reset = ~core_rst_sync_n;

  // ---------------------------------------------------------------------------
  // Ring domain: frame tracking
  // ---------------------------------------------------------------------------

  logic [1:0] position;
  logic       header_byte;
  logic       address_byte;
  logic       data_byte;
  logic       status_byte;
  logic       header_for_node;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      position <= 2'd0;
    end else if (!ring_in_valid) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  assign header_byte     = ring_in_valid & (position == 2'd0);
  assign address_byte    = ring_in_valid & (position == 2'd1);
  assign data_byte       = ring_in_valid & (position == 2'd2);
  assign status_byte     = ring_in_valid & (position == 2'd3);
  assign header_for_node = (ring_in_data[7:4] == RING_NODE_ADDRESS) & (ring_in_data[2:0] == 3'b000);

  // Header
  logic       header_clk;
  logic       frame_for_node;
  logic       frame_write;

  clock_gate u_header_gate (
    .clk         (ring_clk),
    .enable      (header_byte | ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      frame_for_node <= 1'b0;
      frame_write    <= 1'b0;
    end else begin
      frame_for_node <= header_for_node;
      frame_write    <= ring_in_data[3];
    end
  end

  // Register address
  logic       address_clk;
  logic [7:0] frame_address;

  clock_gate u_address_gate (
    .clk         (ring_clk),
    .enable      ((address_byte & frame_for_node) | ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      frame_address <= 8'h00;
    end else begin
      frame_address <= ring_in_data;
    end
  end

  // Address decode
  logic       select_identity;
  logic       select_control;
  logic       select_status;
  logic       select_capture;
  logic       select_counter;
  logic       address_mapped;
  logic       address_writable;

  assign select_identity  = frame_address == ADDRESS_IDENTITY;
  assign select_control   = frame_address == ADDRESS_CONTROL;
  assign select_status    = frame_address == ADDRESS_STATUS;
  assign select_capture   = frame_address == ADDRESS_CAPTURE;
  assign select_counter   = frame_address[7:3] == ADDRESS_COUNTERS;
  assign address_mapped   = select_identity | select_control | select_status | select_capture | select_counter;
  assign address_writable = select_control | select_capture;

  // ---------------------------------------------------------------------------
  // Ring domain: handshake state
  // ---------------------------------------------------------------------------

  logic       config_request;
  logic       config_acknowledge;
  logic       config_acknowledge_sync;
  logic       config_in_flight;
  logic       config_dirty;
  logic       transfer_start;
  logic       capture_request;
  logic       capture_acknowledge;
  logic       capture_acknowledge_sync;
  logic       capture_pending;
  logic       config_applied;

  assign config_in_flight = config_request ^ config_acknowledge_sync;
  assign capture_pending  = capture_request ^ capture_acknowledge_sync;
  assign config_applied   = core_ready & ~config_dirty & ~config_in_flight;

  // ---------------------------------------------------------------------------
  // Ring domain: read data and outcome
  // ---------------------------------------------------------------------------

  logic [15:0] hold_count [COUNTERS];
  logic [1:0]  control_max_flips;
  logic        counter_read_allowed;
  logic [15:0] held_word;
  logic [7:0]  held_byte;
  logic [7:0]  register_value;
  logic [2:0]  read_outcome;
  logic [2:0]  write_outcome;
  logic [7:0]  read_byte;

  // The held byte is gated with its own qualifier, so the read path from the
  // core's hold registers is qualified by two synchronizers of that domain.
  assign counter_read_allowed = core_ready & ~capture_pending;
  assign held_word            = hold_count[frame_address[2:1]];
  assign held_byte            = (frame_address[0] ? held_word[15:8] : held_word[7:0]) & {8{counter_read_allowed}};

  always_comb begin
    register_value = 8'h00;
    if (select_identity) begin
      register_value = IDENTITY_VALUE;
    end
    if (select_control) begin
      register_value = {6'b000000, control_max_flips};
    end
    if (select_status) begin
      register_value = {5'b00000, capture_pending, config_applied, ~core_ready};
    end
    if (select_counter) begin
      register_value = held_byte;
    end
  end

  always_comb begin
    if (!address_mapped) begin
      read_outcome = STATUS_NO_SUCH;
    end else if ((select_capture | select_counter) & ~core_ready) begin
      read_outcome = STATUS_REFUSED;
    end else if (select_counter & capture_pending) begin
      read_outcome = STATUS_BUSY;
    end else begin
      read_outcome = STATUS_DONE;
    end
  end

  always_comb begin
    if (!address_writable) begin
      write_outcome = STATUS_NO_SUCH;
    end else if (select_capture & ~core_ready) begin
      write_outcome = STATUS_REFUSED;
    end else if (select_capture & capture_pending) begin
      write_outcome = STATUS_BUSY;
    end else begin
      write_outcome = STATUS_DONE;
    end
  end

  assign read_byte = (read_outcome == STATUS_DONE) ? register_value : 8'h00;

  // Data byte: write data kept for the commit, read outcome kept for the status byte
  logic       data_clk;
  logic [1:0] frame_write_data;
  logic [2:0] frame_read_outcome;

  clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      ((data_byte & frame_for_node) | ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      frame_write_data   <= 2'b00;
      frame_read_outcome <= 3'd0;
    end else begin
      frame_write_data   <= ring_in_data[1:0];
      frame_read_outcome <= read_outcome;
    end
  end

  // A write takes effect at its status byte, so a frame cut short never writes
  logic commit_write;
  logic control_write;
  logic capture_start;

  assign commit_write  = status_byte & frame_for_node & frame_write & (write_outcome == STATUS_DONE);
  assign control_write = commit_write & select_control;
  assign capture_start = commit_write & select_capture & frame_write_data[0];

  // ---------------------------------------------------------------------------
  // Ring domain: output byte
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (!ring_in_valid) begin
        ring_out_data <= 8'h00;
      end else if (data_byte & frame_for_node & ~frame_write) begin
        ring_out_data <= read_byte;
      end else if (status_byte & frame_for_node & frame_write) begin
        ring_out_data <= {5'b00000, write_outcome};
      end else if (status_byte & frame_for_node) begin
        ring_out_data <= {5'b00000, frame_read_outcome};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring domain: CONTROL and configuration transfer
  // ---------------------------------------------------------------------------

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (ring_clk),
    .enable      (control_write | ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      control_max_flips <= 2'b11;
    end else begin
      control_max_flips <= frame_write_data;
    end
  end

  // A write during a transfer leaves the flag set, so the last value is sent
  assign transfer_start = config_dirty & ~config_in_flight & core_ready;

  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      config_dirty   <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (control_write) begin
        config_dirty <= 1'b1;
      end else if (transfer_start) begin
        config_dirty <= 1'b0;
      end
      if (transfer_start) begin
        config_request <= ~config_request;
      end
    end
  end

  logic       transfer_clk;
  logic [1:0] transfer_max_flips;

  clock_gate u_transfer_gate (
    .clk         (ring_clk),
    .enable      (transfer_start | ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      transfer_max_flips <= 2'b11;
    end else begin
      transfer_max_flips <= control_max_flips;
    end
  end

  synchronizer u_config_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_handshake_rst_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Ring domain: capture request
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk or negedge ring_handshake_rst_n) begin
    if (!ring_handshake_rst_n) begin
      capture_request <= 1'b0;
    end else if (capture_start) begin
      capture_request <= ~capture_request;
    end
  end

  synchronizer u_capture_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_handshake_rst_n),
    .data_in  (capture_acknowledge),
    .data_out (capture_acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Core domain: configuration shadow and apply
  // ---------------------------------------------------------------------------

  logic       config_request_sync;
  logic       config_request_seen;
  logic       config_capture;
  logic       shadow_clk;
  logic [1:0] shadow_max_flips;
  logic       apply_pending;
  logic [1:0] apply_wait;
  logic       config_apply;
  logic       config_discard;

  synchronizer u_config_request_sync (
    .clk      (core_clk),
    .rst_n    (core_handshake_rst_n),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  assign config_capture = config_request_sync ^ config_request_seen;

  always_ff @(posedge core_clk or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      config_request_seen <= 1'b0;
    end else if (config_capture) begin
      config_request_seen <= config_request_sync;
    end
  end

  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_max_flips <= transfer_max_flips;
  end

  // A ring reset that clears the transfer register near the capture edge can
  // corrupt the shadow. The word is applied only after the synchronized ring
  // flag has stayed high for four edges, which covers that edge.
  assign config_apply   = apply_pending & ring_ready & (apply_wait == 2'd3);
  assign config_discard = apply_pending & ~ring_ready;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      apply_pending <= 1'b0;
      apply_wait    <= 2'd0;
    end else if (config_capture) begin
      apply_pending <= 1'b1;
      apply_wait    <= 2'd0;
    end else if (config_apply | config_discard) begin
      apply_pending <= 1'b0;
    end else if (apply_pending) begin
      apply_wait    <= apply_wait + 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      config_acknowledge <= 1'b0;
    end else if (config_apply | config_discard) begin
      config_acknowledge <= config_request_seen;
    end
  end

  // Applied configuration
  logic configuration_clk;

  clock_gate u_configuration_gate (
    .clk         (core_clk),
    .enable      (config_apply | core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      max_flips      <= 2'b11;
      framing_enable <= 1'b0;
    end else begin
      max_flips      <= shadow_max_flips;
      framing_enable <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core domain: counters and hold registers
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0] count_pulse;
  logic [15:0]         count [COUNTERS];
  logic                capture_request_sync;
  logic                hold_load;
  logic                hold_clk;

  assign count_pulse = {sync_fault, count_failed, count_corrected, count_block};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;

    clock_gate u_counter_gate (
      .clk         (core_clk),
      .enable      (count_pulse[i] | core_in_reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [15:0] counter_value;

    always_ff @(posedge counter_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        counter_value <= 16'h0000;
      end else begin
        counter_value <= counter_value + 16'h0001;
      end
    end

    assign count[i] = counter_value;

    always_ff @(posedge hold_clk) begin
      hold_count[i] <= count[i];
    end
  end

  synchronizer u_capture_request_sync (
    .clk      (core_clk),
    .rst_n    (core_handshake_rst_n),
    .data_in  (capture_request),
    .data_out (capture_request_sync)
  );

  // The acknowledge toggle is the seen copy of the request, so it returns
  // in the same edge that loads the hold registers.
  assign hold_load = capture_request_sync ^ capture_acknowledge;

  always_ff @(posedge core_clk or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      capture_acknowledge <= 1'b0;
    end else begin
      capture_acknowledge <= capture_request_sync;
    end
  end

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

endmodule
