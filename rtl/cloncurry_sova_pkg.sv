// -----------------------------------------------------------------------------
// cloncurry_sova_pkg.sv
// Shared sizes and trellis tables
// -----------------------------------------------------------------------------

package cloncurry_sova_pkg;

  // Sizes
  localparam int U              = 32;
  localparam int S              = 256 - U / 2;
  localparam int STATES         = 10;
  localparam int METRIC_BITS    = 12;
  localparam int DIFF_BITS      = 5;
  localparam int BRANCH_BITS    = 6;
  localparam int BLOCK_STEPS    = 64;
  localparam int TRAINING_STEPS = 128;
  localparam int DECODE_LATENCY = 3 * S + 6;

  // State codes by index, oldest bit first, state 0 at the lowest bits
  localparam logic [4*STATES-1:0] STATE_CODES = {
    4'b1111, 4'b1110, 4'b1100, 4'b1001, 4'b1000,
    4'b0111, 4'b0110, 4'b0011, 4'b0001, 4'b0000
  };

  // ---------------------------------------------------------------------------
  // Trellis tables
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] state_code(int index);
    return STATE_CODES[4*index +: 4];
  endfunction

  // Index of a state code, STATES for a code outside the trellis
  function automatic int state_index(logic [3:0] code);
    int index;
    index = STATES;
    for (int i = 0; i < STATES; i++) begin
      if (state_code(i) == code) begin
        index = i;
      end
    end
    return index;
  endfunction

  // Code of the predecessor with the given oldest bit
  function automatic logic [3:0] predecessor_code(int state, int oldest);
    logic [3:0] code;
    code = state_code(state);
    return {1'(oldest), code[3:1]};
  endfunction

  function automatic bit has_two_predecessors(int state);
    return (state_index(predecessor_code(state, 0)) < STATES) &&
           (state_index(predecessor_code(state, 1)) < STATES);
  endfunction

  // Oldest bit of the predecessor of a single-predecessor state
  function automatic int single_older_bit(int state);
    return (state_index(predecessor_code(state, 0)) < STATES) ? 0 : 1;
  endfunction

  // Survivor word fields
  localparam int WORD_DECISION_INTERMEDIATE = 0;
  localparam int WORD_DECISION_FINAL        = 10;
  localparam int WORD_DIFF_INTERMEDIATE     = 20;
  localparam int WORD_DIFF_FINAL            = 70;
  localparam int WORD_POSITION              = 120;
  localparam int WORD_FRAMED                = 126;
  localparam int WORD_RESTART               = 127;

  // Register ring
  localparam logic [3:0] RING_NODE_ADDRESS = 4'h3;

endpackage
