// ============================================================================
// scan_shift_tb.sv          scan shift bench of a qdec netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CYCLES_MAX  = 65536;
  localparam real HALF_PERIOD = 5.0;
  localparam real LINK_START  = 0.371;
  localparam real SETTLE      = 1.0;

  string       core_stimulus_file;
  string       link_stimulus_file;
  string       core_observed_file;
  string       link_observed_file;
  int          core_cycles = 0;
  int          link_cycles = 0;
  logic [15:0] link_chains = '0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        link_clk      = 1'b0;
  logic [15:0] core_scan_in  = '0;
  logic [15:0] link_scan_in  = '0;
  wire  [15:0] scan_in       = (core_scan_in & ~link_chains) | (link_scan_in & link_chains);
  wire  [15:0] scan_out;
  wire         ingress_ready;
  wire  [63:0] egress_data;
  wire         egress_valid;

  qdec dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .link_clk      (link_clk),
    .link_rst_n    (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ingress_data  (64'd0),
    .ingress_valid (1'b0),
    .ingress_ready (ingress_ready),
    .egress_data   (egress_data),
    .egress_valid  (egress_valid),
    .egress_ready  (1'b0)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #(HALF_PERIOD);
    forever begin
      core_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  // The odd offset keeps every link edge off every core edge
  initial begin
    #(HALF_PERIOD + LINK_START);
    forever begin
      link_clk = 1'b1;
      #(HALF_PERIOD);
      link_clk = 1'b0;
      #(HALF_PERIOD);
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [15:0] core_stimulus [0:CYCLES_MAX];
  logic [15:0] link_stimulus [0:CYCLES_MAX];
  bit          loaded    = 1'b0;
  bit          core_done = 1'b0;
  bit          link_done = 1'b0;

  // Line N of an observed file is scan_out after N rising edges of that clock.
  // Stimulus word N is driven after edge N, so edge N + 1 takes it in.
  initial begin : core_shift
    int file;
    wait (loaded);
    file = $fopen(core_observed_file, "w");
    core_scan_in = core_stimulus[0];
    #(SETTLE);
    $fwrite(file, "%b\n", scan_out);
    for (int cycle = 1; cycle <= core_cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(file, "%b\n", scan_out);
      core_scan_in = core_stimulus[cycle];
    end
    $fclose(file);
    core_done = 1'b1;
  end

  initial begin : link_shift
    int file;
    wait (loaded);
    file = $fopen(link_observed_file, "w");
    link_scan_in = link_stimulus[0];
    #(SETTLE);
    $fwrite(file, "%b\n", scan_out);
    for (int cycle = 1; cycle <= link_cycles; cycle++) begin
      @(negedge link_clk);
      $fwrite(file, "%b\n", scan_out);
      link_scan_in = link_stimulus[cycle];
    end
    $fclose(file);
    link_done = 1'b1;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  initial begin
    bit ready;
    ready = 1'b1;
    ready &= $value$plusargs("core_stimulus=%s", core_stimulus_file);
    ready &= $value$plusargs("link_stimulus=%s", link_stimulus_file);
    ready &= $value$plusargs("core_observed=%s", core_observed_file);
    ready &= $value$plusargs("link_observed=%s", link_observed_file);
    ready &= $value$plusargs("core_cycles=%d", core_cycles);
    ready &= $value$plusargs("link_cycles=%d", link_cycles);
    ready &= $value$plusargs("link_chains=%h", link_chains);
    if (!ready || core_cycles < 1 || link_cycles < 1 ||
        core_cycles > CYCLES_MAX || link_cycles > CYCLES_MAX) begin
      $display("SHIFT ERROR plusargs missing or cycle count out of range");
      $fatal(1);
    end
    $readmemh(core_stimulus_file, core_stimulus, 0, core_cycles);
    $readmemh(link_stimulus_file, link_stimulus, 0, link_cycles);
    loaded = 1'b1;
  end

  initial begin
    wait (core_done && link_done);
    $display("SHIFT DONE core %0d link %0d cycles", core_cycles, link_cycles);
    $finish;
  end

  // Both loops end within one period after their last cycle
  initial begin
    wait (loaded);
    repeat (((core_cycles > link_cycles) ? core_cycles : link_cycles) + 4) #(2 * HALF_PERIOD);
    $display("SHIFT ERROR watchdog at %0t", $time);
    $fatal(1);
  end

endmodule
