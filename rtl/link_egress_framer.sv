// ============================================================================
// link_egress_framer.sv          egress packet framing on the link clock
// ============================================================================

module link_egress_framer
  import qdec_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        scan_en,
  input  logic        core_active,

  input  logic [63:0] fifo_data,
  input  logic [4:0]  fifo_count,
  output logic        fifo_read,
  output logic        fifo_clear,

  output logic        egress_open,

  output logic [63:0] egress_data,
  output logic        egress_valid,
  input  logic        egress_ready
);

  typedef enum logic [1:0] {
    DRAIN,
    SETTLE,
    OPEN
  } flush_state_t;

  flush_state_t state;
  logic [1:0]   settle_count;
  logic [4:0]   remaining;
  logic [4:0]   size;
  logic         size_known;
  logic         out_valid;
  logic [63:0]  out_data;

  // Output register
  logic slot_free;
  logic load;

  assign slot_free = ~out_valid | egress_ready;
  assign load      = slot_free & (remaining != 5'd0);

  // A packet leaves only once all its words are in the FIFO. It starts only
  // when the output register takes its first word in the next cycle, because a
  // core reset completes a started packet and drops one that has not started.
  logic [4:0] header_size;
  logic       look;
  logic       start;

  assign header_size = (fifo_data[63:60] == PKT_RESPONSE) ? 5'd1 + {1'b0, fifo_data[3:0]} : 5'd8;
  assign look        = state == OPEN && core_active && remaining == 5'd0 && !size_known && fifo_count != 5'd0;
  assign start       = state == OPEN && core_active && remaining == 5'd0 && size_known && fifo_count >= size
                     && slot_free;
  assign fifo_read = load;

  // Cleared once the core is back and the started packet has left
  logic clear;

  assign clear      = state == DRAIN && core_active && remaining == 5'd0;
  assign fifo_clear = clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= DRAIN;
      settle_count <= '0;
      egress_open  <= 1'b0;
      remaining    <= '0;
      size         <= '0;
      size_known   <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      if (!core_active) begin
        state       <= DRAIN;
        egress_open <= 1'b0;
      end else if (clear) begin
        state        <= SETTLE;
        settle_count <= 2'd3;
      end else if (state == SETTLE) begin
        settle_count <= settle_count - 2'd1;
        if (settle_count == 2'd1) begin
          state       <= OPEN;
          egress_open <= 1'b1;
        end
      end

      if (look) begin
        size       <= header_size;
        size_known <= 1'b1;
      end else if (start || state != OPEN || !core_active) begin
        size_known <= 1'b0;
      end

      if (start) begin
        remaining <= size;
      end else if (load) begin
        remaining <= remaining - 5'd1;
      end

      if (slot_free) begin
        out_valid <= remaining != 5'd0;
      end
    end
  end

  // Output word, loaded through its own clock gate
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= fifo_data;
    end
  end

  assign egress_data  = out_data;
  assign egress_valid = out_valid & port_reset_n;

endmodule
