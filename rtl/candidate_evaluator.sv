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

  localparam int WEIGHT_BITS = 5;
  localparam int GAIN_BITS   = 6;
  localparam int INDEX_BITS  = 6;
  localparam int LOCAL_BITS  = 1;
  localparam int GROUP_SIZE  = 1 << LOCAL_BITS;
  localparam int SIZES       = 3;
  localparam int GROUPS      = size_group(SIZES);

  // ==========================================================================
  // Subset and group tables
  // ==========================================================================

  // Singles, then pairs, then triples, each in lexicographic order. The
  // function returns once at its end, since Icarus fails on a return from
  // inside nested loops.
  function automatic logic [GEN_WEIGHT-1:0] subset_qubits(int subset);
    int count;
    logic [GEN_WEIGHT-1:0] qubits;
    count = 0;
    qubits = '0;
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      if (count == subset) begin
        qubits = GEN_WEIGHT'(1 << i);
      end
      count++;
    end
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      for (int k = i + 1; k < GEN_WEIGHT; k++) begin
        if (count == subset) begin
          qubits = GEN_WEIGHT'((1 << i) | (1 << k));
        end
        count++;
      end
    end
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      for (int k = i + 1; k < GEN_WEIGHT; k++) begin
        for (int m = k + 1; m < GEN_WEIGHT; m++) begin
          if (count == subset) begin
            qubits = GEN_WEIGHT'((1 << i) | (1 << k) | (1 << m));
          end
          count++;
        end
      end
    end
    return qubits;
  endfunction

  function automatic int subset_index(logic [GEN_WEIGHT-1:0] qubits);
    for (int s = 0; s < SUBSETS; s++) begin
      if (subset_qubits(s) == qubits) begin
        return s;
      end
    end
    return 0;
  endfunction

  // Highest member of a subset, and the subset without it
  function automatic int subset_last(int subset);
    logic [GEN_WEIGHT-1:0] qubits;
    int last;
    qubits = subset_qubits(subset);
    last = 0;
    for (int i = 0; i < GEN_WEIGHT; i++) begin
      if (qubits[i]) begin
        last = i;
      end
    end
    return last;
  endfunction

  function automatic int subset_rest(int subset);
    logic [GEN_WEIGHT-1:0] qubits;
    qubits = subset_qubits(subset);
    qubits[subset_last(subset)] = 1'b0;
    return subset_index(qubits);
  endfunction

  // Size classes: first subset, first group and number of groups
  function automatic int size_first(int size);
    return (size == 0) ? 0 : ((size == 1) ? 7 : 28);
  endfunction

  function automatic int size_count(int size);
    return (size == 0) ? 7 : ((size == 1) ? 21 : 35);
  endfunction

  function automatic int size_groups(int size);
    return (size_count(size) + GROUP_SIZE - 1) / GROUP_SIZE;
  endfunction

  function automatic int size_group(int size);
    int first;
    first = 0;
    for (int z = 0; z < size; z++) begin
      first += size_groups(z);
    end
    return first;
  endfunction

  function automatic int size_group_bits(int size);
    int bits;
    bits = 1;
    while ((1 << bits) < size_groups(size)) begin
      bits++;
    end
    return bits;
  endfunction

  // Groups of subsets of one size, aligned to the size's first subset
  function automatic int group_class(int group);
    int size;
    size = 0;
    for (int z = 1; z < SIZES; z++) begin
      if (group >= size_group(z)) begin
        size = z;
      end
    end
    return size;
  endfunction

  function automatic int group_first(int group);
    return size_first(group_class(group)) + GROUP_SIZE * (group - size_group(group_class(group)));
  endfunction

  function automatic int group_count(int group);
    int rest;
    rest = size_first(group_class(group)) + size_count(group_class(group)) - group_first(group);
    return (rest < GROUP_SIZE) ? rest : GROUP_SIZE;
  endfunction

  // Parities of the slot groups that the first adder levels sum
  function automatic logic [7:0] group_parities(logic [15:0] slots);
    logic [7:0] parities;
    for (int n = 0; n < 5; n++) begin
      parities[n] = ^slots[3*n +: 3];
    end
    parities[5] = ^parities[2:0];
    parities[6] = ^{parities[4:3], slots[15]};
    parities[7] = parities[5] ^ parities[6];
    return parities;
  endfunction

  function automatic logic majority(logic a, logic b, logic c);
    return (a & b) | (c & (a ^ b));
  endfunction

  function automatic logic [1:0] full_add(logic a, logic b, logic c);
    return {majority(a, b, c), a ^ b ^ c};
  endfunction

  // Ones in the 16 slots, as a carry-save tree of 11 full adders. The sums of
  // the ones column come in with the slots as their group parities.
  function automatic logic [WEIGHT_BITS-1:0] count_ones(logic [23:0] slots);
    logic [4:0] first;
    logic [1:0] second;
    logic       ones;
    logic [1:0] twos_first [2];
    logic [1:0] twos_second;
    logic [1:0] twos;
    logic [1:0] fours;
    logic [1:0] fours_last;
    logic [1:0] eights;
    for (int n = 0; n < 5; n++) begin
      first[n] = majority(slots[3*n], slots[3*n+1], slots[3*n+2]);
    end
    second[0]      = majority(slots[16], slots[17], slots[18]);
    second[1]      = majority(slots[19], slots[20], slots[15]);
    ones           = slots[21] & slots[22];
    twos_first[0]  = full_add(first[0], first[1], first[2]);
    twos_first[1]  = full_add(first[3], first[4], second[0]);
    twos_second    = full_add(second[1], ones, twos_first[0][0]);
    twos           = {twos_first[1][0] & twos_second[0], twos_first[1][0] ^ twos_second[0]};
    fours          = full_add(twos_first[0][1], twos_first[1][1], twos_second[1]);
    fours_last     = {fours[0] & twos[1], fours[0] ^ twos[1]};
    eights         = {fours[1] & fours_last[1], fours[1] ^ fours_last[1]};
    return {eights, fours_last[0], twos[0], slots[23]};
  endfunction

  // ==========================================================================
  // E1: issue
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

  // ==========================================================================
  // E2: table words and syndrome bits of the 16 slots
  // ==========================================================================

  // The check indices select straight from the macro output, so only the 16
  // syndrome bits are registered. Word and bit fields are decoded one-hot and
  // the word is selected first, which maps to the fewest cells. Unused slots
  // (index 192 and above) match no word and read as satisfied.
  localparam int BIT_FIELD = 4;
  localparam int WORD_BITS = 1 << BIT_FIELD;
  localparam int WORDS     = CHECKS / WORD_BITS;

  logic [15:0] slot_signs;

  for (genvar j = 0; j < GEN_SLOTS; j++) begin : g_gather
    logic [7:0]           check;
    logic [WORDS-1:0]     word_select;
    logic [WORD_BITS-1:0] bit_select;
    logic [WORD_BITS-1:0] word;

    assign check = check_list_word[8*j +: 8];

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      assign word_select[w] = check[7:BIT_FIELD] == (8 - BIT_FIELD)'(w);
    end

    for (genvar b = 0; b < WORD_BITS; b++) begin : g_bit
      logic [WORDS-1:0] column;

      for (genvar w = 0; w < WORDS; w++) begin : g_word
        assign column[w] = residual[WORD_BITS*w+b];
      end

      assign bit_select[b] = check[BIT_FIELD-1:0] == BIT_FIELD'(b);
      assign word[b]       = |(word_select & column);
    end

    assign slot_signs[j] = |(bit_select & word);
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
      parity_valid     <= read_valid & !flush;
      parity_generator <= read_generator;
      parity_signs     <= slot_signs;
      parity_masks     <= mask_word[111:0];
    end
  end

  // ==========================================================================
  // E3: slot syndromes after each flip, better of each pair of subsets
  // ==========================================================================

  // Qubit columns across the slots, with the group parities as eight more slots
  logic [23:0] start_signs;
  logic [23:0] qubit_column [GEN_WEIGHT];

  assign start_signs = {group_parities(parity_signs), parity_signs};

  for (genvar i = 0; i < GEN_WEIGHT; i++) begin : g_column
    logic [15:0] column;

    for (genvar j = 0; j < GEN_SLOTS; j++) begin : g_slot
      assign column[j] = parity_masks[7*j+i];
    end

    assign qubit_column[i] = {group_parities(column), column};
  end

  // Each subset extends a smaller one by its highest qubit
  for (genvar s = 0; s < SUBSETS; s++) begin : g_flip
    logic [23:0] signs;

    if (s < 7) begin : g_single
      assign signs = start_signs ^ qubit_column[s];
    end else begin : g_larger
      // Icarus takes no function call as a scope index
      localparam int REST = subset_rest(s);

      assign signs = g_flip[REST].signs ^ qubit_column[subset_last(s)];
    end
  end

  // The gain is the weight before the flip less the weight after it, so within
  // one size the lightest result wins. Its complement is the score.
  logic [WEIGHT_BITS-1:0]         weight_before;
  logic [SUBSETS*WEIGHT_BITS-1:0] subset_scores;

  assign weight_before = count_ones(start_signs);

  for (genvar s = 0; s < SUBSETS; s++) begin : g_score
    assign subset_scores[WEIGHT_BITS*s +: WEIGHT_BITS] = ~count_ones(g_flip[s].signs);
  end

  logic [GROUPS*WEIGHT_BITS-1:0] group_scores;
  logic [GROUPS*LOCAL_BITS-1:0]  group_locals;

  // The second of a pair wins only with a strictly higher score
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = group_first(g);

    logic [WEIGHT_BITS-1:0] first_score;
    logic [WEIGHT_BITS-1:0] second_score;
    logic                   second_wins;

    assign first_score = subset_scores[WEIGHT_BITS*FIRST +: WEIGHT_BITS];

    if (group_count(g) > 1) begin : g_pair
      assign second_score = subset_scores[WEIGHT_BITS*(FIRST+1) +: WEIGHT_BITS];
      assign second_wins  = second_score > first_score;
    end else begin : g_single
      assign second_score = '0;
      assign second_wins  = 1'b0;
    end

    assign group_scores[WEIGHT_BITS*g +: WEIGHT_BITS] = second_wins ? second_score : first_score;
    assign group_locals[g]                            = second_wins;
  end

  logic                          merge_valid;
  logic [7:0]                    merge_generator;
  logic [WEIGHT_BITS-1:0]        merge_weight;
  logic [GROUPS*WEIGHT_BITS-1:0] merge_scores;
  logic [GROUPS*LOCAL_BITS-1:0]  merge_locals;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid     <= 1'b0;
      merge_generator <= '0;
      merge_weight    <= '0;
      merge_scores    <= '0;
      merge_locals    <= '0;
    end else begin
      merge_valid     <= parity_valid & !flush;
      merge_generator <= parity_generator;
      merge_weight    <= weight_before;
      merge_scores    <= group_scores;
      merge_locals    <= group_locals;
    end
  end

  // ==========================================================================
  // E4: best subset and gain of each size
  // ==========================================================================

  // Groups are aligned, so group and position join to the index
  logic [SIZES*GAIN_BITS-1:0]  size_gains;
  logic [SIZES*INDEX_BITS-1:0] size_indices;

  for (genvar z = 0; z < SIZES; z++) begin : g_size
    localparam int FIRST = size_group(z);
    localparam int COUNT = size_groups(z);
    localparam int BITS  = size_group_bits(z);

    logic [WEIGHT_BITS-1:0] best_score;
    logic [BITS-1:0]        best_group;
    logic [LOCAL_BITS-1:0]  best_local;
    logic [LOCAL_BITS-1:0]  locals [COUNT];

    score_max_tree #(
      .COUNT      (COUNT),
      .KEY_BITS   (WEIGHT_BITS),
      .INDEX_BITS (BITS)
    ) u_tree (
      .keys       (merge_scores[WEIGHT_BITS*FIRST +: WEIGHT_BITS*COUNT]),
      .best_key   (best_score),
      .best_index (best_group)
    );

    for (genvar g = 0; g < COUNT; g++) begin : g_local
      assign locals[g] = merge_locals[LOCAL_BITS*(FIRST+g) +: LOCAL_BITS];
    end

    assign best_local = locals[best_group];

    assign size_gains[GAIN_BITS*z +: GAIN_BITS]     = {1'b0, merge_weight} - {1'b0, ~best_score};
    assign size_indices[INDEX_BITS*z +: INDEX_BITS] = INDEX_BITS'({best_group, best_local});
  end

  logic                        final_valid;
  logic [7:0]                  final_generator;
  logic [SIZES*GAIN_BITS-1:0]  final_gains;
  logic [SIZES*INDEX_BITS-1:0] final_indices;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_valid     <= 1'b0;
      final_generator <= '0;
      final_gains     <= '0;
      final_indices   <= '0;
    end else begin
      final_valid     <= merge_valid & !flush;
      final_generator <= merge_generator;
      final_gains     <= size_gains;
      final_indices   <= size_indices;
    end
  end

  // ==========================================================================
  // E5: keys of the three sizes compared
  // ==========================================================================

  // Key = gain x 6 / size
  logic signed [KEY_BITS-1:0]  size_keys [SIZES];
  logic [GEN_WEIGHT-1:0]       size_qubits [SIZES];

  for (genvar z = 0; z < SIZES; z++) begin : g_key
    logic signed [KEY_BITS-1:0] gain;
    logic signed [KEY_BITS-1:0] triple_gain;
    logic [INDEX_BITS-1:0]      index;

    assign gain        = KEY_BITS'($signed(final_gains[GAIN_BITS*z +: GAIN_BITS]));
    assign triple_gain = gain + (gain <<< 1);
    assign index       = final_indices[INDEX_BITS*z +: INDEX_BITS];

    if (z == 0) begin : g_single
      assign size_keys[z] = triple_gain <<< 1;
    end else if (z == 1) begin : g_double
      assign size_keys[z] = triple_gain;
    end else begin : g_triple
      assign size_keys[z] = gain <<< 1;
    end

    always_comb begin
      size_qubits[z] = '0;
      for (int n = 0; n < size_count(z); n++) begin
        if (index == INDEX_BITS'(n)) begin
          size_qubits[z] = subset_qubits(size_first(z) + n);
        end
      end
    end
  end

  // Equal keys go to the smaller subset
  logic single_wins;
  logic pair_wins;

  logic [KEY_BITS-1:0]   best_key;
  logic [GEN_WEIGHT-1:0] best_qubits;

  assign single_wins = (size_keys[0] >= size_keys[1]) && (size_keys[0] >= size_keys[2]);
  assign pair_wins   = size_keys[1] >= size_keys[2];

  always_comb begin
    if (single_wins) begin
      best_key    = size_keys[0];
      best_qubits = size_qubits[0];
    end else if (pair_wins) begin
      best_key    = size_keys[1];
      best_qubits = size_qubits[1];
    end else begin
      best_key    = size_keys[2];
      best_qubits = size_qubits[2];
    end
  end

  logic                  write_valid;
  logic [7:0]            write_generator;
  logic [KEY_BITS-1:0]   write_key;
  logic [GEN_WEIGHT-1:0] write_subset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid     <= 1'b0;
      write_generator <= '0;
      write_key       <= '0;
      write_subset    <= '0;
    end else begin
      write_valid     <= final_valid & !flush;
      write_generator <= final_generator;
      write_key       <= best_key;
      write_subset    <= best_qubits;
    end
  end

  // ==========================================================================
  // E6: key to the key flops and the score table
  // ==========================================================================

  // One spare cycle keeps the write at the sixth cycle after the issue
  logic                  score_valid;
  logic [7:0]            score_index;
  logic [KEY_BITS-1:0]   score_value;
  logic [GEN_WEIGHT-1:0] score_qubits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid  <= 1'b0;
      score_index  <= '0;
      score_value  <= '0;
      score_qubits <= '0;
    end else begin
      score_valid  <= write_valid & !flush;
      score_index  <= write_generator;
      score_value  <= write_key;
      score_qubits <= write_subset;
    end
  end

  assign score_write     = score_valid & !flush;
  assign score_generator = score_index;
  assign score_key       = score_value;
  assign score_subset    = score_qubits;

  assign busy = read_valid | parity_valid | merge_valid | final_valid | write_valid | score_valid;

endmodule
