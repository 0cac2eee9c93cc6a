// -----------------------------------------------------------------------------
// reorder_buffer.sv
// Decoded-step store that restores forward order
// -----------------------------------------------------------------------------

module reorder_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // Decoded steps, newest first
  input  logic        store_valid,
  input  logic [9:0]  store_step,
  input  logic [15:0] store_record,

  // Reads, issued every other cycle
  input  logic        read_issue,
  input  logic [8:0]  analysis_word,
  input  logic        output_read,
  input  logic [8:0]  output_word,

  // Words held for the two processing cycles after capture
  output logic [31:0] analysis_data,
  output logic [31:0] output_data
);

  // ---------------------------------------------------------------------------
  // Write word assembly
  // ---------------------------------------------------------------------------

  // Word j holds steps 2j (low half) and 2j+1 (high half); words alternate
  // between the macros by j[0]. The decoder sends 2j+1 first, so the word is
  // complete, and written, once 2j has arrived.
  logic [31:0] write_data;
  logic [7:0]  write_address;
  logic [1:0]  write_enable;

  always_ff @(posedge clk) begin
    if (store_valid && store_step[0]) begin
      write_data[31:16] <= store_record;
    end
    if (store_valid && !store_step[0]) begin
      write_data[15:0] <= store_record;
      write_address    <= store_step[9:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= store_valid && !store_step[0] && !store_step[1];
      write_enable[1] <= store_valid && !store_step[0] &&  store_step[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Read addresses
  // ---------------------------------------------------------------------------

  // The output word trails the analysis word by an odd number of words, so
  // the two passes always read different macros in the same cycle.
  logic [7:0] read_address [2];
  logic [1:0] read_enable;
  logic       read_select;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address[0] <= analysis_word[0] ? output_word[8:1]   : analysis_word[8:1];
      read_address[1] <= analysis_word[0] ? analysis_word[8:1] : output_word[8:1];
      read_select     <= analysis_word[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable[0] <= read_issue && (!analysis_word[0] || output_read);
      read_enable[1] <= read_issue && ( analysis_word[0] || output_read);
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [31:0] read_data [2];

  sram_two_port_256x32 reorder0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  sram_two_port_256x32 reorder1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  // Capture every cycle. A macro is read at most every other cycle and holds
  // its read data in between, so each captured word stays for two cycles.
  logic [31:0] capture [2];
  logic        data_select;
  logic        capture_select;

  always_ff @(posedge clk) begin
    capture[0]     <= read_data[0];
    capture[1]     <= read_data[1];
    data_select    <= read_select;
    capture_select <= data_select;
  end

  assign analysis_data = capture_select ? capture[1] : capture[0];
  assign output_data   = capture_select ? capture[0] : capture[1];

  // ---------------------------------------------------------------------------
  // Slot checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Every word is written once, read by the analysis pass, then read by the
  // output pass, before it is written again.
  logic [255:0] slot_written  [2];
  logic [255:0] slot_analysed [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written[0]  <= '0;
      slot_written[1]  <= '0;
      slot_analysed[0] <= '0;
      slot_analysed[1] <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (write_enable[macro]) begin
          assert (!slot_written[macro][write_address])
            else $error("reorder%0d word %0d overwritten before its output read", macro, write_address);
          slot_written[macro][write_address] <= 1'b1;
        end
        if (read_enable[macro]) begin
          assert (slot_written[macro][read_address[macro]])
            else $error("reorder%0d word %0d read before it was written", macro, read_address[macro]);
          if (read_select == macro[0]) begin
            assert (!slot_analysed[macro][read_address[macro]])
              else $error("reorder%0d word %0d analysed twice", macro, read_address[macro]);
            slot_analysed[macro][read_address[macro]] <= 1'b1;
          end else begin
            assert (slot_analysed[macro][read_address[macro]])
              else $error("reorder%0d word %0d output before analysis", macro, read_address[macro]);
            slot_analysed[macro][read_address[macro]] <= 1'b0;
            slot_written[macro][read_address[macro]]  <= 1'b0;
          end
        end
      end
    end
  end
`endif

endmodule
