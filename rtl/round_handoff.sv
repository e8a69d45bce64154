// ============================================================================
// round_handoff.sv          hand-off register between the BP and SSF stages
// ============================================================================

module round_handoff
  import qdec_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              flush,

  input  logic              bp_valid,
  output logic              bp_ready,
  input  logic [QUBITS-1:0] bp_hard,
  input  logic [CHECKS-1:0] bp_residual,
  input  logic [7:0]        bp_tag,
  input  logic [3:0]        bp_iterations,
  input  logic              bp_conflict,
  input  logic              bp_error,

  output logic              empty,

  output logic              ho_valid,
  input  logic              ho_ready,
  output logic [QUBITS-1:0] ho_hard,
  output logic [CHECKS-1:0] ho_residual,
  output logic [7:0]        ho_tag,
  output logic [3:0]        ho_iterations,
  output logic              ho_conflict,
  output logic              ho_error
);

  logic full;
  logic load;

  assign bp_ready = !full;
  assign load     = bp_valid & !full & !flush;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= 1'b0;
    end else if (flush) begin
      full <= 1'b0;
    end else if (load) begin
      full <= 1'b1;
    end else if (ho_ready) begin
      full <= 1'b0;
    end
  end

  // The payload keeps no reset, because the flip sequencer samples it only on
  // an accepted hand-off and masks it while its own reset is asserted
  logic payload_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    ho_hard       <= bp_hard;
    ho_residual   <= bp_residual;
    ho_tag        <= bp_tag;
    ho_iterations <= bp_iterations;
    ho_conflict   <= bp_conflict;
    ho_error      <= bp_error;
  end

  assign ho_valid = full;
  assign empty    = !full;

endmodule
