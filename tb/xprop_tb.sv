// ============================================================================
// xprop_tb.sv          four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  import qdec_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD  = 1.176;
  localparam real LINK_PERIOD  = 2.0;
  localparam real DRIVE_DELAY  = 0.10;
  localparam real RESET_NS     = 32.0;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  SETTLE_LINK  = 60;
  localparam int  ANSWER_LIMIT = 4000;
  localparam real WATCHDOG_NS  = 40000.0;
  localparam int  REPORT_LIMIT = 20;

  // The odd picosecond offset keeps every link edge off every core edge, so no sample races an update
  localparam real LINK_START   = 0.371;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        link_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        link_rst_n    = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;
  logic [63:0] ingress_data  = '0;
  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [63:0] egress_data;
  logic        egress_valid;
  logic        egress_ready  = 1'b1;

  qdec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ingress_data  (ingress_data),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .egress_data   (egress_data),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(LINK_START);
    forever begin
      link_clk = 1'b1;
      #(LINK_PERIOD / 2.0);
      link_clk = 1'b0;
      #(LINK_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit     checking    = 1'b0;
  string  phase       = "power-up reset";
  int     errors      = 0;
  longint samples     = 0;
  longint core_cycles = 0;
  longint link_cycles = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("XPROP ERROR %0.3f ns, %s: %s", $realtime, phase, message);
    end
  endfunction

  function automatic void check_ports(string clock_name);
    samples++;
    if ($isunknown(ingress_ready)) begin
      fail($sformatf("ingress_ready is %b at the %s sample", ingress_ready, clock_name));
    end
    if ($isunknown(egress_valid)) begin
      fail($sformatf("egress_valid is %b at the %s sample", egress_valid, clock_name));
    end
    if (egress_valid === 1'b1 && $isunknown(egress_data)) begin
      fail($sformatf("egress_data is %h with egress_valid high at the %s sample", egress_data, clock_name));
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out is %h at the %s sample", scan_out, clock_name));
    end
  endfunction

  // Falling edges are mid-cycle in each domain
  always @(negedge core_clk) begin
    core_cycles++;
    if (checking) begin
      check_ports("core");
    end
  end

  always @(negedge link_clk) begin
    link_cycles++;
    if (checking) begin
      check_ports("link");
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [63:0] received [$];
  logic [63:0] expected [$];

  // egress_ready stays high, so every valid cycle is one word
  always @(negedge link_clk) begin
    if (egress_valid === 1'b1 && egress_ready) begin
      received.push_back(egress_data);
    end
  end

  // Called just after a rising link edge
  task automatic send(input logic [63:0] word);
    ingress_data  = word;
    ingress_valid = 1'b1;
    do begin
      @(negedge link_clk);
    end while (ingress_ready !== 1'b1);
    @(posedge link_clk);
    #(DRIVE_DELAY);
    ingress_valid = 1'b0;
    ingress_data  = '0;
  endtask

  task automatic await_answer(string name);
    int waited;

    waited = 0;
    while (received.size() < expected.size() && waited < ANSWER_LIMIT) begin
      @(posedge link_clk);
      waited++;
    end
    repeat (SETTLE_LINK) @(posedge link_clk);

    if (received.size() != expected.size()) begin
      fail($sformatf("%s gave %0d words, %0d expected", name, received.size(), expected.size()));
    end else begin
      for (int i = 0; i < expected.size(); i++) begin
        if (received[i] !== expected[i]) begin
          fail($sformatf("%s word %0d is %h, %h expected", name, i, received[i], expected[i]));
        end
      end
      $display("XPROP %s answered with %0d words", name, received.size());
    end

    received.delete();
    expected.delete();
    #(DRIVE_DELAY);
  endtask

  // Table 15 from address 0, answered by one response packet
  task automatic read_registers(string name);
    expected.push_back({PKT_RESPONSE, TABLE_REGISTERS, 8'd0, 16'd0, 16'd8, 16'd8});
    expected.push_back(64'(PRIOR_RESET));
    expected.push_back(64'(NORM_RESET));
    expected.push_back(64'd0);
    expected.push_back(64'd0);
    expected.push_back(64'd0);
    expected.push_back(BLOCK_ID);
    expected.push_back(64'd0);
    expected.push_back(64'd0);

    send({PKT_READ, TABLE_REGISTERS, 8'd0, 16'd0, 16'd8, 16'd0});
    await_answer(name);
  endtask

  // With TABLES_VALID at 0 the round is answered with status bit 7 and a zero correction
  task automatic round_without_tables(logic [7:0] tag);
    expected.push_back({PKT_CORRECTION, 4'd0, tag, 40'd0, 8'h80});
    for (int w = 0; w < 7; w++) begin
      expected.push_back(64'd0);
    end

    send({PKT_SYNDROME, 4'd0, tag, 16'd0, 16'd0, 16'd3});
    send(64'h0123_4567_89ab_cdef);
    send(64'hfedc_ba98_7654_3210);
    send(64'h8000_0000_0000_0001);
    await_answer("syndrome round");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Both resets from time 0, checked once each synchronizer has seen two edges
    fork
      repeat (2) @(posedge core_clk);
      repeat (2) @(posedge link_clk);
    join
    checking = 1'b1;
    #(RESET_NS - $realtime);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    phase = "idle after reset";
    repeat (IDLE_CYCLES) @(posedge core_clk);

    phase = "register read";
    @(posedge link_clk);
    #(DRIVE_DELAY);
    read_registers("register read");

    phase = "syndrome round";
    round_without_tables(8'h5a);

    // Each reset alone
    phase = "core reset";
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    phase = "link reset";
    link_rst_n = 1'b0;
    #(RESET_NS);
    link_rst_n = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);

    phase = "register read after resets";
    @(posedge link_clk);
    #(DRIVE_DELAY);
    read_registers("register read after resets");

    checking = 1'b0;
    $display("XPROP %0d samples over %0d core and %0d link cycles, %0d errors",
             samples, core_cycles, link_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XPROP ERROR watchdog at %0.3f ns in %s", $realtime, phase);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// ============================================================================
// Clock gate of the kit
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
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
