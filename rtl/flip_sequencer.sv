// ============================================================================
// flip_sequencer.sv          small-set-flip loop, residual and correction
// ============================================================================

module flip_sequencer
  import qdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  flush,

  input  logic                  ho_valid,
  output logic                  ho_ready,
  input  logic [QUBITS-1:0]     ho_hard,
  input  logic [CHECKS-1:0]     ho_residual,
  input  logic [7:0]            ho_tag,
  input  logic [3:0]            ho_iterations,
  input  logic                  ho_conflict,
  input  logic                  ho_error,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [3:0]            cfg_table,
  input  logic [7:0]            cfg_addr,
  output logic                  cfg_done,
  output logic [255:0]          cfg_rdata,

  output logic                  idle,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_status,
  output logic [QUBITS-1:0]     res_correction,

  output logic                  issue_valid,
  output logic [7:0]            issue_generator,
  output logic [CHECKS-1:0]     residual,
  input  logic                  evaluator_busy,
  input  logic                  score_write,
  input  logic [7:0]            score_generator,

  output logic                  key_clear,
  output logic                  key_search,
  input  logic [7:0]            best_generator,
  input  logic                  best_positive,

  output logic                  check_list_enable,
  output logic                  check_list_write,
  output logic [7:0]            check_list_addr,
  input  logic [127:0]          check_list_rdata,

  output logic                  mask_enable,
  output logic                  mask_write,
  output logic [7:0]            mask_addr,
  input  logic [127:0]          mask_rdata,

  output logic                  check_gens_enable,
  output logic                  check_gens_write,
  output logic [7:0]            check_gens_addr,
  input  logic [127:0]          check_gens_rdata,

  output logic                  gen_qubits_enable,
  output logic                  gen_qubits_write,
  output logic [7:0]            gen_qubits_addr,
  input  logic [63:0]           gen_qubits_rdata,

  output logic                  score_enable,
  output logic                  score_table_write,
  output logic [7:0]            score_addr,
  input  logic [31:0]           score_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    SEED,
    WAIT,
    SEARCH,
    SEARCH_LOW,
    WINNER,
    FLIP,
    CHECK,
    FINISH
  } state_t;

  // ==========================================================================
  // Helper functions
  // ==========================================================================

  function automatic logic [3:0] lowest_of_16(logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] lowest_of_7(logic [6:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 6; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Two levels: first nonempty group of 16, then the first bit in it
  function automatic logic [7:0] lowest_of_192(logic [191:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_lowest [12];
    logic [3:0]  group;
    group_any = '0;
    for (int g = 0; g < 12; g++) begin
      group_any[g]    = |bits[16*g +: 16];
      group_lowest[g] = lowest_of_16(bits[16*g +: 16]);
    end
    group = lowest_of_16(group_any);
    return {group, group_lowest[group]};
  endfunction

  function automatic logic [191:0] generator_bit(logic [7:0] index);
    logic [191:0] bits;
    for (int g = 0; g < 192; g++) begin
      bits[g] = (index == 8'(g));
    end
    return bits;
  endfunction

  // Union of up to 16 listed indices, predecoded as 12 x 16
  function automatic logic [191:0] index_set(logic [127:0] indices, logic [15:0] valid);
    logic [191:0] bits;
    logic [11:0]  high;
    logic [15:0]  low;
    bits = '0;
    for (int j = 0; j < 16; j++) begin
      for (int h = 0; h < 12; h++) begin
        high[h] = valid[j] & (indices[8*j+4 +: 4] == 4'(h));
      end
      for (int l = 0; l < 16; l++) begin
        low[l] = (indices[8*j +: 4] == 4'(l));
      end
      for (int g = 0; g < 192; g++) begin
        bits[g] = bits[g] | (high[g/16] & low[g%16]);
      end
    end
    return bits;
  endfunction

  function automatic logic [7:0] ones_count(logic [191:0] bits);
    logic [1:0] count2  [96];
    logic [2:0] count4  [48];
    logic [3:0] count8  [24];
    logic [4:0] count16 [12];
    logic [5:0] count32 [6];
    logic [6:0] count64 [3];
    for (int i = 0; i < 96; i++) begin
      count2[i] = bits[2*i] + bits[2*i+1];
    end
    for (int i = 0; i < 48; i++) begin
      count4[i] = count2[2*i] + count2[2*i+1];
    end
    for (int i = 0; i < 24; i++) begin
      count8[i] = count4[2*i] + count4[2*i+1];
    end
    for (int i = 0; i < 12; i++) begin
      count16[i] = count8[2*i] + count8[2*i+1];
    end
    for (int i = 0; i < 6; i++) begin
      count32[i] = count16[2*i] + count16[2*i+1];
    end
    for (int i = 0; i < 3; i++) begin
      count64[i] = count32[2*i] + count32[2*i+1];
    end
    return 8'(count64[0]) + 8'(count64[1]) + 8'(count64[2]);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  state_t state;

  logic             result_valid;
  logic [7:0]       tag;
  logic [3:0]       iterations;
  logic             conflict;
  logic             error;
  logic             bp_converged;
  logic [4:0]       flips;
  logic [1:0]       stop_reason;
  logic [7:0]       weight;
  logic             residual_left;
  logic [QUBITS-1:0] correction;
  logic [CHECKS-1:0] syndrome;
  logic [7:0]       seed_count;

  logic             accept;
  logic             syndrome_clear;
  logic             key_positive;
  logic             flip_limit;
  logic             stop;

  assign accept         = ho_valid & ho_ready;
  assign syndrome_clear = (syndrome == '0);
  assign key_positive   = best_positive;
  assign flip_limit     = (flips == 5'(MAX_FLIPS));
  assign stop           = syndrome_clear | flip_limit;

  // ==========================================================================
  // Winner tables, read in WINNER and used in FLIP
  // ==========================================================================

  logic                  winner_read;
  logic [GEN_WEIGHT-1:0] winner_subset;
  logic [15:0]           winner_changed;
  logic [3:0]            winner_first;

  assign winner_read   = (state == WINNER);
  assign winner_subset = score_rdata[GEN_WEIGHT-1:0];

  // A check changes when the flipped qubits hit it an odd number of times
  for (genvar j = 0; j < GEN_SLOTS; j++) begin : g_changed
    assign winner_changed[j] = (^(mask_rdata[7*j +: 7] & winner_subset)) & (check_list_rdata[8*j+6 +: 2] != 2'b11);
  end

  assign winner_first = lowest_of_16(winner_changed);

  // Winner check list and qubits, captured in FLIP only
  logic [127:0] list_checks;
  logic [62:0]  flip_qubits;
  logic         winner_clk;

  clock_gate u_winner_gate (
    .clk         (clk),
    .enable      ((state == FLIP) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (!reset_n) begin
      list_checks <= '0;
      flip_qubits <= '0;
    end else begin
      list_checks <= check_list_rdata;
      flip_qubits <= gen_qubits_rdata[62:0];
    end
  end

  // ==========================================================================
  // Check-to-generator list reads of the changed checks
  // ==========================================================================

  logic [15:0]  list_rest;
  logic         list_arrival;
  logic [3:0]   rest_first;
  logic         list_active;
  logic         list_read;
  logic [7:0]   list_check;

  assign rest_first  = lowest_of_16(list_rest);
  assign list_active = (state == CHECK) | (state == WAIT);

  always_comb begin
    if (state == FLIP) begin
      list_read  = (winner_changed != '0);
      list_check = check_list_rdata[8*winner_first +: 8];
    end else begin
      list_read  = list_active & (list_rest != '0);
      list_check = list_checks[8*rest_first +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_rest    <= '0;
      list_arrival <= 1'b0;
    end else begin
      if (state == FLIP) begin
        list_rest <= winner_changed & ~(16'b1 << winner_first);
      end else if (list_active && !(state == CHECK && stop)) begin
        list_rest <= list_rest & ~(16'b1 << rest_first);
      end else begin
        list_rest <= '0;
      end
      list_arrival <= list_read & !(state == CHECK && stop) & !flush;
    end
  end

  logic [15:0] entry_valid;

  for (genvar j = 0; j < GEN_SLOTS; j++) begin : g_entry
    assign entry_valid[j] = list_arrival & (check_gens_rdata[8*j+6 +: 2] != 2'b11);
  end

  // ==========================================================================
  // Shared decoder: changed checks in FLIP, listed generators otherwise
  // ==========================================================================

  logic [191:0] decoded;

  assign decoded = (state == FLIP) ? index_set(check_list_rdata, winner_changed) : index_set(check_gens_rdata, entry_valid);

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The first generator of a burst comes straight from the first list word
  logic [191:0] pending;
  logic [191:0] scheduled;
  logic [7:0]   direct_generator;
  logic         direct_issue;
  logic         pending_issue;
  logic         seed_issue;
  logic [191:0] issue_bit;
  logic [191:0] new_generators;

  assign direct_generator = check_gens_rdata[8*lowest_of_16(entry_valid) +: 8];
  assign seed_issue       = (state == SEED);
  assign direct_issue     = (state == CHECK) & (entry_valid != '0) & !stop;
  assign pending_issue    = (state == WAIT) & (pending != '0);

  assign issue_valid = seed_issue | direct_issue | pending_issue;

  always_comb begin
    if (state == SEED) begin
      issue_generator = seed_count;
    end else if (state == CHECK) begin
      issue_generator = direct_generator;
    end else begin
      issue_generator = lowest_of_192(pending);
    end
  end

  assign issue_bit      = generator_bit(issue_generator) & {192{direct_issue | pending_issue}};
  assign new_generators = decoded & ~scheduled & {192{list_arrival}};

  // Scheduled marks every generator taken into this burst, issued or pending
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending   <= '0;
      scheduled <= '0;
    end else if (list_active && !flush) begin
      pending   <= (pending | new_generators) & ~issue_bit;
      scheduled <= scheduled | new_generators;
    end else begin
      pending   <= '0;
      scheduled <= '0;
    end
  end

  // ==========================================================================
  // Correction flips, one qubit per cycle
  // ==========================================================================

  logic [GEN_WEIGHT-1:0] flip_select;
  logic [2:0]            flip_slot;
  logic [8:0]            flip_qubit;
  logic [QUBITS-1:0]     qubit_hit;

  assign flip_slot  = lowest_of_7(flip_select);
  assign flip_qubit = flip_qubits[9*flip_slot +: 9];

  for (genvar q = 0; q < QUBITS; q++) begin : g_qubit_hit
    assign qubit_hit[q] = (flip_qubit == 9'(q));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flip_select <= '0;
    end else if (flush) begin
      flip_select <= '0;
    end else if (state == FLIP) begin
      flip_select <= winner_subset;
    end else begin
      flip_select <= flip_select & ~(GEN_WEIGHT'(1) << flip_slot);
    end
  end

  // ==========================================================================
  // Correction and residual syndrome
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      correction <= '0;
    end else if (accept && ho_error) begin
      correction <= '0;
    end else if (accept) begin
      correction <= ho_hard;
    end else if (flip_select != '0) begin
      correction <= correction ^ qubit_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      syndrome <= '0;
    end else if (accept && ho_error) begin
      syndrome <= '0;
    end else if (accept) begin
      syndrome <= ho_residual;
    end else if (state == FLIP) begin
      syndrome <= syndrome ^ decoded;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic burst_done;

  assign burst_done = !list_arrival & (list_rest == '0) & (pending == '0) & !evaluator_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= START;
          end
        end
        START: begin
          if (error || syndrome_clear) begin
            state <= FINISH;
          end else begin
            state <= SEED;
          end
        end
        SEED: begin
          if (seed_count == 8'(GENERATORS - 1)) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (burst_done) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          state <= SEARCH_LOW;
        end
        SEARCH_LOW: begin
          state <= WINNER;
        end
        WINNER: begin
          if (key_positive) begin
            state <= FLIP;
          end else begin
            state <= FINISH;
          end
        end
        FLIP: begin
          state <= CHECK;
        end
        CHECK: begin
          if (stop) begin
            state <= FINISH;
          end else begin
            state <= WAIT;
          end
        end
        FINISH: begin
          if (flip_select == '0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_count <= '0;
    end else if (state == SEED) begin
      seed_count <= seed_count + 8'd1;
    end else begin
      seed_count <= '0;
    end
  end

  // ==========================================================================
  // Round status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag          <= '0;
      iterations   <= '0;
      conflict     <= 1'b0;
      error        <= 1'b0;
      bp_converged <= 1'b0;
      flips        <= '0;
      stop_reason  <= STOP_BP_ZERO;
    end else if (accept) begin
      tag          <= ho_tag;
      iterations   <= ho_error ? 4'd0 : ho_iterations;
      conflict     <= ho_conflict;
      error        <= ho_error;
      bp_converged <= 1'b0;
      flips        <= '0;
      stop_reason  <= STOP_BP_ZERO;
    end else begin
      case (state)
        START: begin
          bp_converged <= !error & syndrome_clear;
        end
        WINNER: begin
          if (!key_positive) begin
            stop_reason <= STOP_NO_KEY;
          end
        end
        FLIP: begin
          flips <= flips + 5'd1;
        end
        CHECK: begin
          if (syndrome_clear) begin
            stop_reason <= STOP_SSF_ZERO;
          end else if (flip_limit) begin
            stop_reason <= STOP_FLIP_LIMIT;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Result register: held until taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid  <= 1'b0;
      weight        <= '0;
      residual_left <= 1'b0;
    end else if (flush) begin
      result_valid <= 1'b0;
    end else if (state == FINISH && flip_select == '0) begin
      result_valid  <= 1'b1;
      weight        <= ones_count(syndrome);
      residual_left <= !syndrome_clear;
    end else if (res_ready) begin
      result_valid <= 1'b0;
    end
  end

  assign res_valid      = result_valid;
  assign res_correction = correction;

  assign res_status = {
    PKT_CORRECTION,
    4'h0,
    tag,
    8'h00,
    4'h0,
    iterations,
    3'b000,
    flips,
    weight,
    8'h00,
    error,
    conflict,
    residual_left,
    bp_converged,
    2'b00,
    stop_reason
  };

  assign idle      = (state == IDLE) & !result_valid;
  assign ho_ready  = idle;
  assign residual  = syndrome;
  assign key_clear  = (state == START);
  assign key_search = (state == WAIT) & burst_done;

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  logic       cfg_check_list;
  logic       cfg_mask;
  logic       cfg_check_gens;
  logic       cfg_gen_qubits;
  logic [3:0] cfg_answer_table;

  assign cfg_check_list = cfg_valid & (cfg_table == TABLE_CHECK_LIST);
  assign cfg_mask       = cfg_valid & (cfg_table == TABLE_QUBIT_MASK);
  assign cfg_check_gens = cfg_valid & (cfg_table == TABLE_CHECK_GENS);
  assign cfg_gen_qubits = cfg_valid & (cfg_table == TABLE_GEN_QUBITS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_done         <= 1'b0;
      cfg_answer_table <= '0;
    end else begin
      cfg_done         <= cfg_check_list | cfg_mask | cfg_check_gens | cfg_gen_qubits;
      cfg_answer_table <= cfg_table;
    end
  end

  // The macro word is read in the cycle after the access
  always_comb begin
    case (cfg_answer_table)
      TABLE_CHECK_LIST: cfg_rdata = {128'b0, check_list_rdata};
      TABLE_QUBIT_MASK: cfg_rdata = {128'b0, mask_rdata};
      TABLE_CHECK_GENS: cfg_rdata = {128'b0, check_gens_rdata};
      TABLE_GEN_QUBITS: cfg_rdata = {192'b0, gen_qubits_rdata};
      default:          cfg_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Table ports
  // ==========================================================================

  logic configuring;

  assign configuring = (state == IDLE);

  assign check_list_enable = cfg_check_list | issue_valid | winner_read;
  assign check_list_write  = cfg_check_list & cfg_write;
  assign check_list_addr   = configuring ? cfg_addr : (winner_read ? best_generator : issue_generator);

  assign mask_enable = cfg_mask | issue_valid | winner_read;
  assign mask_write  = cfg_mask & cfg_write;
  assign mask_addr   = configuring ? cfg_addr : (winner_read ? best_generator : issue_generator);

  assign check_gens_enable = cfg_check_gens | list_read;
  assign check_gens_write  = cfg_check_gens & cfg_write;
  assign check_gens_addr   = configuring ? cfg_addr : list_check;

  assign gen_qubits_enable = cfg_gen_qubits | winner_read;
  assign gen_qubits_write  = cfg_gen_qubits & cfg_write;
  assign gen_qubits_addr   = configuring ? cfg_addr : best_generator;

  // Write-back and winner read never meet: the burst drains first
  assign score_enable      = score_write | winner_read;
  assign score_table_write = score_write;
  assign score_addr        = score_write ? score_generator : best_generator;

endmodule
