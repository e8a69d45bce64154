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
  localparam int LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1,
  localparam int NORM_BITS  = MSG_BITS - 1
) (
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          init,
  input  logic [5:0]                    prior,

  input  logic                          issue_hit,
  input  logic [ENTRY_BITS-1:0]         issue_entry,
  input  logic [LANE_BITS-1:0]          issue_lane,
  input  logic [MSG_BITS-1:0]           issue_message,
  input  logic                          issue_message_valid,
  input  logic [2:0]                    writer_valid,
  output logic                          pending,

  output logic [MSG_BITS-1:0]           magnitude,
  output logic                          sign,

  input  logic [LANES*MSG_BITS-1:0]     lane_min1,
  input  logic [LANES-1:0]              lane_check_sign,

  input  logic [LANES*NORM_BITS-1:0]    lane_norm1,
  input  logic [LANES*NORM_BITS-1:0]    lane_norm2,
  input  logic                          write,
  output logic [MSG_BITS-1:0]           message,
  output logic                          changed,

  output logic [ENTRIES-1:0]            hard
);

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

  function automatic logic [POST_BITS-1:0] saturate(logic signed [POST_BITS:0] value);
    if (value > 8'sd63) begin
      return 7'd63;
    end
    if (value < -8'sd63) begin
      return -7'd63;
    end
    return value[POST_BITS-1:0];
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [POST_BITS-1:0]  words [ENTRIES];
  logic [POST_BITS-1:0]  write_data;
  logic [POST_BITS-1:0]  posterior_new;
  logic                  write_enable;
  logic [ENTRY_BITS-1:0] write_entry;

  assign write_data = init ? {1'b0, prior} : posterior_new;

  // Storage words are not reset: every round starts by loading the prior
  for (genvar e = 0; e < ENTRIES; e++) begin : g_word
    if (USED[e]) begin : g_used
      always_ff @(posedge clk) begin
        if (init || (write_enable && write_entry == ENTRY_BITS'(e))) begin
          words[e] <= write_data;
        end
      end
      assign hard[e] = words[e][POST_BITS-1];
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
  logic [LANE_BITS-1:0]  read_lane;
  logic [MSG_BITS-1:0]   read_message;

  logic                  min_hit;
  logic [ENTRY_BITS-1:0] min_entry;
  logic [LANE_BITS-1:0]  min_lane;

  logic                  norm_hit;
  logic [ENTRY_BITS-1:0] norm_entry;
  logic [LANE_BITS-1:0]  norm_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_hit     <= 1'b0;
      read_entry   <= '0;
      read_lane    <= '0;
      read_message <= '0;
    end else begin
      read_hit     <= issue_hit;
      read_entry   <= issue_entry;
      read_lane    <= issue_lane;
      read_message <= issue_message_valid ? issue_message : '0;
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
  logic [POST_BITS:0]   difference;
  logic [POST_BITS-1:0] extrinsic;

  always_comb begin
    posterior_old = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (read_entry == ENTRY_BITS'(e)) begin
        posterior_old = posterior_old | words[e];
      end
    end
  end

  assign difference = {posterior_old[POST_BITS-1], posterior_old}
                    - {{(POST_BITS + 1 - MSG_BITS){read_message[MSG_BITS-1]}}, read_message};
  assign extrinsic  = saturate(difference);

  logic [MSG_BITS-1:0] min_magnitude;
  logic                min_sign;
  logic                min_old_sign;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      min_magnitude <= '0;
      min_sign      <= 1'b0;
      min_old_sign  <= 1'b0;
      min_hit       <= 1'b0;
      min_entry     <= '0;
      min_lane      <= '0;
    end else begin
      min_magnitude <= extrinsic[POST_BITS-1] ? MSG_BITS'(-extrinsic) : extrinsic[MSG_BITS-1:0];
      min_sign      <= extrinsic[POST_BITS-1];
      min_old_sign  <= posterior_old[POST_BITS-1];
      min_hit       <= read_hit;
      min_entry     <= read_entry;
      min_lane      <= read_lane;
    end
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
      norm_magnitude <= '0;
      norm_sign      <= 1'b0;
      norm_old_sign  <= 1'b0;
      norm_hit       <= 1'b0;
      norm_entry     <= '0;
      norm_lane      <= '0;
    end else begin
      norm_magnitude <= min_magnitude;
      norm_sign      <= min_sign;
      norm_old_sign  <= min_old_sign;
      norm_hit       <= min_hit;
      norm_entry     <= min_entry;
      norm_lane      <= min_lane;
    end
  end

  logic [MSG_BITS-1:0] own_min1;
  logic                own_check_sign;

  always_comb begin
    own_min1       = '0;
    own_check_sign = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (norm_lane == LANE_BITS'(l)) begin
        own_min1       = own_min1 | lane_min1[l*MSG_BITS +: MSG_BITS];
        own_check_sign = own_check_sign | lane_check_sign[l];
      end
    end
  end

  // ==========================================================================
  // Write stage: R(new) and P(new) = sat7(Q + R)
  // ==========================================================================

  logic [MSG_BITS-1:0]  write_magnitude;
  logic                 write_sign;
  logic                 write_old_sign;
  logic                 write_is_min;
  logic                 write_check_sign;
  logic                 write_hit;
  logic [LANE_BITS-1:0] write_lane;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_magnitude  <= '0;
      write_sign       <= 1'b0;
      write_old_sign   <= 1'b0;
      write_is_min     <= 1'b0;
      write_check_sign <= 1'b0;
      write_hit        <= 1'b0;
      write_entry      <= '0;
      write_lane       <= '0;
    end else begin
      write_magnitude  <= norm_magnitude;
      write_sign       <= norm_sign;
      write_old_sign   <= norm_old_sign;
      write_is_min     <= norm_magnitude == own_min1;
      write_check_sign <= own_check_sign;
      write_hit        <= norm_hit;
      write_entry      <= norm_entry;
      write_lane       <= norm_lane;
    end
  end

  logic [NORM_BITS-1:0] own_norm1;
  logic [NORM_BITS-1:0] own_norm2;
  logic [NORM_BITS-1:0] message_magnitude;
  logic [POST_BITS-1:0] extrinsic_again;
  logic [POST_BITS:0]   sum;

  always_comb begin
    own_norm1 = '0;
    own_norm2 = '0;
    for (int l = 0; l < LANES; l++) begin
      if (write_lane == LANE_BITS'(l)) begin
        own_norm1 = own_norm1 | lane_norm1[l*NORM_BITS +: NORM_BITS];
        own_norm2 = own_norm2 | lane_norm2[l*NORM_BITS +: NORM_BITS];
      end
    end
  end

  // A tie for min1 makes min2 equal to min1, so every slot at min1 may take norm2
  assign message_magnitude = write_is_min ? own_norm2 : own_norm1;
  assign message           = (write_check_sign ^ write_sign) ? -{1'b0, message_magnitude}
                                                              : {1'b0, message_magnitude};

  assign extrinsic_again = write_sign ? -{1'b0, write_magnitude} : {1'b0, write_magnitude};
  assign sum             = {extrinsic_again[POST_BITS-1], extrinsic_again}
                         + {{(POST_BITS + 1 - MSG_BITS){message[MSG_BITS-1]}}, message};
  assign posterior_new   = saturate(sum);

  assign write_enable = write && write_hit;
  assign changed      = write_hit && (write_old_sign != sum[POST_BITS]);

endmodule
