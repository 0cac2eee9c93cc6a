// -----------------------------------------------------------------------------
// cloncurry_sova_pkg.sv
// Shared sizes and trellis tables
// -----------------------------------------------------------------------------

package cloncurry_sova_pkg;

  // Sizes
  localparam int U              = 24;
  localparam int S              = 256 - U / 2;
  localparam int STATES         = 10;
  localparam int METRIC_BITS    = 12;
  localparam int DIFF_BITS      = 5;
  localparam int BRANCH_BITS    = 6;
  localparam int BLOCK_STEPS    = 64;
  localparam int TRAINING_STEPS = 128;

  // State codes by index, oldest bit first
  localparam logic [3:0] STATE_CODE [STATES] = '{
    4'b0000, 4'b0001, 4'b0011, 4'b0110, 4'b0111,
    4'b1000, 4'b1001, 4'b1100, 4'b1110, 4'b1111
  };

  // Survivor word fields
  localparam int WORD_DECISION_INTERMEDIATE = 0;
  localparam int WORD_DECISION_FINAL        = 10;
  localparam int WORD_DIFF_INTERMEDIATE     = 20;
  localparam int WORD_DIFF_FINAL            = 70;
  localparam int WORD_POSITION              = 120;
  localparam int WORD_FRAMED                = 126;
  localparam int WORD_RESTART               = 127;

endpackage
