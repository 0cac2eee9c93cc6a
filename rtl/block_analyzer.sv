// -----------------------------------------------------------------------------
// block_analyzer.sv
// Block syndrome and eight least-reliable positions
// -----------------------------------------------------------------------------

module block_analyzer (
  input  logic            clk,
  input  logic            rst_n,

  // Framed steps in forward order
  input  logic            step_valid,
  input  logic            step_start,
  input  logic [1:0]      step_bits,
  input  logic [4:0]      step_reliability_0,
  input  logic [4:0]      step_reliability_1,
  input  logic [9:0]      step_number,
  input  logic [1:0]      max_flips,

  // Full block, valid in the cycle of block_complete
  output logic            block_complete,
  output logic [7:0][4:0] list_reliability,
  output logic [7:0][6:0] list_position,
  output logic [7:0][3:0] list_weight,
  output logic [3:0]      block_syndrome,
  output logic [1:0]      block_max_flips,
  output logic [9:0]      block_first_step
);

  localparam int         LIST_LENGTH  = 8;
  localparam logic [5:0] LAST_POSITION = 6'd63;

  // x^127 mod x^4+x+1, the weight of block position 0
  localparam logic [3:0] FIRST_WEIGHT = 4'b1011;

  // Weight of the next block position: multiply by x^-1 = x^3+1
  function automatic logic [3:0] next_weight(input logic [3:0] weight);
    return {weight[0], weight[3], weight[2], weight[1] ^ weight[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Position, weights and syndrome
  // ---------------------------------------------------------------------------

  logic [5:0] next_position;
  logic [3:0] step_weight;
  logic [3:0] syndrome;

  logic       block_begins;
  logic [5:0] position;
  logic [3:0] weight_0;
  logic [3:0] weight_1;
  logic [3:0] syndrome_update;

  always_comb begin
    block_begins    = step_valid && step_start;
    position        = step_start ? 6'd0 : next_position;
    weight_0        = step_start ? FIRST_WEIGHT : step_weight;
    weight_1        = next_weight(weight_0);
    syndrome_update = (step_start ? 4'd0 : syndrome)
                    ^ (step_bits[0] ? weight_0 : 4'd0)
                    ^ (step_bits[1] ? weight_1 : 4'd0);
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_weight <= next_weight(weight_1);
      syndrome    <= syndrome_update;
    end
    if (block_begins) begin
      block_max_flips  <= max_flips;
      block_first_step <= step_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position  <= '0;
      block_complete <= 1'b0;
    end else begin
      if (step_valid) begin
        next_position <= position + 6'd1;
      end
      block_complete <= step_valid && position == LAST_POSITION;
    end
  end

  assign block_syndrome = syndrome;

  // ---------------------------------------------------------------------------
  // Sorted list
  // ---------------------------------------------------------------------------

  // Entries are kept in ascending (reliability, position) order. Both bits of
  // a step come after every entry in the block, so an entry stays ahead of a
  // new bit of equal reliability, and bit 0 ahead of bit 1.
  logic [7:0]      entry_empty;
  logic [7:0][4:0] entry_reliability;
  logic [7:0][6:0] entry_position;
  logic [7:0][3:0] entry_weight;

  logic [7:0]      base_empty;
  logic [7:0]      before_0;
  logic [7:0]      before_1;
  logic [7:0]      first_before;
  logic [7:0]      second_before;
  logic            first_is_0;
  logic [4:0]      first_reliability;
  logic [6:0]      first_position;
  logic [3:0]      first_weight;
  logic [4:0]      second_reliability;
  logic [6:0]      second_position;
  logic [3:0]      second_weight;

  logic [7:0]      merged_empty;
  logic [7:0][4:0] merged_reliability;
  logic [7:0][6:0] merged_position;
  logic [7:0][3:0] merged_weight;

  // Ranks of the two new bits
  always_comb begin
    first_is_0         = step_reliability_0 <= step_reliability_1;
    first_reliability  = first_is_0 ? step_reliability_0 : step_reliability_1;
    first_position     = {position, !first_is_0};
    first_weight       = first_is_0 ? weight_0 : weight_1;
    second_reliability = first_is_0 ? step_reliability_1 : step_reliability_0;
    second_position    = {position, first_is_0};
    second_weight      = first_is_0 ? weight_1 : weight_0;

    for (int i = 0; i < LIST_LENGTH; i++) begin
      base_empty[i]    = entry_empty[i] || block_begins;
      before_0[i]      = base_empty[i] || step_reliability_0 < entry_reliability[i];
      before_1[i]      = base_empty[i] || step_reliability_1 < entry_reliability[i];
      first_before[i]  = step_valid && (first_is_0 ? before_0[i] : before_1[i]);
      second_before[i] = step_valid && (first_is_0 ? before_1[i] : before_0[i]);
    end
  end

  // Merge: slot i keeps its entry, takes a new bit, or takes the entry one or
  // two slots up
  always_comb begin
    for (int i = 0; i < LIST_LENGTH; i++) begin
      if (!first_before[i]) begin
        merged_empty[i]       = base_empty[i];
        merged_reliability[i] = entry_reliability[i];
        merged_position[i]    = entry_position[i];
        merged_weight[i]      = entry_weight[i];
      end else if (i == 0 || !first_before[(i + 7) % 8]) begin
        merged_empty[i]       = 1'b0;
        merged_reliability[i] = first_reliability;
        merged_position[i]    = first_position;
        merged_weight[i]      = first_weight;
      end else if (!second_before[(i + 7) % 8]) begin
        merged_empty[i]       = base_empty[(i + 7) % 8];
        merged_reliability[i] = entry_reliability[(i + 7) % 8];
        merged_position[i]    = entry_position[(i + 7) % 8];
        merged_weight[i]      = entry_weight[(i + 7) % 8];
      end else if (i == 1 || !second_before[(i + 6) % 8]) begin
        merged_empty[i]       = 1'b0;
        merged_reliability[i] = second_reliability;
        merged_position[i]    = second_position;
        merged_weight[i]      = second_weight;
      end else begin
        merged_empty[i]       = base_empty[(i + 6) % 8];
        merged_reliability[i] = entry_reliability[(i + 6) % 8];
        merged_position[i]    = entry_position[(i + 6) % 8];
        merged_weight[i]      = entry_weight[(i + 6) % 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_reliability <= merged_reliability;
    entry_position    <= merged_position;
    entry_weight      <= merged_weight;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_empty <= '1;
    end else begin
      entry_empty <= merged_empty;
    end
  end

  assign list_reliability = entry_reliability;
  assign list_position    = entry_position;
  assign list_weight      = entry_weight;

endmodule
