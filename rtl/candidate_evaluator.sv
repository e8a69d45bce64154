// ============================================================================
// candidate_evaluator.sv          best subset key of one generator per cycle
// ============================================================================

module candidate_evaluator
  import qdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  flush,

  input  logic                  issue_valid,
  input  logic [7:0]            issue_generator,

  input  logic [127:0]          check_list_word,
  input  logic [127:0]          mask_word,

  input  logic [CHECKS-1:0]     residual,

  output logic                  busy,

  output logic                  score_write,
  output logic [7:0]            score_generator,
  output logic [KEY_BITS-1:0]   score_key,
  output logic [GEN_WEIGHT-1:0] score_subset
);

  localparam int GAIN_BITS   = 6;
  localparam int GROUPS      = 17;
  localparam int GROUP_SIZE  = 4;
  localparam int MERGE_TREES = 3;

  // ==========================================================================
  // Subset and group tables
  // ==========================================================================

  // Singles, then pairs, then triples, each in lexicographic order
  function automatic logic [GEN_WEIGHT-1:0] subset_qubits(int subset);
    int count;
    count = 0;
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      if (count == subset) begin
        return GEN_WEIGHT'(1 << i);
      end
      count++;
    end
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      for (int k = i + 1; k < GEN_WEIGHT; k++) begin
        if (count == subset) begin
          return GEN_WEIGHT'((1 << i) | (1 << k));
        end
        count++;
      end
    end
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      for (int k = i + 1; k < GEN_WEIGHT; k++) begin
        for (int m = k + 1; m < GEN_WEIGHT; m++) begin
          if (count == subset) begin
            return GEN_WEIGHT'((1 << i) | (1 << k) | (1 << m));
          end
          count++;
        end
      end
    end
    return '0;
  endfunction

  // Position of the n-th member of a subset
  function automatic int subset_member(int subset, int n);
    logic [GEN_WEIGHT-1:0] qubits;
    int count;
    qubits = subset_qubits(subset);
    count = 0;
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      if (qubits[i]) begin
        if (count == n) begin
          return i;
        end
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int subset_size(int subset);
    if (subset < 7) begin
      return 1;
    end
    if (subset < 28) begin
      return 2;
    end
    return 3;
  endfunction

  // Groups of up to four subsets of one size
  function automatic int group_first(int group);
    if (group < 2) begin
      return GROUP_SIZE * group;
    end
    if (group < 8) begin
      return 7 + GROUP_SIZE * (group - 2);
    end
    return 28 + GROUP_SIZE * (group - 8);
  endfunction

  function automatic int group_count(int group);
    int size_end;
    int first;
    first = group_first(group);
    size_end = (group < 2) ? 7 : ((group < 8) ? 28 : SUBSETS);
    return (size_end - first < GROUP_SIZE) ? size_end - first : GROUP_SIZE;
  endfunction

  // ==========================================================================
  // E1: table words
  // ==========================================================================

  logic       read_valid;
  logic [7:0] read_generator;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid     <= 1'b0;
      read_generator <= '0;
    end else begin
      read_valid     <= issue_valid & !flush;
      read_generator <= issue_generator;
    end
  end

  logic         gather_valid;
  logic [7:0]   gather_generator;
  logic [127:0] gather_checks;
  logic [111:0] gather_masks;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gather_valid     <= 1'b0;
      gather_generator <= '0;
      gather_checks    <= '0;
      gather_masks     <= '0;
    end else begin
      gather_valid     <= read_valid & !flush;
      gather_generator <= read_generator;
      gather_checks    <= check_list_word;
      gather_masks     <= mask_word[111:0];
    end
  end

  // ==========================================================================
  // E2: syndrome bits of the 16 slots
  // ==========================================================================

  // Unused slots (index 192 and above) read as satisfied checks
  logic [255:0] residual_padded;
  logic [15:0]  slot_signs;

  assign residual_padded = {64'b0, residual};

  for (genvar j = 0; j < GEN_SLOTS; j++) begin : g_gather
    assign slot_signs[j] = residual_padded[gather_checks[8*j +: 8]];
  end

  logic         parity_valid;
  logic [7:0]   parity_generator;
  logic [15:0]  parity_signs;
  logic [111:0] parity_masks;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_valid     <= 1'b0;
      parity_generator <= '0;
      parity_signs     <= '0;
      parity_masks     <= '0;
    end else begin
      parity_valid     <= gather_valid & !flush;
      parity_generator <= gather_generator;
      parity_signs     <= slot_signs;
      parity_masks     <= gather_masks;
    end
  end

  // ==========================================================================
  // E3: subset parities and gains
  // ==========================================================================

  // Slot term is +1, 0 or -1, summed with a bias of one per slot
  function automatic logic [GAIN_BITS-1:0] subset_gain(logic [15:0] parity, logic [15:0] signs);
    logic [1:0] term [16];
    logic [2:0] sum2 [8];
    logic [3:0] sum4 [4];
    logic [4:0] sum8 [2];
    logic [5:0] total;
    for (int j = 0; j < 16; j++) begin
      term[j] = {parity[j] & signs[j], !parity[j]};
    end
    for (int j = 0; j < 8; j++) begin
      sum2[j] = term[2*j] + term[2*j+1];
    end
    for (int j = 0; j < 4; j++) begin
      sum4[j] = sum2[2*j] + sum2[2*j+1];
    end
    for (int j = 0; j < 2; j++) begin
      sum8[j] = sum4[2*j] + sum4[2*j+1];
    end
    total = sum8[0] + sum8[1];
    return total - 6'd16;
  endfunction

  // Qubit columns across the slots
  logic [15:0] qubit_column [GEN_WEIGHT];

  for (genvar i = 0; i < GEN_WEIGHT; i++) begin : g_column
    for (genvar j = 0; j < GEN_SLOTS; j++) begin : g_slot
      assign qubit_column[i][j] = parity_masks[7*j+i];
    end
  end

  // Pair parities, reused by the triples
  logic [15:0] pair_parity [GEN_WEIGHT][GEN_WEIGHT];

  for (genvar i = 0; i < GEN_WEIGHT; i++) begin : g_pair_first
    for (genvar k = 0; k < GEN_WEIGHT; k++) begin : g_pair_second
      if (k > i) begin : g_used
        assign pair_parity[i][k] = qubit_column[i] ^ qubit_column[k];
      end else begin : g_unused
        assign pair_parity[i][k] = '0;
      end
    end
  end

  logic [SUBSETS*GAIN_BITS-1:0] subset_gains;

  for (genvar s = 0; s < SUBSETS; s++) begin : g_subset
    logic [15:0] parity;

    if (subset_size(s) == 1) begin : g_single
      assign parity = qubit_column[subset_member(s, 0)];
    end else if (subset_size(s) == 2) begin : g_double
      assign parity = pair_parity[subset_member(s, 0)][subset_member(s, 1)];
    end else begin : g_triple
      assign parity = pair_parity[subset_member(s, 0)][subset_member(s, 1)] ^ qubit_column[subset_member(s, 2)];
    end

    assign subset_gains[GAIN_BITS*s +: GAIN_BITS] = subset_gain(parity, parity_signs);
  end

  logic                         group_valid;
  logic [7:0]                   group_generator;
  logic [SUBSETS*GAIN_BITS-1:0] group_gains;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid     <= 1'b0;
      group_generator <= '0;
      group_gains     <= '0;
    end else begin
      group_valid     <= parity_valid & !flush;
      group_generator <= parity_generator;
      group_gains     <= subset_gains;
    end
  end

  // ==========================================================================
  // E4: best gain of each group, scaled to a key
  // ==========================================================================

  // Within one subset size the key order is the gain order
  logic [GROUPS*KEY_BITS-1:0] group_keys;
  logic [GROUPS*2-1:0]        group_locals;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GAIN_BITS-1:0]      best_gain;
    logic [1:0]                best_local;
    logic signed [KEY_BITS-1:0] wide_gain;
    logic signed [KEY_BITS-1:0] triple_gain;

    score_max_tree #(
      .COUNT      (group_count(g)),
      .KEY_BITS   (GAIN_BITS),
      .INDEX_BITS (2)
    ) u_tree (
      .keys       (group_gains[GAIN_BITS*group_first(g) +: GAIN_BITS*group_count(g)]),
      .valid      ({group_count(g){1'b1}}),
      .best_key   (best_gain),
      .best_index (best_local)
    );

    // Key = gain x 6 / size
    assign wide_gain   = {{(KEY_BITS-GAIN_BITS){best_gain[GAIN_BITS-1]}}, best_gain};
    assign triple_gain = wide_gain + (wide_gain <<< 1);

    if (g < 2) begin : g_single
      assign group_keys[KEY_BITS*g +: KEY_BITS] = triple_gain <<< 1;
    end else if (g < 8) begin : g_double
      assign group_keys[KEY_BITS*g +: KEY_BITS] = triple_gain;
    end else begin : g_triple
      assign group_keys[KEY_BITS*g +: KEY_BITS] = wide_gain <<< 1;
    end

    assign group_locals[2*g +: 2] = best_local;
  end

  logic                       merge_valid;
  logic [7:0]                 merge_generator;
  logic [GROUPS*KEY_BITS-1:0] merge_keys;
  logic [GROUPS*2-1:0]        merge_locals;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid     <= 1'b0;
      merge_generator <= '0;
      merge_keys      <= '0;
      merge_locals    <= '0;
    end else begin
      merge_valid     <= group_valid & !flush;
      merge_generator <= group_generator;
      merge_keys      <= group_keys;
      merge_locals    <= group_locals;
    end
  end

  // ==========================================================================
  // E5: groups 0-7 and 8-15 merged, group 16 passed on
  // ==========================================================================

  logic [MERGE_TREES*KEY_BITS-1:0] tree_keys;
  logic [MERGE_TREES*5-1:0]        tree_groups;
  logic [MERGE_TREES*2-1:0]        tree_locals;

  for (genvar t = 0; t < 2; t++) begin : g_merge
    logic [2:0] best_group;

    score_max_tree #(
      .COUNT      (8),
      .KEY_BITS   (KEY_BITS),
      .INDEX_BITS (3)
    ) u_tree (
      .keys       (merge_keys[KEY_BITS*8*t +: KEY_BITS*8]),
      .valid      (8'hff),
      .best_key   (tree_keys[KEY_BITS*t +: KEY_BITS]),
      .best_index (best_group)
    );

    assign tree_groups[5*t +: 5] = {2'(t), best_group};
    assign tree_locals[2*t +: 2] = merge_locals[2*(8*t+best_group) +: 2];
  end

  assign tree_keys[KEY_BITS*2 +: KEY_BITS] = merge_keys[KEY_BITS*16 +: KEY_BITS];
  assign tree_groups[10 +: 5]              = 5'd16;
  assign tree_locals[4 +: 2]               = merge_locals[32 +: 2];

  logic                            final_valid;
  logic [7:0]                      final_generator;
  logic [MERGE_TREES*KEY_BITS-1:0] final_keys;
  logic [MERGE_TREES*5-1:0]        final_groups;
  logic [MERGE_TREES*2-1:0]        final_locals;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_valid     <= 1'b0;
      final_generator <= '0;
      final_keys      <= '0;
      final_groups    <= '0;
      final_locals    <= '0;
    end else begin
      final_valid     <= merge_valid & !flush;
      final_generator <= merge_generator;
      final_keys      <= tree_keys;
      final_groups    <= tree_groups;
      final_locals    <= tree_locals;
    end
  end

  // ==========================================================================
  // E6: best subset, written to the key flops and the score table
  // ==========================================================================

  logic [1:0] best_tree;
  logic [4:0] best_group;
  logic [1:0] best_local;

  score_max_tree #(
    .COUNT      (MERGE_TREES),
    .KEY_BITS   (KEY_BITS),
    .INDEX_BITS (2)
  ) u_final (
    .keys       (final_keys),
    .valid      (3'b111),
    .best_key   (score_key),
    .best_index (best_tree)
  );

  assign best_group = final_groups[5*best_tree +: 5];
  assign best_local = final_locals[2*best_tree +: 2];

  // Group and position to qubit mask
  always_comb begin
    score_subset = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int l = 0; l < group_count(g); l++) begin
        if (best_group == 5'(g) && best_local == 2'(l)) begin
          score_subset = subset_qubits(group_first(g) + l);
        end
      end
    end
  end

  assign score_write     = final_valid & !flush;
  assign score_generator = final_generator;

  assign busy = read_valid | gather_valid | parity_valid | group_valid | merge_valid | final_valid;

endmodule
