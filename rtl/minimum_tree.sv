// -----------------------------------------------------------------------------
// minimum_tree.sv
// Pipelined minimum over a vector of values
// -----------------------------------------------------------------------------

module minimum_tree #(
  parameter int INPUTS = 24,
  parameter int WIDTH  = 5,
  parameter int SPLIT  = 2
) (
  input  logic                         clk,
  input  logic [INPUTS-1:0][WIDTH-1:0] values,
  output logic [WIDTH-1:0]             minimum
);

  localparam int LEVELS = $clog2(INPUTS);

  function automatic int count_at(input int level);
    return (INPUTS + (1 << level) - 1) >> level;
  endfunction

  // Level l holds count_at(l) nodes. The nodes of level SPLIT are registered,
  // and an odd node at the end of a level passes up unchanged.
  logic [WIDTH-1:0] node   [LEVELS+1][INPUTS];
  logic [WIDTH-1:0] source [LEVELS+1][INPUTS];

  for (genvar j = 0; j < INPUTS; j++) begin : g_leaf
    assign node[0][j] = values[j];
  end

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    if (l > 0) begin : g_pairs
      for (genvar j = 0; j < count_at(l); j++) begin : g_node
        if (2 * j + 1 < count_at(l - 1)) begin : g_minimum
          assign node[l][j] = (source[l-1][2*j+1] < source[l-1][2*j]) ? source[l-1][2*j+1] : source[l-1][2*j];
        end else begin : g_pass
          assign node[l][j] = source[l-1][2*j];
        end
      end
    end

    for (genvar j = 0; j < count_at(l); j++) begin : g_source
      if (l == SPLIT) begin : g_register
        always_ff @(posedge clk) begin
          source[l][j] <= node[l][j];
        end
      end else begin : g_wire
        assign source[l][j] = node[l][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    minimum <= node[LEVELS][0];
  end

endmodule
