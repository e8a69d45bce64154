// ============================================================================
// qdec.sv          decoder block top level
// ============================================================================

module qdec
  import qdec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [63:0] ingress_data,
  input  logic        ingress_valid,
  output logic        ingress_ready,

  output logic [63:0] egress_data,
  output logic        egress_valid,
  input  logic        egress_ready
);

  // Lane count
  // The posterior bank function gives a conflict-free schedule at four lanes
  // only, so any other count must stop elaboration.
  if (LANES != 4) begin : g_lane_count
    $error("qdec: LANES = %0d has no posterior bank function; only LANES = 4 is supported", LANES);
  end

  // Reset synchronizers
  logic core_reset_n;
  logic link_reset_n;
  logic link_port_reset_n;

  reset_sync u_core_reset (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n),
    .port_reset_n ()
  );

  reset_sync #(
    .PORT_GATE (1'b1)
  ) u_link_reset (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .test_mode    (test_mode),
    .reset_n      (link_reset_n),
    .port_reset_n (link_port_reset_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Round request from the parser
  logic         round_valid;
  logic         round_ready;
  logic [191:0] round_syndrome;
  logic [7:0]   round_tag;
  logic         round_error;

  // Control registers
  logic [5:0] prior;
  logic [3:0] norm;

  // Configuration bus
  logic         cfg_valid;
  logic         cfg_write;
  logic [3:0]   cfg_table;
  logic [7:0]   cfg_addr;
  logic [255:0] cfg_wdata;
  logic         bp_cfg_done;
  logic [255:0] bp_cfg_rdata;
  logic         ssf_cfg_done;
  logic [255:0] ssf_cfg_rdata;

  // Stage state
  logic flush;
  logic bp_idle;
  logic ssf_idle;
  logic ho_empty;

  // BP result
  logic         bp_valid;
  logic         bp_ready;
  logic [399:0] bp_hard;
  logic [191:0] bp_residual;
  logic [7:0]   bp_tag;
  logic [3:0]   bp_iterations;
  logic         bp_conflict;
  logic         bp_error;

  // Hand-off register
  logic         ho_valid;
  logic         ho_ready;
  logic [399:0] ho_hard;
  logic [191:0] ho_residual;
  logic [7:0]   ho_tag;
  logic [3:0]   ho_iterations;
  logic         ho_conflict;
  logic         ho_error;

  // Round result
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_status;
  logic [399:0] res_correction;

  link_unit u_link (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .link_clk          (link_clk),
    .link_reset_n      (link_reset_n),
    .link_port_reset_n (link_port_reset_n),
    .scan_en           (scan_en),
    .ingress_data      (ingress_data),
    .ingress_valid     (ingress_valid),
    .ingress_ready     (ingress_ready),
    .egress_data       (egress_data),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .round_valid       (round_valid),
    .round_ready       (round_ready),
    .round_syndrome    (round_syndrome),
    .round_tag         (round_tag),
    .round_error       (round_error),
    .prior             (prior),
    .norm              (norm),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .bp_cfg_done       (bp_cfg_done),
    .bp_cfg_rdata      (bp_cfg_rdata),
    .ssf_cfg_done      (ssf_cfg_done),
    .ssf_cfg_rdata     (ssf_cfg_rdata),
    .stages_idle       (bp_idle & ho_empty & ssf_idle),
    .flush             (flush),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_status        (res_status),
    .res_correction    (res_correction)
  );

  bp_stage #(
    .LANES (LANES)
  ) u_bp (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .round_valid    (round_valid),
    .round_ready    (round_ready),
    .round_syndrome (round_syndrome),
    .round_tag      (round_tag),
    .round_error    (round_error),
    .prior          (prior),
    .norm           (norm),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (bp_cfg_done),
    .cfg_rdata      (bp_cfg_rdata),
    .idle           (bp_idle),
    .bp_valid       (bp_valid),
    .bp_ready       (bp_ready),
    .bp_hard        (bp_hard),
    .bp_residual    (bp_residual),
    .bp_tag         (bp_tag),
    .bp_iterations  (bp_iterations),
    .bp_conflict    (bp_conflict),
    .bp_error       (bp_error)
  );

  round_handoff u_handoff (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .bp_valid      (bp_valid),
    .bp_ready      (bp_ready),
    .bp_hard       (bp_hard),
    .bp_residual   (bp_residual),
    .bp_tag        (bp_tag),
    .bp_iterations (bp_iterations),
    .bp_conflict   (bp_conflict),
    .bp_error      (bp_error),
    .empty         (ho_empty),
    .ho_valid      (ho_valid),
    .ho_ready      (ho_ready),
    .ho_hard       (ho_hard),
    .ho_residual   (ho_residual),
    .ho_tag        (ho_tag),
    .ho_iterations (ho_iterations),
    .ho_conflict   (ho_conflict),
    .ho_error      (ho_error)
  );

  ssf_stage u_ssf (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .ho_valid       (ho_valid),
    .ho_ready       (ho_ready),
    .ho_hard        (ho_hard),
    .ho_residual    (ho_residual),
    .ho_tag         (ho_tag),
    .ho_iterations  (ho_iterations),
    .ho_conflict    (ho_conflict),
    .ho_error       (ho_error),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (ssf_cfg_done),
    .cfg_rdata      (ssf_cfg_rdata),
    .idle           (ssf_idle),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_status     (res_status),
    .res_correction (res_correction)
  );

endmodule
