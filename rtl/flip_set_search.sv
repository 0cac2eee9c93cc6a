// -----------------------------------------------------------------------------
// flip_set_search.sv
// Lowest-cost flip set that clears a block syndrome
// -----------------------------------------------------------------------------

module flip_set_search (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Block from the analyzer, valid while search_start is high
  input  logic            search_start,
  input  logic [7:0][4:0] list_reliability,
  input  logic [7:0][6:0] list_position,
  input  logic [7:0][3:0] list_weight,
  input  logic [3:0]      syndrome,
  input  logic [1:0]      max_flips,
  input  logic [9:0]      first_step,

  // Result, valid from the cycle of result_ready until the next search ends
  output logic            result_ready,
  output logic [9:0]      result_first_step,
  output logic            result_corrected,
  output logic            result_failed,
  output logic [2:0][6:0] result_flip_position,
  output logic [2:0]      result_flip_valid
);

  // The engine visits the 28 rank pairs (i, j), i < j, in ascending order,
  // one a cycle, through three stages. Single flips are settled at the start.
  localparam int         LIST_LENGTH = 8;
  localparam logic [4:0] LAST_PAIR   = 5'd27;
  localparam logic [4:0] LAST_COUNT  = 5'd30;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic       search_busy;
  logic       search_finish;
  logic [4:0] search_count;

  assign search_finish = search_busy && search_count == LAST_COUNT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy  <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      if (search_start) begin
        search_busy <= 1'b1;
      end else if (search_finish) begin
        search_busy <= 1'b0;
      end
      result_ready <= search_finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic snapshot_clk;
  logic engine_clk;
  logic result_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (search_start),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (search_start || search_busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (search_finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  // The analyzer starts on the next block at once, so the search works on
  // its own copy of the list.
  logic [7:0][4:0] snapshot_reliability;
  logic [7:0][6:0] snapshot_position;
  logic [7:0][3:0] snapshot_weight;
  logic [3:0]      snapshot_syndrome;
  logic [1:0]      snapshot_max_flips;
  logic [9:0]      snapshot_first_step;

  always_ff @(posedge snapshot_clk) begin
    snapshot_reliability <= list_reliability;
    snapshot_position    <= list_position;
    snapshot_weight      <= list_weight;
    snapshot_syndrome    <= syndrome;
    snapshot_max_flips   <= max_flips;
    snapshot_first_step  <= first_step;
  end

  // ---------------------------------------------------------------------------
  // Single flips
  // ---------------------------------------------------------------------------

  // The list is in ascending cost, so the first matching rank is the best
  // single flip.
  logic       single_found;
  logic [2:0] single_rank;

  always_comb begin
    single_found = 1'b0;
    single_rank  = 3'd0;
    for (int i = LIST_LENGTH - 1; i >= 0; i--) begin
      if (list_weight[i] == syndrome) begin
        single_found = 1'b1;
        single_rank  = 3'(i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: pair (i, j)
  // ---------------------------------------------------------------------------

  logic [2:0] rank_i;
  logic [2:0] rank_j;

  logic       stage1_valid;
  logic [2:0] stage1_rank_i;
  logic [2:0] stage1_rank_j;
  logic [4:0] stage1_reliability_i;
  logic [4:0] stage1_reliability_j;
  logic       stage1_pair_match;
  logic [3:0] stage1_target;

  always_ff @(posedge engine_clk) begin
    if (search_start) begin
      search_count <= '0;
      rank_i       <= 3'd0;
      rank_j       <= 3'd1;
      stage1_valid <= 1'b0;
    end else begin
      search_count <= search_count + 5'd1;
      if (rank_j == 3'd7) begin
        rank_i <= rank_i + 3'd1;
        rank_j <= rank_i + 3'd2;
      end else begin
        rank_j <= rank_j + 3'd1;
      end
      stage1_valid <= search_count <= LAST_PAIR;
    end

    stage1_rank_i        <= rank_i;
    stage1_rank_j        <= rank_j;
    stage1_reliability_i <= snapshot_reliability[rank_i];
    stage1_reliability_j <= snapshot_reliability[rank_j];
    stage1_pair_match    <= (snapshot_weight[rank_i] ^ snapshot_weight[rank_j]) == snapshot_syndrome;
    stage1_target        <= snapshot_weight[rank_i] ^ snapshot_weight[rank_j] ^ snapshot_syndrome;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: best set with prefix (i, j)
  // ---------------------------------------------------------------------------

  // A pair always beats a triple with the same prefix. Of the triples
  // (i, j, k), the first matching k > j is the cheapest and comes first.
  logic       triple_found;
  logic [2:0] rank_k;
  logic [5:0] pair_cost;
  logic [6:0] triple_cost;
  logic       pair_allowed;
  logic       triple_allowed;

  always_comb begin
    triple_found = 1'b0;
    rank_k       = 3'd0;
    for (int k = LIST_LENGTH - 1; k >= 0; k--) begin
      if (3'(k) > stage1_rank_j && snapshot_weight[k] == stage1_target) begin
        triple_found = 1'b1;
        rank_k       = 3'(k);
      end
    end
    pair_cost      = {1'b0, stage1_reliability_i} + {1'b0, stage1_reliability_j};
    triple_cost    = {1'b0, pair_cost} + {2'b00, snapshot_reliability[rank_k]};
    pair_allowed   = stage1_pair_match && snapshot_max_flips >= 2'd2;
    triple_allowed = triple_found && snapshot_max_flips == 2'd3;
  end

  logic            stage2_valid;
  logic            candidate_found;
  logic [6:0]      candidate_cost;
  logic [1:0]      candidate_size;
  logic [2:0][2:0] candidate_rank;

  always_ff @(posedge engine_clk) begin
    stage2_valid      <= stage1_valid && !search_start;
    candidate_found   <= pair_allowed || triple_allowed;
    candidate_cost    <= pair_allowed ? {1'b0, pair_cost} : triple_cost;
    candidate_size    <= pair_allowed ? 2'd2 : 2'd3;
    candidate_rank[0] <= stage1_rank_i;
    candidate_rank[1] <= stage1_rank_j;
    candidate_rank[2] <= rank_k;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: running best
  // ---------------------------------------------------------------------------

  // Sets arrive in ascending rank order within each size, so a later set
  // replaces the best only on a smaller (cost, size).
  logic            best_found;
  logic [6:0]      best_cost;
  logic [1:0]      best_size;
  logic [2:0][2:0] best_rank;
  logic            candidate_better;

  assign candidate_better = candidate_found
                         && (!best_found || {candidate_cost, candidate_size} < {best_cost, best_size});

  always_ff @(posedge engine_clk) begin
    if (search_start) begin
      best_found   <= single_found && max_flips != 2'd0;
      best_cost    <= {2'b00, list_reliability[single_rank]};
      best_size    <= 2'd1;
      best_rank[0] <= single_rank;
    end else if (stage2_valid && candidate_better) begin
      best_found <= 1'b1;
      best_cost  <= candidate_cost;
      best_size  <= candidate_size;
      best_rank  <= candidate_rank;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic block_clean;

  assign block_clean = snapshot_syndrome == 4'd0;

  always_ff @(posedge result_clk) begin
    result_first_step <= snapshot_first_step;
    result_corrected  <= !block_clean && best_found;
    result_failed     <= !block_clean && !best_found;
    for (int m = 0; m < 3; m++) begin
      result_flip_position[m] <= snapshot_position[best_rank[m]];
      result_flip_valid[m]    <= !block_clean && best_found && best_size > 2'(m);
    end
  end

endmodule
