// ============================================================================
// check_lane.sv          one check-node lane of layered min-sum
// ============================================================================

module check_lane
  import qdec_pkg::*;
#(
  localparam int INDEX_BITS = 8,
  localparam int NORM_BITS  = MSG_BITS - 1
) (
  input  logic                               clk,
  input  logic                               reset_n,

  input  logic [3:0]                         norm,

  input  logic [INDEX_BITS-1:0]              issue_check,
  output logic [INDEX_BITS-1:0]              read_check,
  input  logic                               read_syndrome,

  input  logic [CHECK_WEIGHT*MSG_BITS-1:0]   slot_magnitude,
  input  logic [CHECK_WEIGHT-1:0]            slot_sign,

  output logic [MSG_BITS-1:0]                min1,
  output logic                               check_sign,
  output logic [INDEX_BITS-1:0]              residual_check,

  output logic [NORM_BITS-1:0]               norm1,
  output logic [NORM_BITS-1:0]               norm2,
  output logic                               parity_ok
);

  function automatic logic [NORM_BITS-1:0] normalize(logic [MSG_BITS-1:0] magnitude, logic [3:0] factor);
    logic [MSG_BITS-1:0] scaled;
    scaled = MSG_BITS'(({4'd0, magnitude} * {6'd0, factor}) >> 4);
    if (scaled > 6'd31) begin
      return 5'd31;
    end
    return scaled[NORM_BITS-1:0];
  endfunction

  // ==========================================================================
  // Read stage: check index and syndrome bit
  // ==========================================================================

  logic [INDEX_BITS-1:0] min_check;
  logic                  min_syndrome;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_check   <= '0;
      min_check    <= '0;
      min_syndrome <= 1'b0;
    end else begin
      read_check   <= issue_check;
      min_check    <= read_check;
      min_syndrome <= read_syndrome;
    end
  end

  // ==========================================================================
  // Minimum stage: min1, min2 and the check sign
  // ==========================================================================

  logic [MSG_BITS-1:0] magnitude [CHECK_WEIGHT];
  logic [CHECK_WEIGHT-1:0] beaten_none;
  logic [CHECK_WEIGHT-1:0] beaten_once;
  logic [MSG_BITS-1:0] first;
  logic [MSG_BITS-1:0] second;
  logic                first_sign;

  for (genvar j = 0; j < CHECK_WEIGHT; j++) begin : g_slot
    assign magnitude[j] = slot_magnitude[j*MSG_BITS +: MSG_BITS];
  end

  // Slot i ranks before slot j on a smaller magnitude, or on an equal one with a lower index
  always_comb begin
    for (int j = 0; j < CHECK_WEIGHT; j++) begin
      logic [2:0] beaten;
      beaten = '0;
      for (int i = 0; i < CHECK_WEIGHT; i++) begin
        if (i < j && magnitude[i] <= magnitude[j]) begin
          beaten = beaten + 3'd1;
        end
        if (i > j && magnitude[i] < magnitude[j]) begin
          beaten = beaten + 3'd1;
        end
      end
      beaten_none[j] = beaten == 3'd0;
      beaten_once[j] = beaten == 3'd1;
    end
  end

  always_comb begin
    first      = '0;
    second     = '0;
    first_sign = 1'b0;
    for (int j = 0; j < CHECK_WEIGHT; j++) begin
      if (beaten_none[j]) begin
        first      = first | magnitude[j];
        first_sign = first_sign | slot_sign[j];
      end
      if (beaten_once[j]) begin
        second = second | magnitude[j];
      end
    end
  end

  logic [MSG_BITS-1:0] norm_min2;
  logic                norm_min_sign;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      min1           <= '0;
      norm_min2      <= '0;
      norm_min_sign  <= 1'b0;
      check_sign     <= 1'b0;
      residual_check <= '0;
    end else begin
      min1           <= first;
      norm_min2      <= second;
      norm_min_sign  <= first_sign;
      check_sign     <= min_syndrome ^ (^slot_sign);
      residual_check <= min_check;
    end
  end

  // ==========================================================================
  // Normalize stage
  // ==========================================================================

  logic [MSG_BITS-1:0] write_min1;
  logic                write_unique;
  logic                write_min_sign;
  logic                write_check_sign;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      norm1            <= '0;
      norm2            <= '0;
      write_min1       <= '0;
      write_unique     <= 1'b0;
      write_min_sign   <= 1'b0;
      write_check_sign <= 1'b0;
    end else begin
      norm1            <= normalize(min1, norm);
      norm2            <= normalize(norm_min2, norm);
      write_min1       <= min1;
      write_unique     <= min1 < norm_min2;
      write_min_sign   <= norm_min_sign;
      write_check_sign <= check_sign;
    end
  end

  // ==========================================================================
  // Write stage: parity of the new signs
  // ==========================================================================

  // With S set every R(new) opposes its Q, and only a unique minimum can change sign
  logic flip;

  assign flip      = write_unique && (write_min_sign ? {1'b0, norm2} >= write_min1
                                                     : {1'b0, norm2} >  write_min1);
  assign parity_ok = !write_check_sign || flip;

endmodule
