// ============================================================================
// reset_sync.sv          domain reset, asserted and released on a clock edge
// ============================================================================

module reset_sync #(
  parameter bit PORT_GATE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic port_reset_n
);

  // Distributed reset
  // Every register of the domain takes it synchronously, so it must change
  // on a clock edge and reach all of them within one timed cycle.
  logic synced_n;

  sync_cell u_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (rst_n),
    .q       (synced_n)
  );

  // Scan takes the reset straight from the pin
  assign reset_n = test_mode ? rst_n : synced_n;

  // Port gating
  // Only the stream handshakes fall at once on the pin, through these two
  // flops, which are the only ones with an asynchronous reset and stay off
  // the scan chains.
  if (PORT_GATE) begin : g_port_gate
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
      end
    end

    assign port_reset_n = test_mode ? rst_n : second_stage;
  end else begin : g_no_port_gate
    assign port_reset_n = reset_n;
  end

endmodule
