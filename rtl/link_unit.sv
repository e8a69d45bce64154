// ============================================================================
// link_unit.sv          link streams, FIFOs, parser and configuration
// ============================================================================

module link_unit
  import qdec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         link_clk,
  input  logic         link_reset_n,
  input  logic         link_port_reset_n,
  input  logic         scan_en,

  input  logic [63:0]  ingress_data,
  input  logic         ingress_valid,
  output logic         ingress_ready,

  output logic [63:0]  egress_data,
  output logic         egress_valid,
  input  logic         egress_ready,

  output logic         round_valid,
  input  logic         round_ready,
  output logic [191:0] round_syndrome,
  output logic [7:0]   round_tag,
  output logic         round_error,

  output logic [5:0]   prior,
  output logic [3:0]   norm,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_table,
  output logic [7:0]   cfg_addr,
  output logic [255:0] cfg_wdata,
  input  logic         bp_cfg_done,
  input  logic [255:0] bp_cfg_rdata,
  input  logic         ssf_cfg_done,
  input  logic [255:0] ssf_cfg_rdata,

  input  logic         stages_idle,
  output logic         flush,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [63:0]  res_status,
  input  logic [399:0] res_correction
);

  // ==========================================================================
  // Reset state of each domain in the other
  // ==========================================================================

  logic core_active;
  logic link_active;
  logic egress_open;
  logic egress_open_seen;

  sync_cell u_core_state_sync (
    .clk     (link_clk),
    .reset_n (link_reset_n),
    .d       (core_reset_n),
    .q       (core_active)
  );

  // The link reset's port gate falls at once, so the core side flushes before
  // it can see a FIFO pointer step that the link side makes while its own
  // synchronized reset is still on its way
  sync_cell u_link_state_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (link_port_reset_n),
    .q       (link_active)
  );

  sync_cell u_egress_open_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (egress_open),
    .q       (egress_open_seen)
  );

  assign flush = ~link_active;

  // ==========================================================================
  // Ingress, link to core
  // ==========================================================================

  logic        ingress_write;
  logic        ingress_write_clear;
  logic [4:0]  ingress_used;
  logic        ingress_read;
  logic        ingress_read_clear;
  logic [63:0] ingress_word;
  logic [4:0]  ingress_count;

  link_ingress_framer u_ingress_framer (
    .clk            (link_clk),
    .reset_n        (link_reset_n),
    .port_reset_n   (link_port_reset_n),
    .core_active    (core_active),
    .ingress_length (ingress_data[15:0]),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .fifo_write     (ingress_write),
    .fifo_clear     (ingress_write_clear),
    .fifo_used      (ingress_used)
  );

  // Two stages after the write pointer synchronizer keep it behind the link reset status
  async_fifo #(
    .READ_STAGES (2)
  ) u_ingress_fifo (
    .scan_en       (scan_en),
    .write_clk     (link_clk),
    .write_reset_n (link_reset_n),
    .write_clear   (ingress_write_clear),
    .write_enable  (ingress_write),
    .write_data    (ingress_data),
    .write_used    (ingress_used),
    .read_clk      (core_clk),
    .read_reset_n  (core_reset_n),
    .read_clear    (ingress_read_clear),
    .read_enable   (ingress_read),
    .read_data     (ingress_word),
    .read_count    (ingress_count)
  );

  // ==========================================================================
  // Core side, packets in order
  // ==========================================================================

  logic [3:0]   packet_table;
  logic [15:0]  packet_address;
  logic [15:0]  packet_count;
  logic [2:0]   entry_words;
  logic         packet_start;
  logic         write_open;
  logic         entry_valid;
  logic         entry_done;
  logic         read_valid;
  logic         read_done;
  logic         unknown_packet;
  logic         bad_length;
  logic         round_taken;
  logic         capture;
  logic [63:0]  capture_data;
  logic [255:0] packet_data;
  logic         tables_valid;

  packet_parser u_parser (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .fifo_data      (ingress_word),
    .fifo_count     (ingress_count),
    .fifo_read      (ingress_read),
    .fifo_clear     (ingress_read_clear),
    .round_valid    (round_valid),
    .round_ready    (round_ready),
    .round_syndrome (round_syndrome),
    .round_tag      (round_tag),
    .round_taken    (round_taken),
    .packet_table   (packet_table),
    .packet_address (packet_address),
    .packet_count   (packet_count),
    .entry_words    (entry_words),
    .packet_start   (packet_start),
    .write_open     (write_open),
    .entry_valid    (entry_valid),
    .entry_done     (entry_done),
    .read_valid     (read_valid),
    .read_done      (read_done),
    .unknown_packet (unknown_packet),
    .bad_length     (bad_length),
    .capture        (capture),
    .capture_data   (capture_data),
    .packet_data    (packet_data)
  );

  assign round_error = ~tables_valid;

  logic        response_valid;
  logic        response_open;
  logic        response_ready;

  config_engine #(
    .LANES (LANES)
  ) u_config (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .flush          (flush),
    .stages_idle    (stages_idle),
    .packet_table   (packet_table),
    .packet_address (packet_address),
    .packet_count   (packet_count),
    .entry_words    (entry_words),
    .packet_start   (packet_start),
    .write_open     (write_open),
    .entry_valid    (entry_valid),
    .entry_done     (entry_done),
    .read_valid     (read_valid),
    .read_done      (read_done),
    .unknown_packet (unknown_packet),
    .bad_length     (bad_length),
    .round_taken    (round_taken),
    .packet_data    (packet_data),
    .capture        (capture),
    .capture_data   (capture_data),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .bp_cfg_done    (bp_cfg_done),
    .bp_cfg_rdata   (bp_cfg_rdata),
    .ssf_cfg_done   (ssf_cfg_done),
    .ssf_cfg_rdata  (ssf_cfg_rdata),
    .response_valid (response_valid),
    .response_open  (response_open),
    .response_ready (response_ready),
    .prior          (prior),
    .norm           (norm),
    .tables_valid   (tables_valid)
  );

  // ==========================================================================
  // Egress, core to link
  // ==========================================================================

  logic        egress_write;
  logic        egress_write_clear;
  logic [63:0] egress_word_in;
  logic [4:0]  egress_used;
  logic        egress_read;
  logic        egress_read_clear;
  logic [63:0] egress_word_out;
  logic [4:0]  egress_count;

  egress_packer u_packer (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .link_active    (link_active),
    .egress_open    (egress_open_seen),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_status     (res_status),
    .res_correction (res_correction),
    .response_valid (response_valid),
    .response_open  (response_open),
    .response_word  (packet_data[63:0]),
    .response_ready (response_ready),
    .fifo_write     (egress_write),
    .fifo_clear     (egress_write_clear),
    .fifo_data      (egress_word_in),
    .fifo_used      (egress_used)
  );

  async_fifo #(
    .READ_STAGES (1)
  ) u_egress_fifo (
    .scan_en       (scan_en),
    .write_clk     (core_clk),
    .write_reset_n (core_reset_n),
    .write_clear   (egress_write_clear),
    .write_enable  (egress_write),
    .write_data    (egress_word_in),
    .write_used    (egress_used),
    .read_clk      (link_clk),
    .read_reset_n  (link_reset_n),
    .read_clear    (egress_read_clear),
    .read_enable   (egress_read),
    .read_data     (egress_word_out),
    .read_count    (egress_count)
  );

  link_egress_framer u_egress_framer (
    .clk          (link_clk),
    .reset_n      (link_reset_n),
    .port_reset_n (link_port_reset_n),
    .scan_en      (scan_en),
    .core_active  (core_active),
    .fifo_data    (egress_word_out),
    .fifo_count   (egress_count),
    .fifo_read    (egress_read),
    .fifo_clear   (egress_read_clear),
    .egress_open  (egress_open),
    .egress_data  (egress_data),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready)
  );

endmodule
