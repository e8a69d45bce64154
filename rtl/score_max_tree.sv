// ============================================================================
// score_max_tree.sv          maximum of unsigned scores, lowest index wins
// ============================================================================

module score_max_tree #(
  parameter int COUNT      = 8,
  parameter int KEY_BITS   = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [COUNT*KEY_BITS-1:0] keys,
  output logic [KEY_BITS-1:0]       best_key,
  output logic [INDEX_BITS-1:0]     best_index
);

  logic [KEY_BITS-1:0] key [COUNT];
  logic [COUNT-1:0]    wins;

  for (genvar n = 0; n < COUNT; n++) begin : g_key
    assign key[n] = keys[n*KEY_BITS +: KEY_BITS];
  end

  // From the top bit down, a one in any remaining score drops the zeros
  logic [COUNT-1:0] alive [KEY_BITS+1];

  assign alive[KEY_BITS] = '1;

  for (genvar b = KEY_BITS - 1; b >= 0; b--) begin : g_bit
    logic [COUNT-1:0] plane;
    logic [COUNT-1:0] ones;

    for (genvar n = 0; n < COUNT; n++) begin : g_entry
      assign plane[n] = key[n][b];
    end

    assign ones        = alive[b+1] & plane;
    assign best_key[b] = |ones;
    assign alive[b]    = best_key[b] ? ones : alive[b+1];
  end

  // Lowest remaining index
  always_comb begin
    wins = '0;
    for (int n = COUNT - 1; n >= 0; n--) begin
      if (alive[0][n]) begin
        wins    = '0;
        wins[n] = 1'b1;
      end
    end
  end

  always_comb begin
    best_index = '0;
    for (int n = 0; n < COUNT; n++) begin
      if (wins[n]) begin
        best_index = best_index | INDEX_BITS'(n);
      end
    end
  end

endmodule
