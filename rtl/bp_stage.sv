// ============================================================================
// bp_stage.sv          layered min-sum belief propagation stage
// ============================================================================

module bp_stage
  import qdec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                flush,

  input  logic                round_valid,
  output logic                round_ready,
  input  logic [CHECKS-1:0]   round_syndrome,
  input  logic [7:0]          round_tag,
  input  logic                round_error,

  input  logic [5:0]          prior,
  input  logic [3:0]          norm,

  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [3:0]          cfg_table,
  input  logic [7:0]          cfg_addr,
  input  logic [255:0]        cfg_wdata,
  output logic                cfg_done,
  output logic [255:0]        cfg_rdata,

  output logic                idle,

  output logic                bp_valid,
  input  logic                bp_ready,
  output logic [QUBITS-1:0]   bp_hard,
  output logic [CHECKS-1:0]   bp_residual,
  output logic [7:0]          bp_tag,
  output logic [3:0]          bp_iterations,
  output logic                bp_conflict,
  output logic                bp_error
);

  localparam int BANKS           = posterior_banks(LANES);
  localparam int SLOTS           = CHECK_WEIGHT * LANES;
  localparam int ADDR_BITS       = $clog2(BANKS) + $clog2(posterior_entries(LANES));
  localparam int SCHEDULE_BITS   = SLOTS * ADDR_BITS;
  localparam int SCHEDULE_MACROS = (SCHEDULE_BITS + 255) / 256;
  localparam int PART_BITS       = (SCHEDULE_MACROS > 1) ? $clog2(SCHEDULE_MACROS) : 1;
  localparam int INDEX_BITS      = 8;
  localparam int NORM_BITS       = MSG_BITS - 1;

  // Message word: R of the lane's seven banks, epoch, check index
  localparam int MESSAGE_BITS = CHECK_WEIGHT * MSG_BITS;
  localparam int EPOCH_BIT    = MESSAGE_BITS;
  localparam int CHECK_LSB    = MESSAGE_BITS + 1;

  localparam logic [63:0] ROUND_MASK  = {{(63 - MESSAGE_BITS){1'b0}}, {(MESSAGE_BITS + 1){1'b1}}};
  localparam logic [63:0] CONFIG_MASK = '1;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                       syndrome_load;
  logic                       init;
  logic                       epoch;
  logic [3:0]                 cfg_done_table;
  logic [PART_BITS-1:0]       cfg_done_part;
  logic [SCHEDULE_MACROS-1:0] schedule_enable;
  logic                       schedule_write;
  logic [5:0]                 schedule_addr;
  logic                       message_read_enable;
  logic [5:0]                 message_read_addr;
  logic [LANES-1:0]           message_write_enable;
  logic [5:0]                 message_write_addr;
  logic                       message_config;
  logic                       message_scrub;
  logic                       issue_final;
  logic                       stall;
  logic                       pending;
  logic                       banks_all_hit;
  logic [2:0]                 writer_valid;
  logic                       residual_write;
  logic                       write;
  logic                       changed;
  logic                       parity_ok;

  bp_control #(
    .LANES           (LANES),
    .SCHEDULE_MACROS (SCHEDULE_MACROS)
  ) u_control (
    .clk                  (clk),
    .reset_n              (reset_n),
    .flush                (flush),
    .round_valid          (round_valid),
    .round_ready          (round_ready),
    .round_error          (round_error),
    .round_tag            (round_tag),
    .syndrome_load        (syndrome_load),
    .init                 (init),
    .epoch                (epoch),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_table            (cfg_table),
    .cfg_addr             (cfg_addr),
    .cfg_done             (cfg_done),
    .cfg_done_table       (cfg_done_table),
    .cfg_done_part        (cfg_done_part),
    .schedule_enable      (schedule_enable),
    .schedule_write       (schedule_write),
    .schedule_addr        (schedule_addr),
    .message_read_enable  (message_read_enable),
    .message_read_addr    (message_read_addr),
    .message_write_enable (message_write_enable),
    .message_write_addr   (message_write_addr),
    .message_config       (message_config),
    .message_scrub        (message_scrub),
    .issue_final          (issue_final),
    .stall                (stall),
    .pending              (pending),
    .banks_all_hit        (banks_all_hit),
    .writer_valid         (writer_valid),
    .residual_write       (residual_write),
    .write                (write),
    .changed              (changed),
    .parity_ok            (parity_ok),
    .idle                 (idle),
    .bp_valid             (bp_valid),
    .bp_ready             (bp_ready),
    .bp_tag               (bp_tag),
    .bp_iterations        (bp_iterations),
    .bp_conflict          (bp_conflict),
    .bp_error             (bp_error)
  );

  // ==========================================================================
  // Schedule memory
  // ==========================================================================

  logic [SCHEDULE_MACROS*256-1:0] schedule_rdata;
  logic [SCHEDULE_MACROS*256-1:0] schedule_word;

  for (genvar k = 0; k < SCHEDULE_MACROS; k++) begin : g_schedule
    sram_64x256 u_schedule (
      .clk    (clk),
      .enable (schedule_enable[k]),
      .write  (schedule_write),
      .addr   (schedule_addr),
      .wdata  (cfg_wdata),
      .rdata  (schedule_rdata[k*256 +: 256])
    );
  end

  // The macro output changes only after an access, so the word is clocked
  // only while the output of an access has not yet been taken
  logic schedule_fresh;
  logic schedule_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_fresh <= 1'b0;
    end else if (schedule_enable != '0) begin
      schedule_fresh <= 1'b1;
    end else if (!stall) begin
      schedule_fresh <= 1'b0;
    end
  end

  clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      ((schedule_fresh && !stall) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk) begin
    if (!reset_n) begin
      schedule_word <= '0;
    end else begin
      schedule_word <= schedule_rdata;
    end
  end

  // ==========================================================================
  // Message memories
  // ==========================================================================

  logic [63:0]               message_rdata [LANES];
  logic [BANKS*MSG_BITS-1:0] messages;
  logic [BANKS*MSG_BITS-1:0] messages_new;
  logic [LANES-1:0]          messages_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_message
    logic [63:0] lane_wdata;

    assign lane_wdata = message_config ? 64'(cfg_wdata[INDEX_BITS-1:0]) << CHECK_LSB
                      : message_scrub  ? '0
                      : 64'({epoch, messages_new[l*MESSAGE_BITS +: MESSAGE_BITS]});

    sram_regfile_64x64 u_message (
      .clk          (clk),
      .read_enable  (message_read_enable),
      .read_addr    (message_read_addr),
      .read_data    (message_rdata[l]),
      .write_enable (message_write_enable[l]),
      .write_addr   (message_write_addr),
      .write_data   (lane_wdata),
      .write_mask   (message_config ? CONFIG_MASK : ROUND_MASK)
    );

    // Messages of another epoch belong to an earlier round and read as zero
    assign messages[l*MESSAGE_BITS +: MESSAGE_BITS] = message_rdata[l][MESSAGE_BITS-1:0];
    assign messages_valid[l] = message_rdata[l][EPOCH_BIT] == epoch && !issue_final;
  end

  // ==========================================================================
  // Posterior store
  // ==========================================================================

  logic [SLOTS*MSG_BITS-1:0]    slot_magnitude;
  logic [SLOTS-1:0]             slot_sign;
  logic [LANES*MSG_BITS-1:0]    lane_min1;
  logic [LANES-1:0]             lane_check_sign;
  logic [LANES*NORM_BITS-1:0]   lane_norm1;
  logic [LANES*NORM_BITS-1:0]   lane_norm2;
  logic [LANES-1:0]             lane_parity_ok;
  logic [LANES*INDEX_BITS-1:0]  lane_read_check;
  logic [LANES*INDEX_BITS-1:0]  lane_residual_check;
  logic [LANES-1:0]             lane_syndrome;

  posterior_store #(
    .LANES (LANES)
  ) u_store (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .init            (init),
    .prior           (prior),
    .schedule        (schedule_word[SCHEDULE_BITS-1:0]),
    .messages        (messages),
    .messages_valid  (messages_valid),
    .writer_valid    (writer_valid),
    .pending         (pending),
    .banks_all_hit   (banks_all_hit),
    .slot_magnitude  (slot_magnitude),
    .slot_sign       (slot_sign),
    .lane_min1       (lane_min1),
    .lane_check_sign (lane_check_sign),
    .lane_norm1      (lane_norm1),
    .lane_norm2      (lane_norm2),
    .write           (write),
    .messages_new    (messages_new),
    .changed         (changed),
    .hard            (bp_hard)
  );

  // ==========================================================================
  // Check lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    check_lane u_lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .norm           (norm),
      .issue_check    (message_rdata[l][CHECK_LSB +: INDEX_BITS]),
      .read_check     (lane_read_check[l*INDEX_BITS +: INDEX_BITS]),
      .read_syndrome  (lane_syndrome[l]),
      .slot_magnitude (slot_magnitude[l*CHECK_WEIGHT*MSG_BITS +: CHECK_WEIGHT*MSG_BITS]),
      .slot_sign      (slot_sign[l*CHECK_WEIGHT +: CHECK_WEIGHT]),
      .min1           (lane_min1[l*MSG_BITS +: MSG_BITS]),
      .check_sign     (lane_check_sign[l]),
      .residual_check (lane_residual_check[l*INDEX_BITS +: INDEX_BITS]),
      .norm1          (lane_norm1[l*NORM_BITS +: NORM_BITS]),
      .norm2          (lane_norm2[l*NORM_BITS +: NORM_BITS]),
      .parity_ok      (lane_parity_ok[l])
    );
  end

  assign parity_ok = &lane_parity_ok;

  // ==========================================================================
  // Syndrome and residual
  // ==========================================================================

  bp_syndrome #(
    .LANES (LANES)
  ) u_syndrome (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .load        (syndrome_load),
    .load_value  (round_error ? '0 : round_syndrome),
    .read_check  (lane_read_check),
    .read_bit    (lane_syndrome),
    .write       (residual_write),
    .write_check (lane_residual_check),
    .write_bit   (lane_check_sign),
    .bits        (bp_residual)
  );

  // ==========================================================================
  // Configuration read data
  // ==========================================================================

  always_comb begin
    cfg_rdata = '0;
    if (cfg_done_table == TABLE_SCHEDULE) begin
      cfg_rdata = schedule_word[cfg_done_part*256 +: 256];
    end
    for (int l = 0; l < LANES; l++) begin
      if (cfg_done_table == TABLE_LANE_BASE + 4'(l)) begin
        cfg_rdata[INDEX_BITS-1:0] = lane_read_check[l*INDEX_BITS +: INDEX_BITS];
      end
    end
  end

endmodule
