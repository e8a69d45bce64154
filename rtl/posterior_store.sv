// ============================================================================
// posterior_store.sv          posterior banks, crossbar and pending check
// ============================================================================

module posterior_store
  import qdec_pkg::*;
#(
  parameter  int LANES         = 4,
  localparam int BANKS         = posterior_banks(LANES),
  localparam int SLOTS         = CHECK_WEIGHT * LANES,
  localparam int BANK_BITS     = $clog2(BANKS),
  localparam int ENTRY_BITS    = $clog2(posterior_entries(LANES)),
  localparam int ADDR_BITS     = BANK_BITS + ENTRY_BITS,
  localparam int SCHEDULE_BITS = SLOTS * ADDR_BITS,
  localparam int NORM_BITS     = MSG_BITS - 1
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          init,
  input  logic [5:0]                    prior,

  input  logic [SCHEDULE_BITS-1:0]      schedule,
  input  logic [BANKS*MSG_BITS-1:0]     messages,
  input  logic [LANES-1:0]              messages_valid,
  input  logic [2:0]                    writer_valid,
  output logic                          pending,
  output logic                          banks_all_hit,

  output logic [SLOTS*MSG_BITS-1:0]     slot_magnitude,
  output logic [SLOTS-1:0]              slot_sign,

  input  logic [LANES*MSG_BITS-1:0]     lane_min1,
  input  logic [LANES-1:0]              lane_check_sign,

  input  logic [LANES*NORM_BITS-1:0]    lane_norm1,
  input  logic [LANES*NORM_BITS-1:0]    lane_norm2,
  input  logic                          write,
  output logic [BANKS*MSG_BITS-1:0]     messages_new,
  output logic                          changed,

  output logic [QUBITS-1:0]             hard
);

  localparam int ENTRIES   = posterior_entries(LANES);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // ==========================================================================
  // Issue stage: storage address of every slot, seen from the banks
  // ==========================================================================

  logic [BANK_BITS-1:0]  slot_bank  [SLOTS];
  logic [ENTRY_BITS-1:0] slot_entry [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_address
    assign slot_entry[s] = schedule[s*ADDR_BITS +: ENTRY_BITS];
    assign slot_bank[s]  = schedule[s*ADDR_BITS + ENTRY_BITS +: BANK_BITS];
  end

  // One-hot bank of every slot
  logic [BANKS-1:0] issue_select [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_issue_select
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign issue_select[s][b] = slot_bank[s] == BANK_BITS'(b);
    end
  end

  logic                  issue_hit   [BANKS];
  logic [ENTRY_BITS-1:0] issue_entry [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_hit[b]   = 1'b0;
      issue_entry[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        issue_hit[b]   = issue_hit[b] | issue_select[s][b];
        issue_entry[b] = issue_entry[b] | (slot_entry[s] & {ENTRY_BITS{issue_select[s][b]}});
      end
    end
  end

  // Every bank is hit exactly when no two slots share a bank
  always_comb begin
    banks_all_hit = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      banks_all_hit = banks_all_hit & issue_hit[b];
    end
  end

  // ==========================================================================
  // Slot banks for the crossbar
  // ==========================================================================

  logic [BANK_BITS-1:0] read_slot_bank [SLOTS];
  logic [BANK_BITS-1:0] min_slot_bank  [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      read_slot_bank[s] <= slot_bank[s];
      min_slot_bank[s]  <= read_slot_bank[s];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]     bank_pending;
  logic [BANKS-1:0]     bank_changed;
  logic [MSG_BITS-1:0]  bank_magnitude    [BANKS];
  logic [BANKS-1:0]     bank_sign;
  logic [LANES-1:0]     min_lane          [BANKS];
  logic [MSG_BITS-1:0]  own_min1          [BANKS];
  logic [BANKS-1:0]     own_check_sign;
  logic [BANKS-1:0]     bank_is_min;
  logic [NORM_BITS-1:0] message_magnitude [BANKS];
  logic [ENTRIES-1:0]   bank_hard         [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    posterior_bank #(
      .LANES (LANES),
      .BANK  (b)
    ) u_bank (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_en             (scan_en),
      .init                (init),
      .prior               (prior),
      .issue_hit           (issue_hit[b]),
      .issue_entry         (issue_entry[b]),
      .issue_message       (messages[b*MSG_BITS +: MSG_BITS]),
      .issue_message_valid (messages_valid[b / CHECK_WEIGHT]),
      .writer_valid        (writer_valid),
      .pending             (bank_pending[b]),
      .magnitude           (bank_magnitude[b]),
      .sign                (bank_sign[b]),
      .lane_min1           (own_min1[b]),
      .lane_check_sign     (own_check_sign[b]),
      .is_min              (bank_is_min[b]),
      .message_magnitude   (message_magnitude[b]),
      .write               (write),
      .message             (messages_new[b*MSG_BITS +: MSG_BITS]),
      .changed             (bank_changed[b]),
      .hard                (bank_hard[b])
    );
  end

  assign pending = |bank_pending;
  assign changed = |bank_changed;

  // ==========================================================================
  // Crossbar: bank to lane slot
  // ==========================================================================

  logic [BANKS-1:0] min_select [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_min_select
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign min_select[s][b] = min_slot_bank[s] == BANK_BITS'(b);
    end
  end

  always_comb begin
    slot_magnitude = '0;
    slot_sign      = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        slot_magnitude[s*MSG_BITS +: MSG_BITS] = slot_magnitude[s*MSG_BITS +: MSG_BITS]
                                               | (bank_magnitude[b] & {MSG_BITS{min_select[s][b]}});
        slot_sign[s]                           = slot_sign[s] | (bank_sign[b] & min_select[s][b]);
      end
    end
  end

  // Lane of every bank, from the same select, kept one-hot
  logic [LANE_BITS-1:0] lane_index [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane_index[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        lane_index[b] = lane_index[b] | (LANE_BITS'(s / CHECK_WEIGHT) & {LANE_BITS{min_select[s][b]}});
      end
      for (int l = 0; l < LANES; l++) begin
        min_lane[b][l] = lane_index[b] == LANE_BITS'(l);
      end
    end
  end

  // ==========================================================================
  // Lane results to the banks
  // ==========================================================================

  logic [LANES-1:0] norm_lane  [BANKS];
  logic [LANES-1:0] write_lane [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      norm_lane[b]  <= min_lane[b];
      write_lane[b] <= norm_lane[b];
    end
  end

  // A tie for min1 makes min2 equal to min1, so every slot at min1 may take norm2
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      own_min1[b]          = '0;
      own_check_sign[b]    = 1'b0;
      message_magnitude[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        own_min1[b]          = own_min1[b] | (lane_min1[l*MSG_BITS +: MSG_BITS] & {MSG_BITS{norm_lane[b][l]}});
        own_check_sign[b]    = own_check_sign[b] | (lane_check_sign[l] & norm_lane[b][l]);
        message_magnitude[b] = message_magnitude[b]
                             | (lane_norm2[l*NORM_BITS +: NORM_BITS] & {NORM_BITS{write_lane[b][l] && bank_is_min[b]}})
                             | (lane_norm1[l*NORM_BITS +: NORM_BITS] & {NORM_BITS{write_lane[b][l] && !bank_is_min[b]}});
      end
    end
  end

  // ==========================================================================
  // Hard decision in qubit order
  // ==========================================================================

  for (genvar q = 0; q < QUBITS; q++) begin : g_hard
    assign hard[q] = bank_hard[posterior_bank(q, LANES)][posterior_entry(q, LANES)];
  end

endmodule
