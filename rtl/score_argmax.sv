// ============================================================================
// score_argmax.sv          generator keys and their maximum, bit by bit
// ============================================================================

module score_argmax
  import qdec_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                clear,

  input  logic                key_write,
  input  logic [7:0]          key_generator,
  input  logic [KEY_BITS-1:0] key_value,

  input  logic                search,

  output logic [7:0]          best_generator,
  output logic                best_positive
);

  localparam int LEVEL_BITS = KEY_BITS - 1;

  // ==========================================================================
  // Keys
  // ==========================================================================

  // Only a positive key can win, so keys are held clamped at zero
  logic [LEVEL_BITS-1:0] level_value;

  assign level_value = key_value[KEY_BITS-1] ? '0 : key_value[LEVEL_BITS-1:0];

  logic [LEVEL_BITS-1:0] levels [GENERATORS];

  // Each key is clocked only when written, so all keys share one data input
  for (genvar g = 0; g < GENERATORS; g++) begin : g_key
    logic                  key_clk;
    logic [LEVEL_BITS-1:0] level;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((key_write && key_generator == 8'(g)) || clear || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (!reset_n) begin
        level <= '0;
      end else if (clear) begin
        level <= '0;
      end else begin
        level <= level_value;
      end
    end

    assign levels[g] = level;
  end

  // ==========================================================================
  // Search: two key bits per cycle from the top, then bit 0
  // ==========================================================================

  // Keys are stable from the search start until the winner has been read
  logic [1:0]            step;
  logic [GENERATORS-1:0] alive;
  logic                  positive;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= '0;
    end else if (search) begin
      step <= 2'd1;
    end else if (step != 2'd0 && step != 2'd3) begin
      step <= step + 2'd1;
    end else begin
      step <= '0;
    end
  end

  // Bits 6 and 5 in the search cycle, then 4 and 3, then 2 and 1
  logic [GENERATORS-1:0] upper_bits;
  logic [GENERATORS-1:0] lower_bits;
  logic [GENERATORS-1:0] start_alive;
  logic [GENERATORS-1:0] upper_alive;
  logic [GENERATORS-1:0] lower_alive;
  logic                  upper_any;
  logic                  lower_any;

  for (genvar g = 0; g < GENERATORS; g++) begin : g_select
    always_comb begin
      case (step)
        2'd1:    {upper_bits[g], lower_bits[g]} = levels[g][4:3];
        2'd2:    {upper_bits[g], lower_bits[g]} = levels[g][2:1];
        default: {upper_bits[g], lower_bits[g]} = levels[g][6:5];
      endcase
    end
  end

  assign start_alive = search ? '1 : alive;
  assign upper_any   = |(start_alive & upper_bits);
  assign upper_alive = upper_any ? (start_alive & upper_bits) : start_alive;
  assign lower_any   = |(upper_alive & lower_bits);
  assign lower_alive = lower_any ? (upper_alive & lower_bits) : upper_alive;

  // Alive bits load only in the search cycle and the two steps after it.
  // Between searches nothing reads them, and a search starts from all ones.
  logic alive_clk;

  clock_gate u_alive_gate (
    .clk         (clk),
    .enable      (search || step == 2'd1 || step == 2'd2 || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (alive_clk)
  );

  always_ff @(posedge alive_clk) begin
    if (!reset_n) begin
      alive <= '0;
    end else begin
      alive <= lower_alive;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      positive <= 1'b0;
    end else begin
      positive <= (search ? 1'b0 : positive) | upper_any | lower_any;
    end
  end

  // ==========================================================================
  // Winner: bit 0 and the lowest index, both orders ready in parallel
  // ==========================================================================

  function automatic logic [7:0] lowest_of_192(logic [191:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_lowest [12];
    logic [3:0]  group;
    group_any = '0;
    for (int g = 0; g < 12; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_lowest[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (bits[16*g+i]) begin
          group_lowest[g] = 4'(i);
        end
      end
    end
    group = '0;
    for (int g = 11; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {group, group_lowest[group]};
  endfunction

  logic [GENERATORS-1:0] odd_alive;
  logic                  odd_any;

  for (genvar g = 0; g < GENERATORS; g++) begin : g_odd
    assign odd_alive[g] = alive[g] & levels[g][0];
  end

  assign odd_any = |odd_alive;

  assign best_generator = odd_any ? lowest_of_192(odd_alive) : lowest_of_192(alive);
  assign best_positive  = positive | odd_any;

endmodule
