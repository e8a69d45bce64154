// ============================================================================
// egress_packer.sv          correction packets and responses to the FIFO
// ============================================================================

module egress_packer
  import qdec_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         link_active,
  input  logic         egress_open,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_status,
  input  logic [399:0] res_correction,

  input  logic         response_valid,
  input  logic         response_open,
  input  logic [63:0]  response_word,
  output logic         response_ready,

  output logic         fifo_write,
  output logic         fifo_clear,
  output logic [63:0]  fifo_data,
  input  logic [4:0]   fifo_used
);

  logic       allowed;
  logic       packing;
  logic [2:0] word_index;

  // Correction packet words, status first
  logic [511:0] correction_words;

  assign correction_words = {48'd0, res_correction, res_status};

  always_comb begin
    fifo_data = {64{~packing}} & response_word;
    for (int k = 0; k < 8; k++) begin
      fifo_data |= {64{packing && word_index == 3'(k)}} & correction_words[64 * k +: 64];
    end
  end

  // Packets never interleave in the FIFO
  assign fifo_write     = allowed & (packing | response_valid);
  assign response_ready = allowed & ~packing & response_valid;
  assign res_ready      = allowed & packing & (word_index == 3'd7);
  assign fifo_clear     = ~link_active;

  // Space is judged one cycle ahead and so stays on the safe side
  logic space_next;

  assign space_next = fifo_write ? (fifo_used < 5'd15) : (fifo_used < 5'd16);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allowed    <= 1'b0;
      packing    <= 1'b0;
      word_index <= '0;
    end else begin
      allowed <= link_active & egress_open & space_next;

      if (!link_active) begin
        packing    <= 1'b0;
        word_index <= '0;
      end else if (!packing) begin
        if (res_valid && !response_open && !response_valid) begin
          packing <= 1'b1;
        end
      end else if (fifo_write) begin
        word_index <= word_index + 3'd1;
        if (word_index == 3'd7) begin
          packing <= 1'b0;
        end
      end
    end
  end

endmodule
