// -----------------------------------------------------------------------------
// survivor_memory.sv
// Survivor banks, framing, training and pre-roll
// -----------------------------------------------------------------------------

module survivor_memory
  import cloncurry_sova_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        word_valid,
  input  logic                        word_sync,
  input  logic [STATES-1:0]           word_decision_intermediate,
  input  logic [STATES-1:0]           word_decision_final,
  input  logic [STATES*DIFF_BITS-1:0] word_difference_intermediate,
  input  logic [STATES*DIFF_BITS-1:0] word_difference_final,
  input  logic [3:0]                  best_state,
  input  logic                        framing_enable,
  output logic                        sync_fault,
  output logic                        decode_load,
  output logic                        decode_valid,
  output logic [127:0]                decode_word,
  output logic [3:0]                  preroll_path_state,
  output logic [U-1:0][3:0]           preroll_tracer_state,
  output logic [U-1:0][DIFF_BITS-1:0] preroll_tracer_difference
);

  localparam int BANKS          = 3;
  localparam int COPY_STEPS     = U / 2;
  localparam int READ_LATENCY   = 4;
  localparam int TRAINING_START = COPY_STEPS - 1;
  localparam int TRAINING_LAST  = TRAINING_START + TRAINING_STEPS;
  localparam int PREROLL_LOAD   = TRAINING_LAST + 1;
  localparam int PREROLL_ISSUE  = PREROLL_LOAD + 1 - READ_LATENCY;
  localparam int PREROLL_LAST   = PREROLL_ISSUE + COPY_STEPS - 1;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         in_valid;
  logic         in_sync;
  logic [119:0] in_word;
  logic [3:0]   in_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sync  <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_sync  <= word_valid & word_sync;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {word_difference_final, word_difference_intermediate, word_decision_final, word_decision_intermediate};
    in_best <= best_state;
  end

  // ---------------------------------------------------------------------------
  // Writer step and bank
  // ---------------------------------------------------------------------------

  // step_address and write_bank belong to the word in the input register.
  // Every bank access below is scheduled from them.
  logic [7:0] step_address;
  logic [1:0] write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_address <= '0;
      write_bank   <= '0;
    end else if (word_valid && in_valid) begin
      if (step_address == 8'(S - 1)) begin
        step_address <= '0;
        write_bank   <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
      end else begin
        step_address <= step_address + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block framing
  // ---------------------------------------------------------------------------

  logic [5:0]   frame_position;
  logic         frame_framed;
  logic         frame_restart;
  logic [127:0] write_word;

  block_framing u_block_framing (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid          (in_valid),
    .sync           (in_sync),
    .framing_enable (framing_enable),
    .position       (frame_position),
    .framed         (frame_framed),
    .restart        (frame_restart),
    .sync_fault     (sync_fault)
  );

  assign write_word = {frame_restart, frame_framed, frame_position, in_word};

  // ---------------------------------------------------------------------------
  // Bank roles
  // ---------------------------------------------------------------------------

  // In writer period P, bank P mod 3 is written, bank P-1 takes the copy and
  // then the pre-roll reads, and bank P-2 is decoded. Each bank thus has one
  // role for the whole period.
  logic [BANKS-1:0] role_written;
  logic [BANKS-1:0] role_copy;
  logic [BANKS-1:0] role_decode;
  logic [BANKS-1:0] written;

  for (genvar b = 0; b < BANKS; b++) begin : g_role
    assign role_written[b] = (write_bank == 2'(b));
    assign role_copy[b]    = (write_bank == 2'((b + 1) % BANKS));
    assign role_decode[b]  = (write_bank == 2'((b + 2) % BANKS));
  end

  logic copy_phase;
  logic preroll_phase;
  logic copy_flagged;

  assign copy_phase    = (step_address < 8'(COPY_STEPS));
  assign preroll_phase = (step_address >= 8'(PREROLL_ISSUE)) && (step_address <= 8'(PREROLL_LAST));
  assign copy_flagged  = |(role_copy & written);

  logic [BANKS-1:0] write_request;
  logic [BANKS-1:0] copy_request;
  logic [BANKS-1:0] preroll_request;
  logic [BANKS-1:0] decode_request;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign write_request[b]   = in_valid & role_written[b];
    assign copy_request[b]    = in_valid & role_copy[b] & copy_phase;
    assign preroll_request[b] = in_valid & role_copy[b] & written[b] & preroll_phase;
    assign decode_request[b]  = in_valid & role_decode[b] & written[b];
  end

  logic [7:0] copy_address;
  logic [7:0] preroll_address;
  logic [7:0] decode_address;

  assign copy_address    = 8'(S) + step_address;
  assign preroll_address = 8'(255 + PREROLL_ISSUE) - step_address;
  assign decode_address  = 8'(S - 1) - step_address;

  // ---------------------------------------------------------------------------
  // Written flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_request[b] && step_address == 8'(S - 1)) begin
          written[b] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro input registers
  // ---------------------------------------------------------------------------

  // These registers sit in each bank's channel and drive the macro pins
  // directly, so nothing may be placed between them and the macro.
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][127:0] bank_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_enable <= write_request | copy_request | preroll_request | decode_request;
      bank_write  <= write_request | copy_request;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_input
    logic write_clk;

    always_ff @(posedge clk) begin
      if (role_written[b]) begin
        bank_address[b] <= step_address;
      end else if (role_copy[b]) begin
        bank_address[b] <= copy_phase ? copy_address : preroll_address;
      end else begin
        bank_address[b] <= decode_address;
      end
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_request[b] | copy_request[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      bank_write_data[b] <= write_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][127:0] bank_read_data;

  sram_single_port_256x64 bank0_low (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0][63:0]),
    .read_data    (bank_read_data[0][63:0])
  );

  sram_single_port_256x64 bank0_high (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0][127:64]),
    .read_data    (bank_read_data[0][127:64])
  );

  sram_single_port_256x64 bank1_low (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1][63:0]),
    .read_data    (bank_read_data[1][63:0])
  );

  sram_single_port_256x64 bank1_high (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1][127:64]),
    .read_data    (bank_read_data[1][127:64])
  );

  sram_single_port_256x64 bank2_low (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2][63:0]),
    .read_data    (bank_read_data[2][63:0])
  );

  sram_single_port_256x64 bank2_high (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (bank_write_data[2][127:64]),
    .read_data    (bank_read_data[2][127:64])
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // Read data arrives late in the cycle after the access, so it goes straight
  // into a capture register beside the macro pins with no logic in between.
  logic [BANKS-1:0]        read_done;
  logic [BANKS-1:0][127:0] bank_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= bank_enable & ~bank_write;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_capture
    logic capture_clk;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      bank_capture[b] <= bank_read_data[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipelines
  // ---------------------------------------------------------------------------

  // Stage k holds a read issued k+1 cycles earlier: the access at stage 0,
  // capture at stage 1, word register load at stage 2, use at stage 3.
  logic [READ_LATENCY-1:0]            decode_pipe;
  logic [READ_LATENCY-2:0]            decode_first_pipe;
  logic [READ_LATENCY-2:0][BANKS-1:0] decode_bank_pipe;
  logic [READ_LATENCY-1:0]            preroll_pipe;
  logic [READ_LATENCY-2:0][BANKS-1:0] preroll_bank_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_pipe       <= '0;
      decode_first_pipe <= '0;
      decode_bank_pipe  <= '0;
      preroll_pipe      <= '0;
      preroll_bank_pipe <= '0;
    end else begin
      decode_pipe       <= {decode_pipe[READ_LATENCY-2:0], |decode_request};
      decode_first_pipe <= {decode_first_pipe[READ_LATENCY-3:0], (|decode_request) && step_address == '0};
      decode_bank_pipe  <= {decode_bank_pipe[READ_LATENCY-3:0], decode_request};
      preroll_pipe      <= {preroll_pipe[READ_LATENCY-2:0], |preroll_request};
      preroll_bank_pipe <= {preroll_bank_pipe[READ_LATENCY-3:0], preroll_request};
    end
  end

  // ---------------------------------------------------------------------------
  // Decode word
  // ---------------------------------------------------------------------------

  // Only flagged banks are ever selected, so a bank that holds no segment
  // since reset reads as zero, framing bits included.
  logic [127:0] decode_select;
  logic         decode_word_clk;

  always_comb begin
    decode_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      decode_select = decode_select | (bank_capture[b] & {128{decode_bank_pipe[2][b]}});
    end
  end

  clock_gate u_decode_word_gate (
    .clk         (clk),
    .enable      (decode_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (decode_word_clk)
  );

  always_ff @(posedge decode_word_clk) begin
    decode_word <= decode_select;
  end

  assign decode_valid = decode_pipe[3];
  assign decode_load  = decode_first_pipe[2];

  // ---------------------------------------------------------------------------
  // Trace-forward training
  // ---------------------------------------------------------------------------

  logic       training_start;
  logic       training_update;
  logic       training_finish;
  logic [3:0] start_state;

  assign training_start  = in_valid & copy_flagged & (step_address == 8'(TRAINING_START));
  assign training_update = in_valid & copy_flagged & (step_address > 8'(TRAINING_START)) & (step_address <= 8'(TRAINING_LAST));
  assign training_finish = in_valid & copy_flagged & (step_address == 8'(TRAINING_LAST));

  trace_forward u_trace_forward (
    .clk                   (clk),
    .scan_en               (scan_en),
    .start                 (training_start),
    .update                (training_update),
    .finish                (training_finish),
    .decision_intermediate (in_word[WORD_DECISION_INTERMEDIATE +: STATES]),
    .decision_final        (in_word[WORD_DECISION_FINAL +: STATES]),
    .best_state            (in_best),
    .start_state           (start_state)
  );

  // ---------------------------------------------------------------------------
  // Pre-roll tracker
  // ---------------------------------------------------------------------------

  logic [119:0] preroll_select;
  logic [119:0] preroll_word;
  logic         preroll_word_clk;
  logic         preroll_load;

  always_comb begin
    preroll_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      preroll_select = preroll_select | (120'(bank_capture[b]) & {120{preroll_bank_pipe[2][b]}});
    end
  end

  clock_gate u_preroll_word_gate (
    .clk         (clk),
    .enable      (preroll_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (preroll_word_clk)
  );

  always_ff @(posedge preroll_word_clk) begin
    preroll_word <= preroll_select;
  end

  // The load fans out to every tracer register, so it leaves a flip-flop.
  // The tracers need no start value: the pre-roll runs U/2 words, which
  // refills every stage before the decoder takes them over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preroll_load <= 1'b0;
    end else begin
      preroll_load <= in_valid & copy_flagged & (step_address == 8'(PREROLL_LOAD - 1));
    end
  end

  tracer_array u_pre_roll_tracker (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .load                    (preroll_load),
    .step                    (preroll_pipe[3]),
    .load_path_state         (start_state),
    .load_tracer_state       ('0),
    .load_tracer_difference  ('1),
    .decision_intermediate   (preroll_word[WORD_DECISION_INTERMEDIATE +: STATES]),
    .decision_final          (preroll_word[WORD_DECISION_FINAL +: STATES]),
    .difference_intermediate (preroll_word[WORD_DIFF_INTERMEDIATE +: STATES*DIFF_BITS]),
    .difference_final        (preroll_word[WORD_DIFF_FINAL +: STATES*DIFF_BITS]),
    .path_state              (preroll_path_state),
    .tracer_state            (preroll_tracer_state),
    .tracer_difference       (preroll_tracer_difference)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Every bank takes at most one access per cycle, and the word bus never
  // pauses once it has started, since the schedule counts cycles.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (3'(write_request[b]) + 3'(copy_request[b]) + 3'(preroll_request[b]) + 3'(decode_request[b]) <= 3'd1);
      end
      assert (word_valid || !in_valid);
    end
  end

endmodule
