// ============================================================================
// reset_arrival_tb.sv          egress half with a late core reset branch
// ============================================================================

`timescale 1ns/1ps

module reset_arrival_tb;

  import qdec_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD   = 1.176;
  localparam real LINK_PERIOD   = 2.0;
  localparam real DRIVE_DELAY   = 0.10;
  localparam real RESET_NS      = 32.0;
  localparam int  WAIT_LIMIT    = 400;
  localparam int  SETTLE_LINK   = 60;
  localparam real WATCHDOG_NS   = 5000.0;
  localparam int  REPORT_LIMIT  = 20;

  // The pin falls this far ahead of a core edge. The late branch arrives
  // RESET_LEAD + LATE_ARRIVAL after the pin, 200 ps past that edge.
  localparam real RESET_LEAD    = 0.100;
  localparam real LATE_ARRIVAL  = 0.300;

  // The odd picosecond offset keeps every link edge off every core edge
  localparam real LINK_START    = 0.371;

  // Stream layout of the case
  localparam int  RESPONSE_WORDS = 9;
  localparam int  A_FIRST_SLOT   = 9;
  localparam int  B_RESET_WORD   = 3;
  localparam int  RESET_POINTER  = 20;
  localparam int  HELD_WORDS     = RESPONSE_WORDS + 1;
  localparam int  TOTAL_WORDS    = RESPONSE_WORDS + 8;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic link_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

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
  // Reset synchronizers, wired as in qdec
  // ==========================================================================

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

  // Late branch of the core reset tree
  // A force on a port would reach the whole net, so the packer and the two
  // core-side synchronizers take this transport-delayed copy instead.
  logic late_core_reset_n;

  always @(core_reset_n) begin
    late_core_reset_n <= #(LATE_ARRIVAL) core_reset_n;
  end

  // ==========================================================================
  // Egress half, wired as in link_unit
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

  sync_cell u_link_state_sync (
    .clk     (core_clk),
    .reset_n (late_core_reset_n),
    .d       (link_port_reset_n),
    .q       (link_active)
  );

  sync_cell u_egress_open_sync (
    .clk     (core_clk),
    .reset_n (late_core_reset_n),
    .d       (egress_open),
    .q       (egress_open_seen)
  );

  // Round results and read responses
  logic         res_valid      = 1'b0;
  logic         res_ready;
  logic [63:0]  res_status     = '0;
  logic [399:0] res_correction = '0;
  logic         response_valid = 1'b0;
  logic         response_open  = 1'b0;
  logic         response_ready;
  logic [255:0] packet_data    = '0;

  logic        egress_write;
  logic        egress_write_clear;
  logic [63:0] egress_word_in;
  logic [4:0]  egress_used;
  logic        egress_read;
  logic        egress_read_clear;
  logic [63:0] egress_word_out;
  logic [4:0]  egress_count;
  logic [63:0] egress_data;
  logic        egress_valid;
  logic        egress_ready = 1'b0;

  egress_packer u_packer (
    .clk            (core_clk),
    .reset_n        (late_core_reset_n),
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

  // ==========================================================================
  // Word patterns
  // ==========================================================================

  // Word 7 of a correction packet carries only 16 correction bits
  function automatic logic [63:0] correction_word(logic [3:0] name, int index);
    logic [7:0] pattern;

    pattern = {name, 4'(index)};
    if (index == 0) begin
      return {PKT_CORRECTION, 4'd0, {7{pattern}}};
    end else if (index == 7) begin
      return {48'd0, pattern, pattern};
    end
    return {8{pattern}};
  endfunction

  function automatic logic [63:0] response_word(int index);
    if (index == 0) begin
      return {PKT_RESPONSE, TABLE_REGISTERS, 8'd0, 16'd0, 12'd0, 4'd8, 12'd0, 4'd8};
    end
    return {8{8'hd0 + 8'(index)}};
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  string phase  = "power-up reset";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("RESET_ARRIVAL ERROR %0.3f ns, %s: %s", $realtime, phase, message);
    end
  endfunction

  // ==========================================================================
  // Egress stream
  // ==========================================================================

  logic [63:0] received [$];

  // Sampled at the edge that takes the word. egress_ready falls once A's
  // status word has been taken, so the link side holds the rest of A.
  always @(posedge link_clk) begin
    if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
      received.push_back(egress_data);
      if (received.size() == HELD_WORDS) begin
        egress_ready <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core-side drivers
  // ==========================================================================

  // Called just after a rising core edge
  task automatic send_response();
    response_open = 1'b1;
    for (int w = 0; w < RESPONSE_WORDS; w++) begin
      response_valid    = 1'b1;
      packet_data[63:0] = response_word(w);
      do begin
        @(posedge core_clk);
      end while (response_ready !== 1'b1);
      #(DRIVE_DELAY);
    end
    response_valid = 1'b0;
    response_open  = 1'b0;
    packet_data    = '0;
  endtask

  task automatic offer_correction(logic [3:0] name);
    res_status = correction_word(name, 0);
    for (int w = 1; w < 8; w++) begin
      res_correction[64 * (w - 1) +: 64] = correction_word(name, w);
    end
    res_valid = 1'b1;
  endtask

  task automatic send_correction(logic [3:0] name);
    offer_correction(name);
    do begin
      @(posedge core_clk);
    end while (res_ready !== 1'b1);
    #(DRIVE_DELAY);
    res_valid = 1'b0;
  endtask

  // ==========================================================================
  // Reset arrival
  // ==========================================================================

  real pin_fall   = 0.0;
  real early_fall = 0.0;
  real late_fall  = 0.0;
  real edge_time  = 0.0;
  bit  armed      = 1'b0;

  always @(negedge core_reset_n) begin
    if (armed) begin
      early_fall = $realtime;
    end
  end

  always @(negedge late_core_reset_n) begin
    if (armed) begin
      late_fall = $realtime;
    end
  end

  // State at the pin fall, checked so that a run that misses the case fails
  task automatic check_case();
    if (u_egress_fifo.write_pointer !== 5'(RESET_POINTER)) begin
      fail($sformatf("egress write pointer is %0d, %0d expected", u_egress_fifo.write_pointer, RESET_POINTER));
    end
    if (egress_write !== 1'b1 || u_packer.packing !== 1'b1 || u_packer.word_index !== 3'(B_RESET_WORD)
        || res_status !== correction_word(4'hb, 0)) begin
      fail($sformatf("packer is not writing word %0d of B (write %b, packing %b, word %0d, status %h)",
                     B_RESET_WORD, egress_write, u_packer.packing, u_packer.word_index, res_status));
    end
    for (int w = 0; w < 8; w++) begin
      if (u_egress_fifo.storage[(A_FIRST_SLOT + w) % 16] !== correction_word(4'ha, w)) begin
        fail($sformatf("FIFO slot %0d holds %h, word %0d of A expected",
                       (A_FIRST_SLOT + w) % 16, u_egress_fifo.storage[(A_FIRST_SLOT + w) % 16], w));
      end
    end
    if (egress_ready !== 1'b0 || egress_valid !== 1'b1 || egress_data !== correction_word(4'ha, 1)
        || u_egress_framer.remaining !== 5'd6) begin
      fail($sformatf("link side is not holding A at word 1 (ready %b, valid %b, data %h, remaining %0d)",
                     egress_ready, egress_valid, egress_data, u_egress_framer.remaining));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int waited;
  int case_errors;

  initial begin
    // Both resets from time 0
    #(RESET_NS);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    phase = "egress opening";
    waited = 0;
    while (u_packer.allowed !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_packer.allowed !== 1'b1) begin
      fail("packer not allowed to write after the power-up reset");
    end
    egress_ready = 1'b1;

    // Response in slots 0 to 8, then A in slots 9 to 15 and 0
    phase = "read response and A";
    @(posedge core_clk);
    #(DRIVE_DELAY);
    send_response();
    send_correction(4'ha);

    waited = 0;
    while (egress_ready !== 1'b0 && waited < WAIT_LIMIT) begin
      @(posedge link_clk);
      waited++;
    end
    if (egress_ready !== 1'b0) begin
      fail("status word of A not taken");
    end

    // B is offered only once A is held, so its word 3 is written at pointer 20
    phase = "B written";
    @(posedge core_clk);
    #(DRIVE_DELAY);
    offer_correction(4'hb);

    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(u_egress_fifo.write_pointer === 5'(RESET_POINTER) && egress_write === 1'b1)
               && waited < WAIT_LIMIT);

    // Pin falls RESET_LEAD before the edge that writes B's word 3
    phase = "core reset";
    #(CORE_PERIOD / 2.0 - RESET_LEAD);
    armed       = 1'b1;
    pin_fall    = $realtime;
    case_errors = errors;
    check_case();
    core_rst_n = 1'b0;
    @(posedge core_clk);
    edge_time = $realtime;
    if (edge_time - pin_fall < RESET_LEAD - 0.002 || edge_time - pin_fall > RESET_LEAD + 0.002) begin
      fail($sformatf("pin fell %0.3f ns before the edge, %0.3f ns expected", edge_time - pin_fall, RESET_LEAD));
    end
    if (errors == case_errors) begin
      $display({"RESET_ARRIVAL case exercised: pin %0.3f ns before the edge, write pointer %0d, ",
                "packer writing word %0d of B, A in slots 9 to 15 and 0, link side holding word 1 of A"},
               edge_time - pin_fall, RESET_POINTER, B_RESET_WORD);
    end else begin
      $display("RESET_ARRIVAL case missed");
    end

    // The round source resets with the core
    wait (core_reset_n === 1'b0);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    res_valid = 1'b0;

    #(RESET_NS - ($realtime - pin_fall));
    core_rst_n = 1'b1;
    armed      = 1'b0;
    if (early_fall == 0.0 || late_fall == 0.0) begin
      fail("a branch of the core reset never fell");
    end else if (late_fall - early_fall < LATE_ARRIVAL - 0.002 || late_fall - early_fall > LATE_ARRIVAL + 0.002)
    begin
      fail($sformatf("late branch fell %0.3f ns after the early one, %0.3f ns expected",
                     late_fall - early_fall, LATE_ARRIVAL));
    end
    $display("RESET_ARRIVAL core reset from the edge after the pin: early branch %+0.3f ns, late branch %+0.3f ns",
             early_fall - edge_time, late_fall - edge_time);

    // Rest of A once the core is back
    phase = "A completed";
    repeat (4) @(posedge link_clk);
    #(DRIVE_DELAY);
    egress_ready = 1'b1;

    waited = 0;
    while (received.size() < TOTAL_WORDS && waited < WAIT_LIMIT) begin
      @(posedge link_clk);
      waited++;
    end
    repeat (SETTLE_LINK) @(posedge link_clk);

    // Every word of the egress stream
    phase = "egress stream";
    for (int i = 0; i < received.size() && i < TOTAL_WORDS; i++) begin
      logic [63:0] expected;
      string       name;

      if (i < RESPONSE_WORDS) begin
        expected = response_word(i);
        name     = $sformatf("response word %0d", i);
      end else begin
        expected = correction_word(4'ha, i - RESPONSE_WORDS);
        name     = $sformatf("A word %0d", i - RESPONSE_WORDS);
      end
      if (received[i] !== expected) begin
        fail($sformatf("%s is %h, %h expected", name, received[i], expected));
      end
    end
    if (received.size() != TOTAL_WORDS) begin
      fail($sformatf("egress gave %0d words, %0d expected", received.size(), TOTAL_WORDS));
    end
    if (egress_open !== 1'b1) begin
      fail("egress not open again after the core reset");
    end

    $display("RESET_ARRIVAL %0d egress words, %0d errors", received.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("RESET_ARRIVAL ERROR watchdog at %0.3f ns in %s", $realtime, phase);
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
