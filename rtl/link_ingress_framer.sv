// ============================================================================
// link_ingress_framer.sv          ingress packet framing on the link clock
// ============================================================================

module link_ingress_framer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        core_active,

  input  logic [15:0] ingress_length,
  input  logic        ingress_valid,
  output logic        ingress_ready,

  output logic        fifo_write,
  output logic        fifo_clear,
  input  logic [4:0]  fifo_used
);

  logic [15:0] remaining;
  logic        dropping;
  logic        ready;

  // A transfer is never taken at the first edge of a link reset
  assign ingress_ready = ready & port_reset_n;

  logic accept;
  logic at_header;

  assign accept    = ingress_valid & ingress_ready;
  assign at_header = remaining == 16'd0;

  // Packet framing by the length field
  logic [15:0] remaining_next;
  logic        open_next;

  always_comb begin
    remaining_next = remaining;
    open_next      = !at_header;
    if (accept) begin
      if (at_header) begin
        remaining_next = ingress_length;
        open_next      = ingress_length != 16'd0;
      end else begin
        remaining_next = remaining - 16'd1;
        open_next      = remaining != 16'd1;
      end
    end
  end

  // The rest of a packet cut by a core reset is taken and dropped
  logic dropping_next;

  assign dropping_next = open_next & (dropping | ~core_active);

  assign fifo_write = accept & core_active & ~dropping;
  assign fifo_clear = ~core_active;

  // Ready for the next cycle
  logic space_next;

  assign space_next = fifo_write ? (fifo_used < 5'd15) : (fifo_used < 5'd16);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= '0;
      dropping  <= 1'b0;
      ready     <= 1'b0;
    end else begin
      remaining <= remaining_next;
      dropping  <= dropping_next;
      ready     <= core_active & (dropping_next | space_next);
    end
  end

endmodule
