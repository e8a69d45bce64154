// ============================================================================
// reset_sync.sv          asynchronous assertion, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // These two flops are the only ones with an asynchronous reset, and they stay off the scan chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan takes the reset straight from the pin
  assign reset_n = test_mode ? rst_n : second_stage;

endmodule
