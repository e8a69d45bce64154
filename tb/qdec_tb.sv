// ============================================================================
// qdec_tb.sv          self-checking testbench of the decoder block
// ============================================================================

`timescale 1ns/1ps

module qdec_tb;

  import qdec_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int          WORDS_MAX    = 16384;
  localparam logic [63:0] NO_WORD      = '1;
  localparam real         SAMPLE_LEAD  = 0.05;
  localparam real         DRIVE_DELAY  = 0.10;
  localparam real         EDGE_MARGIN  = 0.08;
  localparam real         RESET_MIN_NS = 32.0;
  localparam int          REPORT_LIMIT = 40;

  // The link side sees a core reset within two crossing bounds and three link edges of the core
  // edge at which it takes effect, and a packet started at the last of them offers its first word
  // one edge later. Only a first word offered within six link edges of that core edge can belong
  // to a packet in progress, and every other packet queued before the reset is dropped.
  localparam int          CORE_SEEN_EDGES = 6;

  // egress_ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_RANDOM = 2;

  // answers built when the header is taken
  localparam int BUILD_FIXED     = 0;
  localparam int BUILD_ROUND     = 1;
  localparam int BUILD_REGISTERS = 2;

  // reset step actions
  localparam int ASSERT_CORE  = 1;
  localparam int ASSERT_LINK  = 2;
  localparam int RELEASE_CORE = 4;
  localparam int RELEASE_LINK = 8;

  string test_name   = "workload";
  int    seed        = 1;
  real   core_period = 1.176;
  real   link_period = 2.0;
  real   link_start  = 0.371;
  real   watchdog_us = 2000.0;
  string cases_root  = "tests/cases";

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        link_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        link_rst_n    = 1'b1;
  logic [63:0] ingress_data  = '0;
  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [63:0] egress_data;
  logic        egress_valid;
  logic        egress_ready  = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_out;

  qdec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .ingress_data  (ingress_data),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .egress_data   (egress_data),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready)
  );

  // ==========================================================================
  // State shared by the processes
  // ==========================================================================

  typedef struct {
    logic [63:0] word [9];
    int          length;
    bit          bypass;
    bit          optional;
    int          id;
    int          build;
    int          index;
    int          count;
    string       name;
  } packet_t;

  // clocks
  event   link_sample;
  real    core_edge_time = 0.0;
  real    link_edge_time = 0.0;
  longint core_cycle     = 0;
  longint link_cycle     = 0;

  // reporting
  int errors        = 0;
  int checks_passed = 0;

  // resets
  int     reset_epoch                   = 0;
  bit     port_checks_on                = 1'b0;
  bit     link_reset_since_sample       = 1'b0;
  longint core_rises_after_core_fall    = 1000;
  longint link_rises_after_core_fall    = 0;
  longint link_rises_after_link_release = 1000;
  longint core_rises_after_release      = 1000;
  int     core_resets                   = 0;
  int     link_resets                   = 0;
  int     reset_step_action[$];
  real    reset_step_hold[$];
  int     reset_requests                = 0;
  int     resets_finished               = 0;
  bit     drop_pending                  = 1'b0;

  // expected answers
  packet_t expect_q[$];
  packet_t stage_q[$];
  int      next_expect_id = 1;

  // egress monitor
  logic [63:0] rx_word [9];
  int          rx_count          = 0;
  int          rx_length         = 0;
  bit          offer_waiting     = 1'b0;
  logic [63:0] offer_data        = '0;
  bit          offer_seen        = 1'b0;
  longint      offer_cycle       = 0;
  int          ready_mode        = READY_ALWAYS;
  int          ready_percent     = 100;
  int          egress_budget     = -1;
  longint      egress_words      = 0;
  longint      egress_stalls     = 0;
  longint      ingress_full_seen = 0;

  // ingress jobs
  int          job_word_count[$];
  int          job_stage_count[$];
  logic [63:0] job_word_fifo[$];
  packet_t     job_stage_fifo[$];
  int          jobs_submitted      = 0;
  int          jobs_finished       = 0;
  bit          job_clean [int];
  int          ingress_gap_percent = 0;
  longint      ingress_words       = 0;
  longint      accept_cycle        = 0;
  longint      header_cycle        = 0;
  longint      headers_accepted    = 0;
  longint      round_header_cycles[$];

  // register model
  logic [63:0] model_prior  = 64'(PRIOR_RESET);
  logic [63:0] model_norm   = 64'(NORM_RESET);
  logic [63:0] model_valid  = 64'h0;
  logic [63:0] model_status = 64'h0;
  longint      model_rounds = 0;

  // test data
  logic [63:0]  config_mem   [WORDS_MAX];
  logic [63:0]  rounds_mem   [WORDS_MAX];
  logic [63:0]  answers_mem  [WORDS_MAX];
  logic [63:0]  requests_mem [WORDS_MAX];
  logic [63:0]  replies_mem  [WORDS_MAX];
  int           config_start[$];
  int           config_length[$];
  int           request_start[$];
  int           request_length[$];
  int           reply_start[$];
  int           reply_length[$];
  int           round_count = 0;
  logic [255:0] table_image [16][256];
  logic [63:0]  config_prior = 64'(PRIOR_RESET);
  logic [63:0]  config_norm  = 64'(NORM_RESET);
  int           easy_round   = 0;
  int           tag_counter  = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk       = ~core_clk;
      core_edge_time = $realtime;
      if (core_clk) begin
        core_cycle++;
        core_rises_after_release++;
        core_rises_after_core_fall++;
        // the link side sees a core reset at the latest four link edges after
        // the third core edge that follows the pin's fall
        if (core_rises_after_core_fall == 3) begin
          link_rises_after_core_fall = 0;
        end
      end
    end
  endtask

  // Outputs are sampled SAMPLE_LEAD before each rising link edge and inputs change
  // DRIVE_DELAY after it, which keeps the bench free of races in zero-delay netlists.
  task automatic run_link_clock();
    #(link_start);
    forever begin
      link_clk       = 1'b1;
      link_edge_time = $realtime;
      link_cycle++;
      link_rises_after_core_fall++;
      link_rises_after_link_release++;
      #(link_period / 2.0);
      link_clk       = 1'b0;
      link_edge_time = $realtime;
      #(link_period / 2.0 - SAMPLE_LEAD);
      -> link_sample;
      #(SAMPLE_LEAD);
    end
  endtask

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    end
  endfunction

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'(random_state % 32'(limit));
  endfunction

  function automatic logic [7:0] next_tag();
    tag_counter++;
    return 8'(tag_counter);
  endfunction

  task automatic finish_bench();
    $display("SUMMARY test=%s checks=%0d errors=%0d core_resets=%0d link_resets=%0d core_cycles=%0d time=%0.1f ns",
             test_name, checks_passed, errors, core_resets, link_resets, core_cycle, $realtime);
    if (errors == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d checks passed", errors, checks_passed);
    end
    $finish;
  endtask

  // ==========================================================================
  // Tables and registers
  // ==========================================================================

  function automatic int table_depth(input int table_id);
    if (table_id == int'(TABLE_SCHEDULE)) return 48;
    if (table_id >= int'(TABLE_CHECK_LIST) && table_id <= int'(TABLE_GEN_QUBITS)) return 192;
    if (table_id >= int'(TABLE_LANE_BASE) && table_id < int'(TABLE_LANE_BASE) + 4) return 48;
    if (table_id == int'(TABLE_REGISTERS)) return 8;
    return 0;
  endfunction

  function automatic int entry_words(input int table_id);
    if (table_id == int'(TABLE_SCHEDULE)) return 4;
    if (table_id >= int'(TABLE_CHECK_LIST) && table_id <= int'(TABLE_CHECK_GENS)) return 2;
    return 1;
  endfunction

  function automatic void model_core_reset();
    model_prior  = 64'(PRIOR_RESET);
    model_norm   = 64'(NORM_RESET);
    model_valid  = 64'h0;
    model_status = 64'h0;
    model_rounds = 0;
  endfunction

  function automatic logic [63:0] register_value(input int address);
    case (address)
      0:       return model_prior & 64'h3f;
      1:       return model_norm & 64'hf;
      2:       return model_valid & 64'h1;
      3:       return model_status;
      4:       return 64'(model_rounds);
      5:       return BLOCK_ID;
      default: return 64'h0;
    endcase
  endfunction

  // Effect of a request that the design has taken in full, in arrival order
  function automatic void model_request(input logic [63:0] words[$]);
    logic [63:0] header;
    int          table_id;
    int          address;
    int          length;
    int          per;
    header   = words[0];
    table_id = int'(header[59:56]);
    address  = int'(header[47:32]);
    length   = int'(header[15:0]);
    per      = entry_words(table_id);
    case (header[63:60])
      PKT_SYNDROME: begin
        if (length != 3) begin
          model_status[1] = 1'b1;
        end else begin
          model_rounds++;
          round_header_cycles.push_back(header_cycle);
        end
      end
      PKT_WRITE: begin
        if (length % per != 0) begin
          model_status[1] = 1'b1;
        end
        for (int e = 0; e < length / per; e++) begin
          if (address + e >= table_depth(table_id)) begin
            model_status[2] = 1'b1;
          end else if (table_id == int'(TABLE_REGISTERS)) begin
            case (address + e)
              0:       model_prior  = words[1 + e];
              1:       model_norm   = words[1 + e];
              2:       model_valid  = words[1 + e] & 64'h1;
              3:       model_status = 64'h0;
              default: ;
            endcase
          end else begin
            for (int w = 0; w < per; w++) begin
              table_image[table_id][address + e][64 * w +: 64] = words[1 + e * per + w];
            end
          end
        end
      end
      PKT_READ: begin
        if (length != 0) begin
          model_status[1] = 1'b1;
        end
        if (address + int'(header[31:16]) > table_depth(table_id)) begin
          model_status[2] = 1'b1;
        end
      end
      default: begin
        model_status[0] = 1'b1;
      end
    endcase
  endfunction

  // ==========================================================================
  // Expected answers
  // ==========================================================================

  function automatic void expect_clear();
    expect_q.delete();
  endfunction

  // A core reset completes the packet whose first word is offered and drops every other one,
  // which stays optional only until the link side has surely seen the reset
  function automatic void expect_make_optional();
    foreach (expect_q[i]) begin
      if (!(i == 0 && (rx_count > 0 || (link_rst_n && egress_valid)))) begin
        expect_q[i].optional = 1'b1;
      end
    end
  endfunction

  function automatic void expect_drop_optional();
    for (int i = expect_q.size() - 1; i >= 0; i--) begin
      if (expect_q[i].optional) begin
        expect_q.delete(i);
      end
    end
  endfunction

  function automatic void expect_remove(input int id);
    for (int i = 0; i < expect_q.size(); i++) begin
      if (expect_q[i].id == id) begin
        expect_q.delete(i);
        return;
      end
    end
  endfunction

  function automatic int mandatory_count();
    int count = 0;
    foreach (expect_q[i]) begin
      if (!expect_q[i].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic packet_t empty_packet(input int build, input string name);
    packet_t packet;
    foreach (packet.word[i]) begin
      packet.word[i] = '0;
    end
    packet.length   = 0;
    packet.bypass   = 1'b0;
    packet.optional = 1'b0;
    packet.id       = next_expect_id++;
    packet.build    = build;
    packet.index    = 0;
    packet.count    = 0;
    packet.name     = name;
    return packet;
  endfunction

  // Rounds decode only while TABLES_VALID is set; register values are those at the header
  function automatic packet_t finish_answer(input packet_t staged);
    packet_t packet;
    packet = staged;
    if (staged.build == BUILD_ROUND) begin
      packet.length = 8;
      if (model_valid[0]) begin
        for (int i = 0; i < 8; i++) begin
          packet.word[i] = answers_mem[8 * staged.index + i];
        end
      end else begin
        for (int i = 0; i < 8; i++) begin
          packet.word[i] = '0;
        end
        packet.word[0][63:60] = PKT_CORRECTION;
        packet.word[0][7]     = 1'b1;
        packet.bypass         = 1'b1;
      end
      packet.word[0][55:48] = 8'(staged.count);
    end else if (staged.build == BUILD_REGISTERS) begin
      for (int e = 0; e < staged.count; e++) begin
        packet.word[1 + e] = register_value(staged.index + e);
      end
    end
    return packet;
  endfunction

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  // Fields that the specification leaves open for an undecoded round are not compared
  function automatic bit bypass_matches(input packet_t expected);
    logic [63:0] status;
    if (rx_count < 1) begin
      return 1'b1;
    end
    status = rx_word[0];
    if (status[63:60] != PKT_CORRECTION || status[59:56] != 4'h0 || status[55:48] != expected.word[0][55:48] ||
        status[47:24] != 24'h0 || status[15:8] != 8'h0 || status[7] != 1'b1 || status[3:2] != 2'b00) begin
      return 1'b0;
    end
    for (int i = 1; i < rx_count; i++) begin
      if (rx_word[i] != 64'h0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit packet_matches(input packet_t expected, input bit cut);
    if (!cut && rx_count != expected.length) begin
      return 1'b0;
    end
    if (rx_count > expected.length) begin
      return 1'b0;
    end
    if (expected.bypass) begin
      return bypass_matches(expected);
    end
    for (int i = 0; i < rx_count; i++) begin
      if (rx_word[i] != expected.word[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_packet(input packet_t expected, input bit cut);
    string where;
    string marker;
    where = "packet";
    if (cut) begin
      where = "packet cut by the link reset";
    end
    if (expected.bypass) begin
      where = {where, " (undecoded answer expected)"};
    end
    fail($sformatf("%s differs from %s: %0d words received, %0d expected", where, expected.name, rx_count,
                   expected.length));
    for (int i = 0; i < 9; i++) begin
      if ((i < rx_count || i < expected.length) && errors <= REPORT_LIMIT) begin
        marker = "";
        if (i < rx_count && i < expected.length && rx_word[i] !== expected.word[i]) begin
          marker = "  <<";
        end
        $display("    word %0d received %h expected %h%s", i, (i < rx_count) ? rx_word[i] : 64'h0,
                 expected.word[i], marker);
      end
    end
  endfunction

  // Optional answers that did not come are skipped; answers come in request order
  function automatic void check_packet(input bit cut);
    while (1'b1) begin
      if (expect_q.size() == 0) begin
        fail($sformatf("unexpected egress packet of %0d words, first word %h", rx_count, rx_word[0]));
        return;
      end
      if (packet_matches(expect_q[0], cut)) begin
        if (!cut) begin
          checks_passed++;
        end
        expect_q.pop_front();
        return;
      end
      if (expect_q[0].optional) begin
        expect_q.pop_front();
        continue;
      end
      report_packet(expect_q[0], cut);
      expect_q.pop_front();
      return;
    end
  endfunction

  function automatic void receive_word(input logic [63:0] word);
    if (rx_count == 0) begin
      case (word[63:60])
        PKT_CORRECTION: begin
          rx_length = 8;
        end
        PKT_RESPONSE: begin
          rx_length = 1 + int'(word[15:0]);
          if (word[15:0] == 16'd0 || word[15:0] > 16'd8) begin
            fail($sformatf("response header %h gives %0d data words", word, word[15:0]));
            rx_length = 1;
          end
        end
        default: begin
          fail($sformatf("egress word %h does not start a packet", word));
          rx_length = 1;
        end
      endcase
    end
    rx_word[rx_count] = word;
    rx_count++;
    if (rx_count == rx_length) begin
      check_packet(1'b0);
      rx_count = 0;
    end
  endfunction

  // No port takes a transfer while the logic behind it is in reset
  function automatic void check_reset_ports();
    bit link_held;
    bit core_held;
    if (!port_checks_on) begin
      return;
    end
    link_held = !link_rst_n || (!test_mode && link_rises_after_link_release < 2);
    core_held = (!core_rst_n && core_rises_after_core_fall >= 3 && link_rises_after_core_fall >= 4) ||
                (core_rst_n && !test_mode && core_rises_after_release < 2);
    if (link_held && ingress_ready) begin
      fail("ingress_ready high while the link reset is applied");
    end
    if (link_held && egress_valid) begin
      fail("egress_valid high while the link reset is applied");
    end
    if (core_held && ingress_ready) begin
      fail("ingress_ready high while the core is in reset");
    end
  endfunction

  task automatic run_monitor();
    bit taken;
    forever begin
      @(link_sample);
      check_reset_ports();

      // valid held until taken
      if (offer_waiting && link_rst_n && !link_reset_since_sample) begin
        if (!egress_valid) begin
          fail("egress_valid fell before its word was taken");
        end else if (egress_data !== offer_data) begin
          fail($sformatf("egress_data changed from %h to %h before it was taken", offer_data, egress_data));
        end
      end

      // activity records
      if (link_rst_n && egress_valid && rx_count == 0 && !offer_seen) begin
        offer_seen  = 1'b1;
        offer_cycle = core_cycle;
      end
      if (link_rst_n && egress_valid && !egress_ready) begin
        egress_stalls++;
      end
      if (link_rst_n && core_rst_n && ingress_valid && !ingress_ready && core_rises_after_release > 40) begin
        ingress_full_seen++;
      end

      // answers dropped by a core reset, once no packet is in progress
      if (drop_pending && link_rises_after_core_fall > CORE_SEEN_EDGES && rx_count == 0 &&
          !(link_rst_n && egress_valid && offer_waiting)) begin
        expect_drop_optional();
        drop_pending = 1'b0;
      end

      // word transfer
      taken                   = link_rst_n && egress_valid && egress_ready;
      offer_waiting           = link_rst_n && egress_valid && !egress_ready;
      offer_data              = egress_data;
      link_reset_since_sample = 1'b0;
      if (taken) begin
        egress_words++;
        if (egress_budget > 0) begin
          egress_budget--;
        end
        receive_word(egress_data);
      end
    end
  endtask

  task automatic run_egress_ready();
    forever begin
      @(posedge link_clk);
      #(DRIVE_DELAY);
      case (ready_mode)
        READY_ALWAYS: egress_ready = 1'b1;
        READY_NEVER:  egress_ready = 1'b0;
        default:      egress_ready = random_below(100) < ready_percent;
      endcase
      if (egress_budget == 0) begin
        egress_ready = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Reset process
  // ==========================================================================

  function automatic real phase_of(input real offset, input real half);
    return offset - half * $floor(offset / half);
  endfunction

  function automatic bit clear_of_edges(input real when);
    real core_phase;
    real link_phase;
    core_phase = phase_of(when - core_edge_time, core_period / 2.0);
    link_phase = phase_of(when - link_edge_time, link_period / 2.0);
    return core_phase > EDGE_MARGIN && core_period / 2.0 - core_phase > EDGE_MARGIN &&
           link_phase > EDGE_MARGIN && link_period / 2.0 - link_phase > EDGE_MARGIN;
  endfunction

  // Reset edges keep clear of every clock edge, so zero-delay runs stay deterministic
  task automatic wait_clear_of_edges(input real hold_ns);
    while (!(clear_of_edges($realtime) && clear_of_edges($realtime + hold_ns))) begin
      #0.013;
    end
  endtask

  task automatic reset_step(input int action);
    if ((action & ASSERT_LINK) != 0 && link_rst_n) begin
      if (rx_count > 0) begin
        check_packet(1'b1);
        rx_count = 0;
      end
      expect_clear();
      link_rst_n              = 1'b0;
      link_reset_since_sample = 1'b1;
      link_resets++;
      reset_epoch++;
    end
    if ((action & ASSERT_CORE) != 0 && core_rst_n) begin
      expect_make_optional();
      drop_pending               = 1'b1;
      core_rst_n                 = 1'b0;
      core_rises_after_core_fall = 0;
      link_rises_after_core_fall = 0;
      core_resets++;
      reset_epoch++;
      model_core_reset();
    end
    if ((action & RELEASE_LINK) != 0 && !link_rst_n) begin
      link_rst_n                    = 1'b1;
      link_rises_after_link_release = 0;
    end
    if ((action & RELEASE_CORE) != 0 && !core_rst_n) begin
      core_rst_n               = 1'b1;
      core_rises_after_release = 0;
    end
    #0.01;
    check_reset_ports();
  endtask

  task automatic run_resets();
    int  action;
    real hold;
    forever begin
      wait (resets_finished < reset_requests);
      while (reset_step_action.size() > 0) begin
        action = reset_step_action.pop_front();
        hold   = reset_step_hold.pop_front();
        wait_clear_of_edges(hold);
        reset_step(action);
        #(hold - 0.01);
      end
      resets_finished++;
    end
  endtask

  task automatic reset_pulse(input bit core, input bit link, input real length_ns);
    reset_step_action.push_back((core ? ASSERT_CORE : 0) | (link ? ASSERT_LINK : 0));
    reset_step_hold.push_back(length_ns);
    reset_step_action.push_back((core ? RELEASE_CORE : 0) | (link ? RELEASE_LINK : 0));
    reset_step_hold.push_back(0.02);
    reset_requests++;
    wait (resets_finished == reset_requests);
  endtask

  // One reset first, then both, released in either order
  task automatic reset_overlap(input bit core_first, input real offset_ns, input real length_ns, input bit core_last);
    reset_step_action.push_back(core_first ? ASSERT_CORE : ASSERT_LINK);
    reset_step_hold.push_back(offset_ns);
    reset_step_action.push_back(ASSERT_CORE | ASSERT_LINK);
    reset_step_hold.push_back(length_ns);
    reset_step_action.push_back(core_last ? RELEASE_LINK : RELEASE_CORE);
    reset_step_hold.push_back(3.0 + real'(random_below(20)));
    reset_step_action.push_back(RELEASE_CORE | RELEASE_LINK);
    reset_step_hold.push_back(0.02);
    reset_requests++;
    wait (resets_finished == reset_requests);
  endtask

  // ==========================================================================
  // Ingress process
  // ==========================================================================

  // Presents one word until it is taken; a link reset abandons it
  task automatic put_word(input logic [63:0] word, output bit accepted);
    real since_edge;
    if (ingress_gap_percent > 0 && random_below(100) < ingress_gap_percent) begin
      repeat (1 + random_below(4)) @(posedge link_clk);
      #(DRIVE_DELAY);
    end
    since_edge = phase_of($realtime - link_edge_time, link_period / 2.0);
    if (since_edge < 0.001 || link_clk && since_edge < DRIVE_DELAY / 2.0 ||
        !link_clk && link_period / 2.0 - since_edge < SAMPLE_LEAD + 0.02) begin
      @(posedge link_clk);
      #(DRIVE_DELAY);
    end
    ingress_data  = word;
    ingress_valid = 1'b1;
    accepted      = 1'b0;
    while (1'b1) begin
      @(link_sample);
      if (!link_rst_n) begin
        break;
      end
      if (ingress_ready) begin
        accepted     = 1'b1;
        accept_cycle = core_cycle;
        ingress_words++;
        break;
      end
    end
    @(posedge link_clk);
    #(DRIVE_DELAY);
    ingress_valid = 1'b0;
  endtask

  // Staged answers join the expected queue when the header is taken. A packet whose header
  // arrives during a core reset, or that a reset cuts, stays unanswered.
  task automatic send_packet(input logic [63:0] words[$], input packet_t staged[$], output bit clean);
    bit accepted;
    bit header_taken;
    bit header_in_reset;
    int epoch;
    int link_resets_at_header;
    int core_resets_at_header;
    int ids[$];
    clean                 = 1'b0;
    header_taken          = 1'b0;
    header_in_reset       = 1'b0;
    epoch                 = reset_epoch;
    link_resets_at_header = link_resets;
    core_resets_at_header = core_resets;
    for (int i = 0; i < words.size(); i++) begin
      put_word(words[i], accepted);
      if (!accepted) begin
        break;
      end
      if (i == 0) begin
        header_taken          = 1'b1;
        epoch                 = reset_epoch;
        link_resets_at_header = link_resets;
        core_resets_at_header = core_resets;
        header_in_reset       = !core_rst_n;
        header_cycle    = accept_cycle;
        headers_accepted++;
        foreach (staged[k]) begin
          ids.push_back(staged[k].id);
          if (!header_in_reset) begin
            expect_q.push_back(finish_answer(staged[k]));
          end
        end
      end
      if (i == words.size() - 1) begin
        clean = !header_in_reset && epoch == reset_epoch;
      end
    end
    if (!clean) begin
      foreach (ids[k]) begin
        expect_remove(ids[k]);
      end
    end
    if (clean) begin
      model_request(words);
    end else if (header_taken && !header_in_reset && words[0][63:60] == PKT_WRITE &&
                 link_resets != link_resets_at_header && core_resets == core_resets_at_header) begin
      model_valid     = 64'h0;
      model_status[3] = 1'b1;
    end
  endtask

  task automatic run_jobs();
    logic [63:0] words[$];
    packet_t     staged[$];
    bit          clean;
    forever begin
      wait (jobs_finished < jobs_submitted);
      words.delete();
      staged.delete();
      repeat (job_word_count.pop_front()) begin
        words.push_back(job_word_fifo.pop_front());
      end
      repeat (job_stage_count.pop_front()) begin
        staged.push_back(job_stage_fifo.pop_front());
      end
      send_packet(words, staged, clean);
      job_clean[jobs_finished + 1] = clean;
      jobs_finished++;
    end
  endtask

  function automatic int submit(input logic [63:0] words[$]);
    job_word_count.push_back(words.size());
    job_stage_count.push_back(stage_q.size());
    foreach (words[i]) begin
      job_word_fifo.push_back(words[i]);
    end
    foreach (stage_q[i]) begin
      job_stage_fifo.push_back(stage_q[i]);
    end
    stage_q.delete();
    jobs_submitted++;
    return jobs_submitted;
  endfunction

  task automatic finish_jobs();
    wait (jobs_finished == jobs_submitted);
  endtask

  task automatic finish_job(input int id);
    wait (jobs_finished >= id);
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic logic [63:0] request_header(input logic [3:0] kind, input int table_id, input int address,
                                                 input int count, input int length);
    return {kind, 4'(table_id), 8'h00, 16'(address), 16'(count), 16'(length)};
  endfunction

  // Replies of a table read, in packets of at most eight data words
  function automatic void stage_read_reply(input int table_id, input int address, input int count, input string name);
    packet_t packet;
    int      per;
    int      taken;
    int      chunk;
    per   = entry_words(table_id);
    taken = 0;
    while (taken < count) begin
      chunk  = (count - taken < 8 / per) ? count - taken : 8 / per;
      packet = empty_packet((table_id == int'(TABLE_REGISTERS)) ? BUILD_REGISTERS : BUILD_FIXED,
                            $sformatf("%s (table %0d entries %0d to %0d)", name, table_id, address + taken,
                                      address + taken + chunk - 1));
      packet.word[0] = {PKT_RESPONSE, 4'(table_id), 8'h00, 16'(address + taken), 16'(chunk), 16'(chunk * per)};
      packet.length  = 1 + chunk * per;
      packet.index   = address + taken;
      packet.count   = chunk;
      for (int e = 0; e < chunk; e++) begin
        for (int w = 0; w < per; w++) begin
          if (table_id != int'(TABLE_REGISTERS) && address + taken + e < table_depth(table_id)) begin
            packet.word[1 + e * per + w] = table_image[table_id][address + taken + e][64 * w +: 64];
          end
        end
      end
      stage_q.push_back(packet);
      taken += chunk;
    end
  endfunction

  function automatic int submit_read(input int table_id, input int address, input int count, input string name);
    logic [63:0] words[$];
    stage_read_reply(table_id, address, count, name);
    words.push_back(request_header(PKT_READ, table_id, address, count, 0));
    return submit(words);
  endfunction

  function automatic int submit_register_write(input int address, input logic [63:0] value);
    logic [63:0] words[$];
    words.push_back(request_header(PKT_WRITE, int'(TABLE_REGISTERS), address, 0, 1));
    words.push_back(value);
    return submit(words);
  endfunction

  function automatic int submit_raw(input logic [63:0] header, input int data_words, input logic [63:0] fill);
    logic [63:0] words[$];
    words.push_back(header);
    for (int i = 0; i < data_words; i++) begin
      words.push_back(fill + 64'(i));
    end
    return submit(words);
  endfunction

  // Round index with a new tag in header bits [55:48] and in the answer
  function automatic int submit_round(input int index, input logic [7:0] tag, input string name);
    logic [63:0] words[$];
    packet_t     packet;
    for (int w = 0; w < 4; w++) begin
      words.push_back(rounds_mem[4 * index + w]);
    end
    words[0][55:48] = tag;
    packet          = empty_packet(BUILD_ROUND, name);
    packet.index    = index;
    packet.count    = int'(tag);
    stage_q.push_back(packet);
    return submit(words);
  endfunction

  function automatic int submit_stream(input string set_name, input string workload, input int first_tag);
    int id = 0;
    for (int r = 0; r < round_count; r++) begin
      id = submit_round(r, 8'(first_tag + r), $sformatf("%s/%s round %0d", set_name, workload, r));
    end
    return id;
  endfunction

  function automatic int submit_config_packet(input int index);
    logic [63:0] words[$];
    for (int w = 0; w < config_length[index]; w++) begin
      words.push_back(config_mem[config_start[index] + w]);
    end
    return submit(words);
  endfunction

  function automatic int submit_config();
    int id = 0;
    foreach (config_start[p]) begin
      id = submit_config_packet(p);
    end
    return id;
  endfunction

  // Request stream of read_requests.hex; its replies are all expected in order. The register
  // values of the file hold right after loading, so later runs take them from the model.
  function automatic int submit_requests(input bit registers_from_model);
    logic [63:0] words[$];
    packet_t     packet;
    int          id = 0;
    foreach (reply_start[p]) begin
      packet        = empty_packet(BUILD_FIXED, $sformatf("read reply %0d", p));
      packet.length = reply_length[p];
      for (int i = 0; i < reply_length[p]; i++) begin
        packet.word[i] = replies_mem[reply_start[p] + i];
      end
      if (registers_from_model && packet.word[0][59:56] == TABLE_REGISTERS) begin
        packet.build = BUILD_REGISTERS;
        packet.index = int'(packet.word[0][47:32]);
        packet.count = int'(packet.word[0][31:16]);
      end
      if (p == 0) begin
        stage_q.push_back(packet);
      end else begin
        job_stage_fifo.push_back(packet);
        job_stage_count[job_stage_count.size() - 1]++;
      end
      if (p == 0) begin
        words.delete();
        for (int w = 0; w < request_length[0]; w++) begin
          words.push_back(requests_mem[request_start[0] + w]);
        end
        id = submit(words);
      end
    end
    for (int q = 1; q < request_start.size(); q++) begin
      words.delete();
      for (int w = 0; w < request_length[q]; w++) begin
        words.push_back(requests_mem[request_start[q] + w]);
      end
      id = submit(words);
    end
    return id;
  endfunction

  // Waits for every mandatory answer, then gives optional ones time to appear
  task automatic drain(input real timeout_ns, input string what);
    real deadline;
    real grace;
    finish_jobs();
    deadline = $realtime + timeout_ns;
    while (mandatory_count() > 0 || rx_count > 0) begin
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d answers missing after %0.0f ns, %0d words of a packet received", what,
                       mandatory_count(), timeout_ns, rx_count));
        foreach (expect_q[i]) begin
          if (i < 4 && errors <= REPORT_LIMIT) begin
            $display("    missing %s", expect_q[i].name);
          end
        end
        expect_clear();
        return;
      end
      @(link_sample);
    end
    grace = $realtime + 300.0;
    while (expect_q.size() > 0 && $realtime < grace) begin
      @(link_sample);
    end
    expect_clear();
  endtask

  // ==========================================================================
  // Test data files
  // ==========================================================================

  // Packets are framed by the length field of each header
  function automatic void frame_packets(input string what, input int source);
    int          position = 0;
    int          packets  = 0;
    logic [63:0] header;
    while (position < WORDS_MAX) begin
      case (source)
        0:       header = config_mem[position];
        1:       header = requests_mem[position];
        default: header = replies_mem[position];
      endcase
      if (header == NO_WORD) begin
        break;
      end
      case (source)
        0: begin
          config_start.push_back(position);
          config_length.push_back(1 + int'(header[15:0]));
        end
        1: begin
          request_start.push_back(position);
          request_length.push_back(1 + int'(header[15:0]));
        end
        default: begin
          reply_start.push_back(position);
          reply_length.push_back(1 + int'(header[15:0]));
        end
      endcase
      packets++;
      position += 1 + int'(header[15:0]);
    end
    if (packets == 0) begin
      fail($sformatf("%s holds no packet", what));
    end
  endfunction

  task automatic load_config(input string set_name, input string file_name);
    string       path;
    logic [63:0] header;
    int          table_id;
    int          address;
    int          per;
    path = {cases_root, "/", set_name, "/", file_name};
    foreach (config_mem[i]) begin
      config_mem[i] = NO_WORD;
    end
    $readmemh(path, config_mem);
    config_start.delete();
    config_length.delete();
    frame_packets(path, 0);
    foreach (table_image[t, a]) begin
      table_image[t][a] = '0;
    end
    config_prior = 64'(PRIOR_RESET);
    config_norm  = 64'(NORM_RESET);
    foreach (config_start[p]) begin
      header   = config_mem[config_start[p]];
      table_id = int'(header[59:56]);
      address  = int'(header[47:32]);
      per      = entry_words(table_id);
      if (header[63:60] != PKT_WRITE) begin
        fail($sformatf("%s packet %0d is not a table write: %h", path, p, header));
        continue;
      end
      for (int e = 0; e < int'(header[15:0]) / per; e++) begin
        for (int w = 0; w < per; w++) begin
          if (address + e < 256) begin
            table_image[table_id][address + e][64 * w +: 64] = config_mem[config_start[p] + 1 + e * per + w];
          end
        end
        if (table_id == int'(TABLE_REGISTERS) && address + e == 0) begin
          config_prior = config_mem[config_start[p] + 1 + e];
        end
        if (table_id == int'(TABLE_REGISTERS) && address + e == 1) begin
          config_norm = config_mem[config_start[p] + 1 + e];
        end
      end
    end
  endtask

  task automatic load_rounds(input string set_name, input string workload);
    string rounds_path;
    string answers_path;
    rounds_path  = {cases_root, "/", set_name, "/rounds_", workload, ".hex"};
    answers_path = {cases_root, "/", set_name, "/expected_", workload, ".hex"};
    foreach (rounds_mem[i]) begin
      rounds_mem[i]  = NO_WORD;
      answers_mem[i] = NO_WORD;
    end
    $readmemh(rounds_path, rounds_mem);
    $readmemh(answers_path, answers_mem);
    round_count = 0;
    while (4 * round_count < WORDS_MAX && rounds_mem[4 * round_count] != NO_WORD) begin
      round_count++;
    end
    if (round_count == 0) begin
      fail($sformatf("%s holds no round", rounds_path));
    end
    for (int r = 0; r < round_count; r++) begin
      if (rounds_mem[4 * r][63:60] != PKT_SYNDROME || rounds_mem[4 * r][15:0] != 16'd3 ||
          answers_mem[8 * r][63:60] != PKT_CORRECTION || answers_mem[8 * r][55:48] != rounds_mem[4 * r][55:48]) begin
        fail($sformatf("%s round %0d: header %h and answer %h do not belong together", rounds_path, r,
                       rounds_mem[4 * r], answers_mem[8 * r]));
      end
    end
  endtask

  task automatic load_requests(input string set_name);
    string path;
    foreach (requests_mem[i]) begin
      requests_mem[i] = NO_WORD;
      replies_mem[i]  = NO_WORD;
    end
    request_start.delete();
    request_length.delete();
    reply_start.delete();
    reply_length.delete();
    path = {cases_root, "/", set_name, "/read_requests.hex"};
    $readmemh(path, requests_mem);
    frame_packets(path, 1);
    path = {cases_root, "/", set_name, "/read_expected.hex"};
    $readmemh(path, replies_mem);
    frame_packets(path, 2);
  endtask

  // Decoding effort of a round, from the iterations and flips of its answer
  function automatic int round_effort(input int index);
    logic [63:0] status;
    status = answers_mem[8 * index];
    return 48 * int'(status[39:32]) + 64 * int'(status[31:24]);
  endfunction

  function automatic int easiest_round();
    int best = 0;
    for (int r = 1; r < round_count; r++) begin
      if (round_effort(r) < round_effort(best)) begin
        best = r;
      end
    end
    return best;
  endfunction

  function automatic int hardest_round();
    int best = 0;
    for (int r = 1; r < round_count; r++) begin
      if (round_effort(r) > round_effort(best)) begin
        best = r;
      end
    end
    return best;
  endfunction

  task automatic configure(input string set_name, input string file_name);
    real start;
    load_config(set_name, file_name);
    start = $realtime;
    void'(submit_config());
    finish_jobs();
    $display("NOTE %s/%s sent in %0.0f ns", set_name, file_name, $realtime - start);
  endtask

  // ==========================================================================
  // Tests: workloads and tables
  // ==========================================================================

  task automatic run_workload(input string set_name, input string workload);
    load_rounds(set_name, workload);
    void'(submit_stream(set_name, workload, 0));
    drain(4000.0 * core_period * real'(round_count), {set_name, "/", workload});
  endtask

  task automatic test_workload();
    longint widest;
    configure("x", "config.hex");
    round_header_cycles.delete();
    run_workload("x", "sustained");
    widest = 0;
    for (int i = 1; i < round_header_cycles.size(); i++) begin
      if (round_header_cycles[i] - round_header_cycles[i - 1] > widest) begin
        widest = round_header_cycles[i] - round_header_cycles[i - 1];
      end
    end
    if (round_header_cycles.size() != round_count) begin
      fail($sformatf("%0d of %0d rounds were taken", round_header_cycles.size(), round_count));
    end
    $display("FIGURE round_cycles %0d", widest);
    void'(submit_read(int'(TABLE_REGISTERS), 4, 1, "ROUNDS after the workload"));
    drain(2000.0, "ROUNDS");
  endtask

  task automatic test_config();
    void'(submit_read(int'(TABLE_REGISTERS), 0, 8, "registers after reset"));
    drain(2000.0, "registers after reset");
    configure("x", "config.hex");
    load_requests("x");
    void'(submit_requests(1'b0));
    drain(20.0 * link_period * real'(WORDS_MAX), "table read-back");
    test_moved_slots();
  endtask

  // ==========================================================================
  // Test: tables with their slots and lanes in another order
  // ==========================================================================

  // Qubit slot i of every generator moves to slot QUBIT_SLOT_MOVE[i]. Within a generator,
  // equal keys go to the lower subset index, so unlike the other moves this one can change
  // answers. The reference model gives the shipped x/short answers for this order.
  localparam int QUBIT_SLOT_MOVE [7] = '{0, 3, 1, 2, 4, 5, 6};

  // Lanes of step t turn by t mod 4, and slots by an amount that takes each lane slot to most banks
  function automatic logic [255:0] moved_schedule(input logic [255:0] entry, input int step);
    logic [255:0] moved;
    int           from_lane;
    int           from_slot;
    moved = '0;
    for (int l = 0; l < 4; l++) begin
      from_lane = (l + step) % 4;
      for (int j = 0; j < 7; j++) begin
        from_slot = (j + 4 * step + 3 * (step / 7)) % 7;
        moved[63 * l + 9 * j +: 9] = entry[63 * from_lane + 9 * from_slot +: 9];
      end
    end
    return moved;
  endfunction

  function automatic logic [6:0] moved_mask(input logic [6:0] mask);
    logic [6:0] moved;
    for (int i = 0; i < 7; i++) begin
      moved[QUBIT_SLOT_MOVE[i]] = mask[i];
    end
    return moved;
  endfunction

  // List slots of entry e turn by e mod 16
  function automatic logic [255:0] moved_entry(input int table_id, input int address);
    logic [255:0] entry;
    logic [255:0] moved;
    entry = table_image[table_id][address];
    moved = '0;
    case (table_id)
      int'(TABLE_SCHEDULE): begin
        moved = moved_schedule(entry, address);
      end
      int'(TABLE_CHECK_LIST): begin
        for (int j = 0; j < 16; j++) begin
          moved[8 * ((j + address) % 16) +: 8] = entry[8 * j +: 8];
        end
      end
      int'(TABLE_QUBIT_MASK): begin
        for (int j = 0; j < 16; j++) begin
          moved[7 * ((j + address) % 16) +: 7] = moved_mask(entry[7 * j +: 7]);
        end
      end
      int'(TABLE_CHECK_GENS): begin
        for (int j = 0; j < 16; j++) begin
          moved[8 * ((j + address) % 16) +: 8] = entry[8 * j +: 8];
        end
      end
      int'(TABLE_GEN_QUBITS): begin
        for (int i = 0; i < 7; i++) begin
          moved[9 * QUBIT_SLOT_MOVE[i] +: 9] = entry[9 * i +: 9];
        end
      end
      default: begin
        moved = table_image[int'(TABLE_LANE_BASE) + (table_id - int'(TABLE_LANE_BASE) + address) % 4][address];
      end
    endcase
    return moved;
  endfunction

  task automatic test_moved_slots();
    logic [255:0] moved [16][256];
    int           tables [$];
    tables = '{int'(TABLE_SCHEDULE), int'(TABLE_CHECK_LIST), int'(TABLE_QUBIT_MASK), int'(TABLE_CHECK_GENS),
               int'(TABLE_GEN_QUBITS), int'(TABLE_LANE_BASE), int'(TABLE_LANE_BASE) + 1, int'(TABLE_LANE_BASE) + 2,
               int'(TABLE_LANE_BASE) + 3};
    foreach (tables[k]) begin
      for (int e = 0; e < table_depth(tables[k]); e++) begin
        moved[tables[k]][e] = moved_entry(tables[k], e);
      end
    end
    foreach (tables[k]) begin
      for (int e = 0; e < table_depth(tables[k]); e++) begin
        table_image[tables[k]][e] = moved[tables[k]][e];
      end
      void'(submit_table_write(tables[k]));
    end
    load_rounds("x", "short");
    void'(submit_stream("x", "short moved slots", 64));
    drain(4000.0 * core_period * real'(round_count), "x/short with moved slots");
  endtask

  task automatic test_ties();
    configure("x", "config.hex");
    run_workload("x", "ties");
    test_triples();
    configure("x", "config_saturation.hex");
    run_workload("x", "saturation");
  endtask

  task automatic test_other_type();
    configure("z", "config.hex");
    run_workload("z", "sustained");
    test_repeated_checks();
  endtask

  // The winner flips a check once for every slot that lists it, so a check listed twice keeps
  // its syndrome bit. The set must list one check twice within slots 0 to 7 or 8 to 15 and
  // another in both groups, so that the run cannot pass on tables without repeats.
  task automatic test_repeated_checks();
    int         one_half   = 0;
    int         two_halves = 0;
    logic [7:0] check;
    configure("z_twice", "config.hex");
    for (int g = 0; g < table_depth(int'(TABLE_CHECK_LIST)); g++) begin
      for (int j = 0; j < 16; j++) begin
        check = table_image[TABLE_CHECK_LIST][g][8 * j +: 8];
        for (int k = j + 1; k < 16; k++) begin
          if (check < 8'd192 && table_image[TABLE_CHECK_LIST][g][8 * k +: 8] == check) begin
            if (j / 8 == k / 8) begin
              one_half++;
            end else begin
              two_halves++;
            end
          end
        end
      end
    end
    if (one_half == 0 || two_halves == 0) begin
      fail($sformatf("z_twice/config.hex lists %0d checks twice within one half of a list and %0d across the halves",
                     one_half, two_halves));
    end
    load_rounds("z_twice", "single");
    void'(submit_stream("z_twice", "single", 1));
    drain(4000.0 * core_period * real'(round_count), "z_twice/single");
  endtask

  task automatic test_spacing();
    configure("x_spacing", "config.hex");
    run_workload("x_spacing", "short");
  endtask

  // Every round of the set is refused, so each answer is compared word for word
  task automatic test_conflict();
    int refused = 0;
    configure("x_conflict", "config.hex");
    load_rounds("x_conflict", "short");
    for (int r = 0; r < round_count; r++) begin
      if (answers_mem[8 * r][6]) begin
        refused++;
      end
    end
    if (refused != round_count) begin
      fail($sformatf("x_conflict/short expects the bank conflict bit in %0d of %0d rounds", refused,
                     round_count));
    end
    run_workload("x_conflict", "short");
  endtask

  // ==========================================================================
  // Test: a triple flip on every triple subset
  // ==========================================================================

  localparam int FIRST_TRIPLE = 28;
  localparam int ROUNDS_MAX   = 64;

  logic [63:0] flips_mem [WORDS_MAX];

  // Singles, then pairs, then triples, each in lexicographic order
  function automatic logic [6:0] subset_mask(input int subset);
    logic [6:0] mask;
    int         count;
    mask  = '0;
    count = 0;
    for (int i = 0; i < 7; i++) begin
      if (count == subset) begin
        mask = 7'(1 << i);
      end
      count++;
    end
    for (int i = 0; i < 7; i++) begin
      for (int k = i + 1; k < 7; k++) begin
        if (count == subset) begin
          mask = 7'((1 << i) | (1 << k));
        end
        count++;
      end
    end
    for (int i = 0; i < 7; i++) begin
      for (int k = i + 1; k < 7; k++) begin
        for (int m = k + 1; m < 7; m++) begin
          if (count == subset) begin
            mask = 7'((1 << i) | (1 << k) | (1 << m));
          end
          count++;
        end
      end
    end
    return mask;
  endfunction

  // With NORM 0 every message is zero, so BP leaves every hard decision at 0 and the correction
  // is the sum of the flipped subsets. The expected answers are checked against the flip list and
  // the loaded tables before the rounds are sent, so a matching packet shows each triple at the port.
  task automatic test_triples();
    logic [447:0] flipped [ROUNDS_MAX];
    int           flip_count [ROUNDS_MAX];
    bit           covered [SUBSETS];
    logic [63:0]  flip;
    logic [6:0]   mask;
    logic [63:0]  status;
    int           round;
    int           generator;
    int           qubit;
    int           missing;
    int           first_missing;
    string        path;

    configure("x_triple", "config.hex");
    if (config_norm != 64'h0) begin
      fail("x_triple/config.hex does not set NORM to 0");
    end
    load_rounds("x_triple", "triple");
    if (round_count > ROUNDS_MAX) begin
      fail($sformatf("x_triple/triple holds %0d rounds, more than %0d", round_count, ROUNDS_MAX));
      round_count = ROUNDS_MAX;
    end

    // flip list of the reference model
    foreach (flips_mem[i]) begin
      flips_mem[i] = NO_WORD;
    end
    path = {cases_root, "/x_triple/flips_triple.hex"};
    $readmemh(path, flips_mem);
    foreach (flipped[r]) begin
      flipped[r]    = '0;
      flip_count[r] = 0;
    end
    foreach (covered[s]) begin
      covered[s] = 1'b0;
    end
    for (int i = 0; i < WORDS_MAX && flips_mem[i] != NO_WORD; i++) begin
      flip      = flips_mem[i];
      round     = int'(flip[47:32]);
      generator = int'(flip[15:8]);
      if (round >= round_count || int'(flip[5:0]) >= SUBSETS || generator >= table_depth(int'(TABLE_GEN_QUBITS))) begin
        fail($sformatf("%s word %0d names no round, generator or subset: %h", path, i, flip));
        continue;
      end
      mask = subset_mask(int'(flip[5:0]));
      for (int slot = 0; slot < 7; slot++) begin
        if (mask[slot]) begin
          qubit = int'(table_image[TABLE_GEN_QUBITS][generator][9 * slot +: 9]);
          flipped[round][qubit] = ~flipped[round][qubit];
        end
      end
      flip_count[round]++;
      if (int'(flip[5:0]) >= FIRST_TRIPLE) begin
        covered[flip[5:0]] = 1'b1;
      end
    end

    // answers against the flip list
    for (int r = 0; r < round_count; r++) begin
      status = answers_mem[8 * r];
      if (int'(status[31:24]) != flip_count[r] || status[1:0] != 2'd1) begin
        fail($sformatf("x_triple/triple round %0d: status %h, but the flip list gives %0d flips", r, status,
                       flip_count[r]));
      end
      for (int w = 0; w < 7; w++) begin
        if (answers_mem[8 * r + 1 + w] != flipped[r][64 * w +: 64]) begin
          fail($sformatf("x_triple/triple round %0d: correction word %0d is not the sum of the listed flips", r, w));
        end
      end
    end

    // every triple subset flipped
    missing       = 0;
    first_missing = 0;
    for (int s = SUBSETS - 1; s >= FIRST_TRIPLE; s--) begin
      if (!covered[s]) begin
        missing++;
        first_missing = s;
      end
    end
    if (missing > 0) begin
      fail($sformatf("x_triple/triple flips no triple of %0d of the %0d triple subsets, the first is subset %0d",
                     missing, SUBSETS - FIRST_TRIPLE, first_missing));
    end

    run_workload("x_triple", "triple");
  endtask

  // ==========================================================================
  // Test: packet and register errors
  // ==========================================================================

  task automatic test_errors();
    logic [63:0] round_header;
    logic [63:0] words[$];
    int          id;
    int          unknown_tables[$] = '{5, 12, 13};

    // round before the tables
    load_rounds("x", "short");
    void'(submit_round(0, 8'h5a, "round before the tables"));
    void'(submit_read(int'(TABLE_REGISTERS), 0, 8, "registers after one undecoded round"));
    drain(4000.0, "round before the tables");

    // bad round lengths and unknown types, with round headers inside to test the framing
    configure("x", "config.hex");
    round_header = {PKT_SYNDROME, 4'h0, 8'h77, 16'h0, 16'h0, 16'd3};
    void'(submit_raw({PKT_SYNDROME, 4'h0, 8'h11, 32'h0, 16'd2}, 2, round_header));
    void'(submit_raw({PKT_SYNDROME, 4'h0, 8'h12, 32'h0, 16'd5}, 5, round_header));
    void'(submit_raw({PKT_SYNDROME, 4'h0, 8'h13, 32'h0, 16'd0}, 0, round_header));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after bad round lengths"));
    void'(submit_raw({4'h0, 4'h0, 8'h14, 32'h0, 16'd3}, 3, round_header));
    void'(submit_raw({4'h7, 4'h0, 8'h15, 32'h0, 16'd0}, 0, round_header));
    void'(submit_raw({4'hf, 4'h2, 8'h16, 32'h0, 16'd4}, 4, round_header));
    void'(submit_raw({PKT_RESPONSE, 4'h0, 8'h17, 32'h0, 16'd1}, 1, round_header));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after unknown types"));
    void'(submit_register_write(3, 64'h0));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after clearing"));
    drain(4000.0, "bad packets");

    // unknown type longer than the ingress FIFO, so the parser waits for the words it drops
    void'(submit_raw({4'h6, 4'h1, 8'h18, 32'h0, 16'd40}, 40, round_header));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after a long unknown packet"));
    void'(submit_register_write(3, 64'h0));
    drain(4000.0, "long unknown packet");

    // write past the end of a table
    words.delete();
    words.push_back(request_header(PKT_WRITE, int'(TABLE_GEN_QUBITS), 191, 0, 2));
    words.push_back(table_image[TABLE_GEN_QUBITS][191][63:0]);
    words.push_back(64'h0123_4567_89ab_cdef);
    void'(submit(words));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after a write past the table end"));
    void'(submit_register_write(3, 64'h0));

    // partial schedule entry
    words.delete();
    words.push_back(request_header(PKT_WRITE, int'(TABLE_SCHEDULE), 5, 0, 3));
    words.push_back(64'hffff_0000_ffff_0000);
    words.push_back(64'h0000_ffff_0000_ffff);
    words.push_back(64'h5555_aaaa_5555_aaaa);
    void'(submit(words));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after a partial schedule entry"));
    void'(submit_register_write(3, 64'h0));

    // reads past the end, with data words, and of no entry
    void'(submit_read(int'(TABLE_CHECK_LIST), 189, 5, "check lists past the end"));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after a read past the table end"));
    void'(submit_register_write(3, 64'h0));
    words.delete();
    words.push_back(request_header(PKT_READ, int'(TABLE_REGISTERS), 5, 1, 1));
    words.push_back(round_header);
    stage_read_reply(int'(TABLE_REGISTERS), 5, 1, "ID read with a data word");
    void'(submit(words));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after a read with data"));
    void'(submit_register_write(3, 64'h0));
    void'(submit_read(int'(TABLE_GEN_QUBITS), 0, 0, "read of no entry"));

    // unknown table identifiers, two of them next to the lane tables
    foreach (unknown_tables[k]) begin
      words.delete();
      words.push_back(request_header(PKT_WRITE, unknown_tables[k], 0, 0, 2));
      words.push_back(64'h0000_0000_0000_00bf);
      words.push_back(64'h0000_0000_0000_00be);
      void'(submit(words));
      void'(submit_read(unknown_tables[k], 0, 9, "entries of an unknown table"));
    end
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after unknown tables"));
    void'(submit_register_write(3, 64'h0));
    void'(submit_read(int'(TABLE_REGISTERS), 6, 3, "registers 6 to 8"));
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS after a register read past the end"));
    void'(submit_register_write(3, 64'h0));
    drain(8000.0, "table access errors");

    // register fields and read-only registers
    void'(submit_register_write(0, 64'hffff_ffff_ffff_ffc0 | (config_prior & 64'h3f)));
    void'(submit_register_write(1, 64'hffff_ffff_ffff_fff0 | (config_norm & 64'hf)));
    void'(submit_register_write(5, 64'h0));
    void'(submit_read(int'(TABLE_REGISTERS), 0, 3, "PRIOR, NORM and TABLES_VALID"));
    void'(submit_read(int'(TABLE_REGISTERS), 5, 1, "ID after a write"));
    drain(4000.0, "register fields");

    // TABLES_VALID switches decoding
    void'(submit_register_write(2, 64'h0));
    void'(submit_round(1 % round_count, 8'h61, "round with TABLES_VALID cleared"));
    void'(submit_register_write(2, 64'h1));
    id = submit_stream("x", "short", 128);
    void'(submit_read(int'(TABLE_REGISTERS), 3, 1, "STATUS at the end"));
    drain(4000.0 * core_period * real'(round_count + 1), "rounds after errors");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    bit pressure_done = 1'b0;
    configure("x", "config.hex");
    load_rounds("x", "short");
    ingress_gap_percent = 20;

    // egress held off until every buffer has filled
    ready_mode = READY_NEVER;
    for (int pass = 0; pass < 3; pass++) begin
      void'(submit_stream("x", "short", 16 * pass));
    end
    #(6000.0);
    if (ingress_full_seen == 0) begin
      fail("ingress_ready never fell while the egress was held off");
    end
    ready_mode    = READY_RANDOM;
    ready_percent = 5;
    drain(200000.0, "rounds behind a held egress");

    // replies and rounds under random backpressure
    load_requests("x");
    void'(submit_requests(1'b1));
    void'(submit_stream("x", "short", 192));
    fork
      begin
        while (!pressure_done) begin
          ready_mode    = READY_RANDOM;
          ready_percent = (random_below(4) == 0) ? 0 : 10 + random_below(91);
          repeat (16 + random_below(200)) @(posedge link_clk);
        end
        ready_mode = READY_ALWAYS;
      end
      begin
        drain(40.0 * link_period * real'(WORDS_MAX), "replies under backpressure");
        pressure_done = 1'b1;
      end
    join
    ingress_gap_percent = 0;
    $display("NOTE egress stalled %0d link cycles, ingress full %0d link cycles", egress_stalls, ingress_full_seen);
  endtask

  // ==========================================================================
  // Test: resets in the middle of packets
  // ==========================================================================

  // One packet that rewrites a whole table with its loaded contents
  function automatic int submit_table_write(input int table_id);
    logic [63:0] words[$];
    int          per;
    per = entry_words(table_id);
    words.push_back(request_header(PKT_WRITE, table_id, 0, 0, table_depth(table_id) * per));
    for (int e = 0; e < table_depth(table_id); e++) begin
      for (int w = 0; w < per; w++) begin
        words.push_back(table_image[table_id][e][64 * w +: 64]);
      end
    end
    return submit(words);
  endfunction

  task automatic wait_ingress_words(input longint count);
    while (ingress_words < count) begin
      @(posedge link_clk);
    end
  endtask

  task automatic wait_egress_words(input longint count);
    while (egress_words < count) begin
      @(posedge link_clk);
    end
  endtask

  // After a core reset: reset values and an undecoded answer; the tables are loaded again on request
  task automatic recover_core(input string what, input bit reload);
    void'(submit_read(int'(TABLE_REGISTERS), 0, 8, {"registers after ", what}));
    void'(submit_round(easy_round, next_tag(), {"undecoded round after ", what}));
    drain(20000.0, what);
    if (reload) begin
      void'(submit_config());
      void'(submit_round(easy_round, next_tag(), {"decoded round after ", what}));
      drain(20000.0, what);
    end
  endtask

  task automatic test_reset_packets();
    int     id;
    int     long_length;
    int     hard;
    longint start_words;
    longint start_cycle;

    configure("x", "config.hex");
    load_rounds("x", "sustained");
    easy_round  = easiest_round();
    hard        = hardest_round();
    long_length = 1 + table_depth(int'(TABLE_CHECK_LIST)) * entry_words(int'(TABLE_CHECK_LIST));

    // link reset during a long table read, then a round in its first cycle
    egress_budget = 13;
    start_words   = egress_words;
    void'(submit_read(int'(TABLE_CHECK_LIST), 0, 192, "long read cut by the link reset"));
    wait_egress_words(start_words + 13);
    repeat (10) @(posedge link_clk);
    if (rx_count == 0) begin
      fail("no reply packet was in progress at the link reset");
    end
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    egress_budget = -1;
    void'(submit_round(easy_round, 8'h02, "round in the first cycle after a link reset"));
    void'(submit_read(int'(TABLE_REGISTERS), 2, 2, "TABLES_VALID and STATUS after a cut table read"));
    drain(20000.0, "cut table read");

    // link reset while rounds are in BP and SSF
    if (answers_mem[8 * hard][39:32] < 8'd5 || answers_mem[8 * hard][31:24] == 8'd0) begin
      fail("x/sustained holds no round that reaches SSF after a long BP");
    end
    id = submit_round(hard, 8'h03, "round dropped in SSF");
    void'(submit_round(hard, 8'h04, "round dropped in BP"));
    finish_job(id);
    start_cycle = header_cycle;
    finish_jobs();
    while (core_cycle < start_cycle + 48 * longint'(answers_mem[8 * hard][39:32]) + 250) begin
      @(posedge core_clk);
    end
    if (mandatory_count() != 2) begin
      fail("the rounds meant for BP and SSF were answered before the link reset");
    end
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    void'(submit_round(easy_round, 8'h05, "round after dropping BP and SSF"));
    drain(20000.0, "dropped rounds");
    #(3000.0);

    // core reset during a correction packet held on the link
    egress_budget = 2;
    start_words   = egress_words;
    void'(submit_round(easy_round, 8'h06, "correction packet completed across a core reset"));
    wait_egress_words(start_words + 2);
    repeat (20) @(posedge link_clk);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    void'(submit_read(int'(TABLE_REGISTERS), 0, 8, "registers in the first cycle after a core reset"));
    repeat (60) @(posedge link_clk);
    egress_budget = -1;
    drain(20000.0, "core reset during an egress packet");
    recover_core("a core reset during an egress packet", 1'b0);

    // core reset during a long table write: the rest of the packet is taken and dropped
    start_words = ingress_words;
    id          = submit_table_write(int'(TABLE_CHECK_LIST));
    wait_ingress_words(start_words + longint'(long_length / 3));
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    finish_job(id);
    if (job_clean[id]) begin
      fail("the table write was not cut by the core reset");
    end
    recover_core("a core reset during a table write", 1'b0);

    // core reset during a round
    start_words = ingress_words;
    void'(submit_round(easy_round, 8'h07, "round cut by a core reset"));
    wait_ingress_words(start_words + 2);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    recover_core("a core reset during a round", 1'b0);

    // both resets together while rounds and a packet are in flight
    egress_budget = 3;
    start_words   = egress_words;
    void'(submit_stream("x", "sustained", 32));
    wait_egress_words(start_words + 3);
    repeat (5) @(posedge link_clk);
    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
    egress_budget = -1;
    finish_jobs();
    recover_core("both resets", 1'b0);

    // link reset during a long table write, then a read in its first cycle
    void'(submit_register_write(2, 64'h1));
    finish_jobs();
    start_words = ingress_words;
    id          = submit_table_write(int'(TABLE_CHECK_LIST));
    wait_ingress_words(start_words + longint'(long_length / 3));
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    finish_job(id);
    if (job_clean[id]) begin
      fail("the table write was not cut by the link reset");
    end
    void'(submit_read(int'(TABLE_REGISTERS), 2, 2, "TABLES_VALID and STATUS after a cut table write"));
    drain(4000.0, "cut table write");
    void'(submit_register_write(3, 64'h0));
    void'(submit_config());
    void'(submit_round(easy_round, 8'h01, "round after a cut table write"));
    drain(20000.0, "cut table write");

    test_mode_resets();
    test_kept_tables();
    test_unstarted_packets();
  endtask

  // Link edges from the release of a reset until ingress_ready rises
  task automatic release_edges(input bit core, output int edges);
    reset_pulse(core, !core, RESET_MIN_NS);
    edges = 0;
    while (!ingress_ready && edges < 64) begin
      @(link_sample);
      if (!ingress_ready) begin
        edges++;
      end
    end
    if (!ingress_ready) begin
      fail($sformatf("ingress_ready still low 64 link cycles after a %s reset", core ? "core" : "link"));
    end
  endtask

  // Test mode takes each reset from its pin, bypassing the two synchronizer edges. The
  // switch is made with both pins high and the synchronizers settled, where both sources are 1.
  task automatic test_mode_resets();
    int link_function;
    int link_test;
    int core_function;
    int core_test;

    release_edges(1'b0, link_function);
    test_mode = 1'b1;
    release_edges(1'b0, link_test);
    void'(submit_round(easy_round, next_tag(), "decoded round in test mode"));
    drain(20000.0, "test mode");
    release_edges(1'b1, core_test);
    recover_core("a core reset in test mode", 1'b0);
    test_mode = 1'b0;
    release_edges(1'b1, core_function);
    recover_core("a core reset after test mode", 1'b0);

    $display("NOTE ingress_ready rises %0d and %0d link cycles after a link reset, %0d and %0d after a core reset",
             link_function, link_test, core_function, core_test);
    if (link_test != link_function - 2) begin
      fail($sformatf("test mode releases the link reset %0d link cycles early, not 2", link_function - link_test));
    end
    if (core_test >= core_function) begin
      fail("test mode does not release the core reset early");
    end
  endtask

  // After a core reset the tables need no reload, only PRIOR, NORM and TABLES_VALID. The second
  // pass follows exactly one decoded round, whose epoch the first round after the reset takes again.
  task automatic test_kept_tables();
    for (int pass = 1; pass <= 2; pass++) begin
      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      recover_core($sformatf("core reset %0d of the kept tables", pass), 1'b0);
      void'(submit_register_write(0, config_prior));
      void'(submit_register_write(1, config_norm));
      void'(submit_register_write(2, 64'h1));
      void'(submit_round(easy_round, next_tag(), $sformatf("first round after core reset %0d, tables kept", pass)));
      drain(20000.0, "tables kept across a core reset");
    end
  endtask

  // ==========================================================================
  // Test: egress packets that a core reset meets before their first word
  // ==========================================================================

  task automatic restore_registers();
    void'(submit_register_write(0, config_prior));
    void'(submit_register_write(1, config_norm));
    void'(submit_register_write(2, 64'h1));
    finish_jobs();
  endtask

  task automatic wait_first_offer(input real timeout_ns, input string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (!offer_seen && $realtime < deadline) begin
      @(link_sample);
    end
    if (!offer_seen) begin
      fail($sformatf("%s: no egress word offered within %0.0f ns", what, timeout_ns));
    end
  endtask

  // Lets exactly count words of the held packet go, then checks that its next word waits
  task automatic release_words(input int count, input string what);
    longint start_words;
    start_words   = egress_words;
    egress_budget = count;
    ready_mode    = READY_ALWAYS;
    wait_egress_words(start_words + longint'(count));
    repeat (4) @(posedge link_clk);
    if (rx_count != count || !egress_valid) begin
      fail($sformatf("%s: %0d words of the correction taken and egress_valid %b, not %0d words and a word offered",
                     what, rx_count, egress_valid, count));
    end
  endtask

  // A correction held at the port with some of its words taken and a table read response behind
  // it. The response has time to reach the egress FIFO in full, but none of its words is offered.
  task automatic unstarted_read(input int taken);
    string what;
    what = $sformatf("a core reset after %0d words of a correction", taken);
    restore_registers();
    ready_mode = READY_NEVER;
    offer_seen = 1'b0;
    void'(submit_round(easy_round, next_tag(), {"correction held across ", what}));
    void'(submit_read(int'(TABLE_CHECK_GENS), 'h2f, 4, {"read response dropped by ", what}));
    finish_jobs();
    wait_first_offer(8000.0, what);
    #(1000.0);
    release_words(taken, what);

    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    void'(submit_round(easy_round, 8'h00, {"undecoded round after ", what}));
    finish_jobs();
    egress_budget = -1;
    drain(20000.0, what);
  endtask

  // The second core reset meets an answer that the core wrote after the first one, while the
  // last word of the correction is still owed, so that answer has not started either
  task automatic unstarted_round();
    string what;
    what = "two core resets while a correction is held";
    restore_registers();
    ready_mode = READY_NEVER;
    offer_seen = 1'b0;
    void'(submit_round(easy_round, next_tag(), {"correction held across ", what}));
    finish_jobs();
    wait_first_offer(8000.0, what);
    release_words(7, what);

    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    void'(submit_round(easy_round, 8'h66, {"round dropped by ", what}));
    finish_jobs();
    #(2000.0);
    if (rx_count != 7 || !egress_valid) begin
      fail($sformatf("%s: the last correction word is no longer owed at the second reset", what));
    end
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    egress_budget = -1;
    void'(submit_read(int'(TABLE_REGISTERS), 0, 8, {"registers after ", what}));
    drain(20000.0, what);
  endtask

  task automatic test_unstarted_packets();
    for (int taken = 0; taken < 8; taken++) begin
      unstarted_read(taken);
    end
    unstarted_round();
  endtask

  // ==========================================================================
  // Test: reset start swept over consecutive core cycles
  // ==========================================================================

  // One trial: a round, a reset at a chosen core cycle, then a round answered in full
  task automatic sweep_trial(input bit core, input bit from_header, input longint target, input string what);
    longint start;
    int     id;
    string  name;
    name = $sformatf("%s, reset at core cycle %0d", what, target);
    @(posedge link_clk);
    #(DRIVE_DELAY);
    start = core_cycle;
    id    = submit_round(easy_round, next_tag(), {"swept round, ", name});
    if (!from_header) begin
      finish_job(id);
      start = header_cycle;
    end
    while (core_cycle < start + target) begin
      @(posedge core_clk);
    end
    #(0.3 * core_period);
    reset_pulse(core, !core, RESET_MIN_NS);
    void'(submit_round(easy_round, next_tag(), {"fresh round after ", name}));
    drain(20000.0, name);
  endtask

  task automatic sweep(input bit core, input string what);
    longint latency;
    int     egress_span;
    int     ingress_span;
    egress_span  = 30;
    ingress_span = 14;
    void'($value$plusargs("egress_span=%d", egress_span));
    void'($value$plusargs("ingress_span=%d", ingress_span));

    // calibration
    offer_seen = 1'b0;
    void'(submit_round(easy_round, next_tag(), "calibration round"));
    drain(20000.0, "calibration");
    latency = offer_cycle - header_cycle;
    $display("NOTE %s sweep: the answer leaves %0d core cycles after its header", what, latency);

    for (int k = 0; k < egress_span; k++) begin
      sweep_trial(core, 1'b0, latency - 16 + longint'(k), {what, " reset around an egress packet"});
    end
    for (int k = 0; k < ingress_span; k++) begin
      sweep_trial(core, 1'b1, longint'(k), {what, " reset around an ingress header"});
    end
  endtask

  task automatic test_reset_sweep();
    load_config("x", "config.hex");
    load_rounds("x", "short");
    easy_round = easiest_round();
    sweep(1'b1, "core");
    void'(submit_config());
    finish_jobs();
    sweep(1'b0, "link");
  endtask

  // ==========================================================================
  // Test: resets at random times during random traffic
  // ==========================================================================

  task automatic test_reset_random();
    int  iterations;
    int  kind;
    int  choice;
    int  address;
    int  count;
    real length_ns;
    real stop_time;
    iterations = 6;
    void'($value$plusargs("iterations=%d", iterations));
    configure("x", "config.hex");
    load_rounds("x", "short");
    easy_round = easiest_round();
    for (int it = 0; it < iterations; it++) begin
      kind      = (it < 5) ? it : random_below(5);
      length_ns = RESET_MIN_NS + real'(random_below(60));
      stop_time = $realtime + 100.0 + real'(random_below(1500));

      // random traffic under random backpressure
      fork
        while ($realtime < stop_time) begin
          ready_mode    = READY_RANDOM;
          ready_percent = (random_below(3) == 0) ? 0 : 20 + random_below(81);
          repeat (8 + random_below(60)) @(posedge link_clk);
        end
        while ($realtime < stop_time) begin
          choice = random_below(100);
          if (choice < 55) begin
            void'(submit_round(random_below(round_count), next_tag(), "random round"));
          end else if (choice < 80 || !model_valid[0]) begin
            address = (random_below(2) == 0) ? random_below(4) : 5 + random_below(3);
            count   = 1 + random_below((address < 4) ? 4 - address : 8 - address);
            void'(submit_read(int'(TABLE_REGISTERS), address, count, "random register read"));
          end else begin
            address = random_below(192);
            count   = 1 + random_below(12);
            if (address + count > 192) begin
              count = 192 - address;
            end
            void'(submit_read(int'(TABLE_CHECK_LIST), address, count, "random table read"));
          end
          repeat (random_below(30)) @(posedge link_clk);
          while (jobs_submitted - jobs_finished > 2 && $realtime < stop_time) begin
            @(posedge link_clk);
          end
        end
      join

      // reset at a random time, random traffic still in flight
      $display("NOTE reset %0d kind %0d length %0.1f ns at %0.1f ns", it, kind, length_ns, $realtime);
      case (kind)
        0:       reset_pulse(1'b0, 1'b1, length_ns);
        1:       reset_pulse(1'b1, 1'b0, length_ns);
        2:       reset_pulse(1'b1, 1'b1, length_ns);
        default: reset_overlap(kind == 3, 2.0 + real'(random_below(40)), length_ns, random_below(2) == 0);
      endcase
      ready_mode = READY_ALWAYS;
      finish_jobs();
      if (kind == 0) begin
        void'(submit_round(easy_round, next_tag(), "round after a random link reset"));
        void'(submit_read(int'(TABLE_REGISTERS), 2, 2, "TABLES_VALID and STATUS after a random link reset"));
        drain(20000.0, "random link reset");
      end else begin
        recover_core($sformatf("random reset %0d", it), it == iterations - 1 || random_below(3) == 0);
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("link_period_ns=%f", link_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("cases=%s", cases_root));
    random_state = 32'h9e37_79b9 ^ 32'(seed);
    $display("NOTE test %s seed %0d core period %0.3f ns link period %0.3f ns", test_name, seed, core_period,
             link_period);

    fork
      run_core_clock();
      run_link_clock();
      run_monitor();
      run_egress_ready();
      run_resets();
      run_jobs();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $display("    jobs %0d of %0d sent, ingress_valid %b ingress_ready %b, %0d answers expected, %0d words received",
                 jobs_finished, jobs_submitted, ingress_valid, ingress_ready, expect_q.size(), rx_count);
        finish_bench();
      end
    join_none

    // power-on reset of both domains
    #0.2;
    wait_clear_of_edges(0.0);
    core_rst_n                 = 1'b0;
    link_rst_n                 = 1'b0;
    core_rises_after_core_fall = 0;
    link_rises_after_core_fall = 0;
    #(RESET_MIN_NS + 8.0);
    port_checks_on = 1'b1;
    wait_clear_of_edges(0.0);
    core_rst_n                    = 1'b1;
    link_rst_n                    = 1'b1;
    core_rises_after_release      = 0;
    link_rises_after_link_release = 0;
    model_core_reset();
    repeat (8) @(posedge link_clk);
    #(DRIVE_DELAY);

    case (test_name)
      "workload":      test_workload();
      "config":        test_config();
      "ties":          test_ties();
      "other_type":    test_other_type();
      "spacing":       test_spacing();
      "conflict":      test_conflict();
      "errors":        test_errors();
      "backpressure":  test_backpressure();
      "reset_packets": test_reset_packets();
      "reset_sweep":   test_reset_sweep();
      "reset_random":  test_reset_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    drain(20000.0, "end of test");
    #(1000.0);
    if (rx_count > 0) begin
      fail($sformatf("egress packet stopped after %0d words", rx_count));
    end
    finish_bench();
  end

endmodule
