// ============================================================================
// icg_cell.sv          clock gate cell for the own conflict runs
// ============================================================================

// The kit ships Verilog for its RVT cells only, so the LVT gate is modelled here
// with the same function: a latch open while CLK is low, ANDed with CLK.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
