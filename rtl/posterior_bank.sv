// ============================================================================
// posterior_bank.sv          one posterior bank and its qubit update
// ============================================================================

module posterior_bank
  import qdec_pkg::*;
#(
  parameter  int LANES      = 4,
  parameter  int BANK       = 0,
  localparam int ENTRIES    = posterior_entries(LANES),
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int NORM_BITS  = MSG_BITS - 1
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          init,
  input  logic [5:0]                    prior,

  input  logic                          issue_hit,
  input  logic [ENTRY_BITS-1:0]         issue_entry,
  input  logic [MSG_BITS-1:0]           issue_message,
  input  logic                          issue_message_valid,
  input  logic [2:0]                    writer_valid,
  output logic                          pending,

  output logic [MSG_BITS-1:0]           magnitude,
  output logic                          sign,

  input  logic [MSG_BITS-1:0]           lane_min1,
  input  logic                          lane_check_sign,
  output logic                          is_min,

  input  logic [NORM_BITS-1:0]          message_magnitude,
  input  logic                          write,
  output logic [MSG_BITS-1:0]           message,
  output logic                          changed,

  output logic [ENTRIES-1:0]            hard
);

  localparam int MAG_BITS = POST_BITS - 1;

  // Entries that hold a qubit
  function automatic logic [ENTRIES-1:0] entry_used();
    logic [ENTRIES-1:0] used;
    used = '0;
    for (int q = 0; q < QUBITS; q++) begin
      if (posterior_bank(q, LANES) == BANK) begin
        used[posterior_entry(q, LANES)] = 1'b1;
      end
    end
    return used;
  endfunction

  localparam logic [ENTRIES-1:0] USED = entry_used();

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Posteriors and messages are held as sign and magnitude, with zero always positive
  logic [POST_BITS-1:0]  words [ENTRIES];
  logic [POST_BITS-1:0]  write_data;
  logic [POST_BITS-1:0]  posterior_new;
  logic                  write_enable;
  logic [ENTRY_BITS-1:0] write_entry;

  assign write_data = init ? {1'b0, prior} : posterior_new;

  // Storage words are not reset: every round starts by loading the prior
  for (genvar e = 0; e < ENTRIES; e++) begin : g_word
    if (USED[e]) begin : g_used
      logic                 word_clk;
      logic [POST_BITS-1:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (init || (write_enable && write_entry == ENTRY_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= write_data;
      end

      assign words[e] = word;
      assign hard[e]  = word[POST_BITS-1];
    end else begin : g_unused
      assign words[e] = '0;
      assign hard[e]  = 1'b0;
    end
  end

  // ==========================================================================
  // Read stage tags and message
  // ==========================================================================

  logic                  read_hit;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [ENTRIES-1:0]    read_select;
  logic [MSG_BITS-1:0]   read_message;

  logic                  min_hit;
  logic [ENTRY_BITS-1:0] min_entry;

  logic                  norm_hit;
  logic [ENTRY_BITS-1:0] norm_entry;

  // Only the hit bits are reset. Every other stage bit is used under its hit
  // bit or the step's valid bit, and is loaded again in every cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_hit <= 1'b0;
    end else begin
      read_hit <= issue_hit;
    end
  end

  // The read select is kept one-hot, so the word multiplexer needs no decoder
  always_ff @(posedge clk) begin
    read_entry   <= issue_entry;
    read_message <= issue_message_valid ? issue_message : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_select[e] <= USED[e] && issue_entry == ENTRY_BITS'(e);
    end
  end

  // Entries still pending for the three steps in flight
  assign pending = issue_hit && (
                     (writer_valid[0] && read_hit && read_entry == issue_entry) ||
                     (writer_valid[1] && min_hit  && min_entry  == issue_entry) ||
                     (writer_valid[2] && norm_hit && norm_entry == issue_entry));

  // ==========================================================================
  // Read stage: Q = sat7(P - R)
  // ==========================================================================

  logic [POST_BITS-1:0] posterior_old;
  logic                 old_sign;
  logic [MAG_BITS-1:0]  old_magnitude;
  logic                 message_sign;
  logic [MAG_BITS-1:0]  message_size;
  logic [MAG_BITS:0]    sum_old;
  logic [MAG_BITS:0]    difference_old;
  logic [MAG_BITS-1:0]  extrinsic_magnitude;
  logic                 extrinsic_sign;

  always_comb begin
    posterior_old = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      posterior_old = posterior_old | (words[e] & {POST_BITS{read_select[e]}});
    end
  end

  assign old_sign      = posterior_old[POST_BITS-1];
  assign old_magnitude = posterior_old[MAG_BITS-1:0];
  assign message_sign  = read_message[MSG_BITS-1];
  assign message_size  = MAG_BITS'(read_message[NORM_BITS-1:0]);

  // Opposite signs add the magnitudes, equal signs subtract them
  assign sum_old        = {1'b0, old_magnitude} + {1'b0, message_size};
  assign difference_old = {1'b0, old_magnitude} - {1'b0, message_size};

  always_comb begin
    if (old_sign != message_sign) begin
      extrinsic_magnitude = sum_old[MAG_BITS] ? '1 : sum_old[MAG_BITS-1:0];
      extrinsic_sign      = old_sign;
    end else if (difference_old[MAG_BITS]) begin
      extrinsic_magnitude = -difference_old[MAG_BITS-1:0];
      extrinsic_sign      = !old_sign;
    end else begin
      extrinsic_magnitude = difference_old[MAG_BITS-1:0];
      extrinsic_sign      = old_sign && difference_old[MAG_BITS-1:0] != '0;
    end
  end

  logic [MSG_BITS-1:0] min_magnitude;
  logic                min_sign;
  logic                min_old_sign;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      min_hit <= 1'b0;
    end else begin
      min_hit <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    min_magnitude <= extrinsic_magnitude;
    min_sign      <= extrinsic_sign;
    min_old_sign  <= old_sign;
    min_entry     <= read_entry;
  end

  assign magnitude = min_magnitude;
  assign sign      = min_sign;

  // ==========================================================================
  // Normalize stage: compare with the lane's min1
  // ==========================================================================

  logic [MSG_BITS-1:0] norm_magnitude;
  logic                norm_sign;
  logic                norm_old_sign;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      norm_hit <= 1'b0;
    end else begin
      norm_hit <= min_hit;
    end
  end

  always_ff @(posedge clk) begin
    norm_magnitude <= min_magnitude;
    norm_sign      <= min_sign;
    norm_old_sign  <= min_old_sign;
    norm_entry     <= min_entry;
  end

  // ==========================================================================
  // Write stage: R(new) and P(new) = sat7(Q + R)
  // ==========================================================================

  logic [MSG_BITS-1:0] write_magnitude;
  logic                write_sign;
  logic                write_old_sign;
  logic                write_is_min;
  logic                write_check_sign;
  logic                write_hit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_hit <= 1'b0;
    end else begin
      write_hit <= norm_hit;
    end
  end

  always_ff @(posedge clk) begin
    write_magnitude  <= norm_magnitude;
    write_sign       <= norm_sign;
    write_old_sign   <= norm_old_sign;
    write_is_min     <= norm_magnitude == lane_min1;
    write_check_sign <= lane_check_sign;
    write_entry      <= norm_entry;
  end

  assign is_min  = write_is_min;
  assign message = {write_check_sign ^ write_sign, message_magnitude};

  // R(new) has the sign of Q unless the check sign is set
  logic [MAG_BITS:0]   sum_new;
  logic [MAG_BITS:0]   difference_new;
  logic [MAG_BITS-1:0] new_magnitude;
  logic                new_sign;

  assign sum_new        = {1'b0, write_magnitude} + {1'b0, MAG_BITS'(message_magnitude)};
  assign difference_new = {1'b0, write_magnitude} - {1'b0, MAG_BITS'(message_magnitude)};

  always_comb begin
    if (!write_check_sign) begin
      new_magnitude = sum_new[MAG_BITS] ? '1 : sum_new[MAG_BITS-1:0];
      new_sign      = write_sign;
    end else if (difference_new[MAG_BITS]) begin
      new_magnitude = -difference_new[MAG_BITS-1:0];
      new_sign      = !write_sign;
    end else begin
      new_magnitude = difference_new[MAG_BITS-1:0];
      new_sign      = write_sign && difference_new[MAG_BITS-1:0] != '0;
    end
  end

  assign posterior_new = {new_sign, new_magnitude};
  assign write_enable  = write && write_hit;
  assign changed       = write_hit && (write_old_sign != new_sign);

endmodule
