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

  logic                  issue_hit   [BANKS];
  logic [ENTRY_BITS-1:0] issue_entry [BANKS];
  logic [LANE_BITS-1:0]  issue_lane  [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_hit[b]   = 1'b0;
      issue_entry[b] = '0;
      issue_lane[b]  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_bank[s] == BANK_BITS'(b)) begin
          issue_hit[b]   = 1'b1;
          issue_entry[b] = issue_entry[b] | slot_entry[s];
          issue_lane[b]  = issue_lane[b] | LANE_BITS'(s / CHECK_WEIGHT);
        end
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
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        read_slot_bank[s] <= '0;
        min_slot_bank[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        read_slot_bank[s] <= slot_bank[s];
        min_slot_bank[s]  <= read_slot_bank[s];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]          bank_pending;
  logic [BANKS-1:0]          bank_changed;
  logic [MSG_BITS-1:0]       bank_magnitude [BANKS];
  logic [BANKS-1:0]          bank_sign;
  logic [ENTRIES-1:0]        bank_hard      [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    posterior_bank #(
      .LANES (LANES),
      .BANK  (b)
    ) u_bank (
      .clk                 (clk),
      .reset_n             (reset_n),
      .init                (init),
      .prior               (prior),
      .issue_hit           (issue_hit[b]),
      .issue_entry         (issue_entry[b]),
      .issue_lane          (issue_lane[b]),
      .issue_message       (messages[b*MSG_BITS +: MSG_BITS]),
      .issue_message_valid (messages_valid[b / CHECK_WEIGHT]),
      .writer_valid        (writer_valid),
      .pending             (bank_pending[b]),
      .magnitude           (bank_magnitude[b]),
      .sign                (bank_sign[b]),
      .lane_min1           (lane_min1),
      .lane_check_sign     (lane_check_sign),
      .lane_norm1          (lane_norm1),
      .lane_norm2          (lane_norm2),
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

  always_comb begin
    slot_magnitude = '0;
    slot_sign      = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (min_slot_bank[s] == BANK_BITS'(b)) begin
          slot_magnitude[s*MSG_BITS +: MSG_BITS] = slot_magnitude[s*MSG_BITS +: MSG_BITS] | bank_magnitude[b];
          slot_sign[s]                           = slot_sign[s] | bank_sign[b];
        end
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
