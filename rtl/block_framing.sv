// -----------------------------------------------------------------------------
// block_framing.sv
// Forward block framing of the survivor words
// -----------------------------------------------------------------------------

module block_framing
  import cloncurry_sova_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic       sync,
  input  logic       framing_enable,
  output logic [5:0] position,
  output logic       framed,
  output logic       restart,
  output logic       sync_fault
);

  logic       framed_last;
  logic [5:0] position_last;
  logic [5:0] position_expected;
  logic       mark;

  assign mark              = sync & framing_enable;
  assign position_expected = position_last + 6'd1;

  // ---------------------------------------------------------------------------
  // Current word
  // ---------------------------------------------------------------------------

  // Unframed words carry position 0. A mark off the grid restarts the block.
  always_comb begin
    position = '0;
    framed   = framed_last;
    restart  = 1'b0;
    if (framed_last) begin
      position = position_expected;
    end
    if (mark) begin
      framed   = 1'b1;
      position = '0;
      restart  = framed_last && (position_expected != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_last   <= 1'b0;
      position_last <= '0;
      sync_fault    <= 1'b0;
    end else begin
      sync_fault <= valid & restart;
      if (valid) begin
        framed_last   <= framed;
        position_last <= position;
      end
    end
  end

endmodule
