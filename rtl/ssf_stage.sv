// ============================================================================
// ssf_stage.sv          small-set-flip stage with its tables
// ============================================================================

module ssf_stage
  import qdec_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              flush,

  input  logic              ho_valid,
  output logic              ho_ready,
  input  logic [QUBITS-1:0] ho_hard,
  input  logic [CHECKS-1:0] ho_residual,
  input  logic [7:0]        ho_tag,
  input  logic [3:0]        ho_iterations,
  input  logic              ho_conflict,
  input  logic              ho_error,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [3:0]        cfg_table,
  input  logic [7:0]        cfg_addr,
  input  logic [255:0]      cfg_wdata,
  output logic              cfg_done,
  output logic [255:0]      cfg_rdata,

  output logic              idle,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [63:0]       res_status,
  output logic [QUBITS-1:0] res_correction
);

  // Evaluator interface
  logic                  issue_valid;
  logic [7:0]            issue_generator;
  logic [CHECKS-1:0]     residual;
  logic                  evaluator_busy;
  logic                  score_write;
  logic [7:0]            score_generator;
  logic [KEY_BITS-1:0]   score_key;
  logic [GEN_WEIGHT-1:0] score_subset;

  // Keys
  logic                  key_clear;
  logic                  key_search;
  logic [7:0]            best_generator;
  logic                  best_positive;

  // Table ports
  logic         check_list_enable;
  logic         check_list_write;
  logic [7:0]   check_list_addr;
  logic [127:0] check_list_rdata;
  logic         mask_enable;
  logic         mask_write;
  logic [7:0]   mask_addr;
  logic [127:0] mask_rdata;
  logic         check_gens_enable;
  logic         check_gens_write;
  logic [7:0]   check_gens_addr;
  logic [127:0] check_gens_rdata;
  logic         gen_qubits_enable;
  logic         gen_qubits_write;
  logic [7:0]   gen_qubits_addr;
  logic [63:0]  gen_qubits_rdata;
  logic         score_enable;
  logic         score_table_write;
  logic [7:0]   score_addr;
  logic [31:0]  score_wdata;
  logic [31:0]  score_rdata;

  // Score word: best subset as a qubit mask, then its key
  assign score_wdata = {17'b0, score_key, score_subset};

  flip_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .ho_valid          (ho_valid),
    .ho_ready          (ho_ready),
    .ho_hard           (ho_hard),
    .ho_residual       (ho_residual),
    .ho_tag            (ho_tag),
    .ho_iterations     (ho_iterations),
    .ho_conflict       (ho_conflict),
    .ho_error          (ho_error),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .idle              (idle),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_status        (res_status),
    .res_correction    (res_correction),
    .issue_valid       (issue_valid),
    .issue_generator   (issue_generator),
    .residual          (residual),
    .evaluator_busy    (evaluator_busy),
    .score_write       (score_write),
    .score_generator   (score_generator),
    .key_clear         (key_clear),
    .key_search        (key_search),
    .best_generator    (best_generator),
    .best_positive     (best_positive),
    .check_list_enable (check_list_enable),
    .check_list_write  (check_list_write),
    .check_list_addr   (check_list_addr),
    .check_list_rdata  (check_list_rdata),
    .mask_enable       (mask_enable),
    .mask_write        (mask_write),
    .mask_addr         (mask_addr),
    .mask_rdata        (mask_rdata),
    .check_gens_enable (check_gens_enable),
    .check_gens_write  (check_gens_write),
    .check_gens_addr   (check_gens_addr),
    .check_gens_rdata  (check_gens_rdata),
    .gen_qubits_enable (gen_qubits_enable),
    .gen_qubits_write  (gen_qubits_write),
    .gen_qubits_addr   (gen_qubits_addr),
    .gen_qubits_rdata  (gen_qubits_rdata),
    .score_enable      (score_enable),
    .score_table_write (score_table_write),
    .score_addr        (score_addr),
    .score_rdata       (score_rdata)
  );

  candidate_evaluator u_evaluator (
    .clk             (clk),
    .reset_n         (reset_n),
    .flush           (flush),
    .issue_valid     (issue_valid),
    .issue_generator (issue_generator),
    .check_list_word (check_list_rdata),
    .mask_word       (mask_rdata),
    .residual        (residual),
    .busy            (evaluator_busy),
    .score_write     (score_write),
    .score_generator (score_generator),
    .score_key       (score_key),
    .score_subset    (score_subset)
  );

  score_argmax u_argmax (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .clear          (key_clear),
    .key_write      (score_write),
    .key_generator  (score_generator),
    .key_value      (score_key),
    .search         (key_search),
    .best_generator (best_generator),
    .best_positive  (best_positive)
  );

  // ==========================================================================
  // Tables
  // ==========================================================================

  sram_256x128 u_check_lists (
    .clk    (clk),
    .enable (check_list_enable),
    .write  (check_list_write),
    .addr   (check_list_addr),
    .wdata  (cfg_wdata[127:0]),
    .rdata  (check_list_rdata)
  );

  sram_256x128 u_qubit_masks (
    .clk    (clk),
    .enable (mask_enable),
    .write  (mask_write),
    .addr   (mask_addr),
    .wdata  (cfg_wdata[127:0]),
    .rdata  (mask_rdata)
  );

  sram_256x128 u_check_gens (
    .clk    (clk),
    .enable (check_gens_enable),
    .write  (check_gens_write),
    .addr   (check_gens_addr),
    .wdata  (cfg_wdata[127:0]),
    .rdata  (check_gens_rdata)
  );

  sram_256x64 u_gen_qubits (
    .clk    (clk),
    .enable (gen_qubits_enable),
    .write  (gen_qubits_write),
    .addr   (gen_qubits_addr),
    .wdata  (cfg_wdata[63:0]),
    .rdata  (gen_qubits_rdata)
  );

  sram_256x32 u_scores (
    .clk    (clk),
    .enable (score_enable),
    .write  (score_table_write),
    .addr   (score_addr),
    .wdata  (score_wdata),
    .rdata  (score_rdata)
  );

endmodule
