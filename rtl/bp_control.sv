// ============================================================================
// bp_control.sv          round sequencing, step fetch and early stop
// ============================================================================

module bp_control
  import qdec_pkg::*;
#(
  parameter  int LANES           = 4,
  parameter  int SCHEDULE_MACROS = 1,
  localparam int PART_BITS       = (SCHEDULE_MACROS > 1) ? $clog2(SCHEDULE_MACROS) : 1
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       flush,

  input  logic                       round_valid,
  output logic                       round_ready,
  input  logic                       round_error,
  input  logic [7:0]                 round_tag,
  output logic                       syndrome_load,
  output logic                       init,
  output logic                       epoch,

  input  logic                       cfg_valid,
  input  logic                       cfg_write,
  input  logic [3:0]                 cfg_table,
  input  logic [7:0]                 cfg_addr,
  output logic                       cfg_done,
  output logic [3:0]                 cfg_done_table,
  output logic [PART_BITS-1:0]       cfg_done_part,

  output logic [SCHEDULE_MACROS-1:0] schedule_enable,
  output logic                       schedule_write,
  output logic [5:0]                 schedule_addr,

  output logic                       message_read_enable,
  output logic [5:0]                 message_read_addr,
  output logic [LANES-1:0]           message_write_enable,
  output logic [5:0]                 message_write_addr,
  output logic                       message_config,
  output logic                       message_scrub,

  output logic                       issue_final,
  output logic                       stall,
  input  logic                       pending,
  input  logic                       banks_all_hit,
  output logic [2:0]                 writer_valid,
  output logic                       residual_write,
  output logic                       write,
  input  logic                       changed,
  input  logic                       parity_ok,

  output logic                       idle,
  output logic                       bp_valid,
  input  logic                       bp_ready,
  output logic [7:0]                 bp_tag,
  output logic [3:0]                 bp_iterations,
  output logic                       bp_conflict,
  output logic                       bp_error
);

  localparam int         STEPS      = CHECKS / LANES;
  localparam logic [5:0] LAST_STEP  = 6'(STEPS - 1);
  localparam logic [3:0] FIRST_PASS = 4'd1;
  localparam logic [3:0] LAST_PASS  = 4'(MAX_ITERATIONS + 1);

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    DONE,
    SCRUB
  } state_t;

  state_t state;

  // ==========================================================================
  // Round acceptance
  // ==========================================================================

  logic cfg_busy;
  logic accept;

  assign idle          = state == IDLE;
  assign round_ready   = idle && !flush && !cfg_busy;
  assign accept        = round_valid && round_ready;
  assign syndrome_load = accept;
  assign init          = state == START;
  assign bp_valid      = state == DONE;

  // ==========================================================================
  // Step pipeline: fetch, macro, issue, read, min, norm, write
  // ==========================================================================

  logic       fetch_on;
  logic [5:0] fetch_step;
  logic [3:0] fetch_pass;
  logic [3:0] final_pass;
  logic       fetch_final;

  logic       macro_valid;
  logic [5:0] macro_step;
  logic [3:0] macro_pass;
  logic       macro_final;

  logic       issue_valid;
  logic [5:0] issue_step;
  logic [3:0] issue_pass;

  logic       read_valid;
  logic [5:0] read_step;
  logic [3:0] read_pass;
  logic       read_final;

  logic       min_valid;
  logic [5:0] min_step;
  logic [3:0] min_pass;
  logic       min_final;

  logic       norm_valid;
  logic [5:0] norm_step;
  logic [3:0] norm_pass;
  logic       norm_final;

  logic       write_valid;
  logic [5:0] write_step;
  logic [3:0] write_pass;
  logic       write_final;

  logic       stop;
  logic       kill_front;
  logic       kill_back;
  logic       write_commit;
  logic       round_end;

  assign fetch_final = fetch_pass == final_pass;

  // A step that would read a pending entry waits in the issue stage, with the macro outputs held
  assign kill_back  = flush || stop;
  assign stall      = issue_valid && pending && !kill_back;
  assign kill_front = kill_back;

  // The early stop squashes the step that reaches the write stage with it
  assign write_commit = write_valid && !write_final && !kill_back;
  assign write        = write_commit;

  assign writer_valid   = {norm_valid && !norm_final, min_valid && !min_final, read_valid && !read_final};
  assign residual_write = norm_valid && norm_final && !flush;
  assign round_end      = residual_write && norm_step == LAST_STEP;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_on   <= 1'b0;
      fetch_step <= '0;
      fetch_pass <= FIRST_PASS;
    end else if (flush || state == SCRUB) begin
      fetch_on   <= 1'b0;
      fetch_step <= (state == SCRUB) ? fetch_step + 6'd1 : '0;
    end else if (accept) begin
      fetch_on   <= !round_error;
      fetch_step <= '0;
      fetch_pass <= FIRST_PASS;
    end else if (stop) begin
      fetch_on   <= 1'b1;
      fetch_step <= '0;
      fetch_pass <= final_pass;
    end else if (fetch_on && !stall) begin
      if (fetch_step == LAST_STEP) begin
        fetch_on   <= !fetch_final;
        fetch_step <= '0;
        fetch_pass <= fetch_pass + 4'd1;
      end else begin
        fetch_step <= fetch_step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      macro_valid <= 1'b0;
      macro_step  <= '0;
      macro_pass  <= '0;
      macro_final <= 1'b0;
      issue_valid <= 1'b0;
      issue_step  <= '0;
      issue_pass  <= '0;
      issue_final <= 1'b0;
      read_valid  <= 1'b0;
      read_step   <= '0;
      read_pass   <= '0;
      read_final  <= 1'b0;
      min_valid   <= 1'b0;
      min_step    <= '0;
      min_pass    <= '0;
      min_final   <= 1'b0;
      norm_valid  <= 1'b0;
      norm_step   <= '0;
      norm_pass   <= '0;
      norm_final  <= 1'b0;
      write_valid <= 1'b0;
      write_step  <= '0;
      write_pass  <= '0;
      write_final <= 1'b0;
    end else begin
      if (kill_front) begin
        macro_valid <= 1'b0;
        issue_valid <= 1'b0;
      end else if (!stall) begin
        macro_valid <= fetch_on;
        issue_valid <= macro_valid;
      end
      if (!stall) begin
        macro_step  <= fetch_step;
        macro_pass  <= fetch_pass;
        macro_final <= fetch_final;
        issue_step  <= macro_step;
        issue_pass  <= macro_pass;
        issue_final <= macro_final;
      end
      read_valid  <= issue_valid && !kill_front && !stall;
      read_step   <= issue_step;
      read_pass   <= issue_pass;
      read_final  <= issue_final;
      min_valid   <= read_valid && !kill_back;
      min_step    <= read_step;
      min_pass    <= read_pass;
      min_final   <= read_final;
      norm_valid  <= min_valid && !kill_back;
      norm_step   <= min_step;
      norm_pass   <= min_pass;
      norm_final  <= min_final;
      write_valid <= norm_valid && !kill_back;
      write_step  <= norm_step;
      write_pass  <= norm_pass;
      write_final <= norm_final;
    end
  end

  // ==========================================================================
  // Iteration end and early stop
  // ==========================================================================

  logic any_changed;
  logic any_failed;
  logic iteration_changed;
  logic iteration_failed;

  assign iteration_changed = any_changed || changed;
  assign iteration_failed  = any_failed || !parity_ok;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      any_changed   <= 1'b0;
      any_failed    <= 1'b0;
      stop          <= 1'b0;
      final_pass    <= LAST_PASS;
      bp_iterations <= '0;
    end else begin
      stop <= 1'b0;
      if (accept) begin
        any_changed   <= 1'b0;
        any_failed    <= 1'b0;
        final_pass    <= LAST_PASS;
        bp_iterations <= '0;
      end else if (write_commit) begin
        if (write_step == LAST_STEP) begin
          any_changed   <= 1'b0;
          any_failed    <= 1'b0;
          bp_iterations <= write_pass;
          if (!iteration_changed && !iteration_failed && write_pass < LAST_PASS - 4'd1) begin
            stop       <= 1'b1;
            final_pass <= write_pass + 4'd1;
          end
        end else begin
          any_changed <= iteration_changed;
          any_failed  <= iteration_failed;
        end
      end
    end
  end

  // ==========================================================================
  // Round state
  // ==========================================================================

  // A core reset leaves old words in the message memories, and the epoch restarts at zero,
  // so the stage clears every message word before it takes the first round.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SCRUB;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= START;
          end
        end
        START: begin
          if (flush) begin
            state <= SCRUB;
          end else if (bp_error) begin
            state <= DONE;
          end else begin
            state <= RUN;
          end
        end
        RUN: begin
          if (flush) begin
            state <= SCRUB;
          end else if (round_end) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (flush || bp_ready) begin
            state <= IDLE;
          end
        end
        SCRUB: begin
          if (fetch_step == LAST_STEP) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Messages of an unfinished first iteration would survive into a later round of the same epoch
  assign message_scrub = state == SCRUB;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch       <= 1'b0;
      bp_tag      <= '0;
      bp_error    <= 1'b0;
      bp_conflict <= 1'b0;
    end else if (accept) begin
      epoch       <= epoch ^ !round_error;
      bp_tag      <= round_tag;
      bp_error    <= round_error;
      bp_conflict <= 1'b0;
    end else if (issue_valid && !banks_all_hit) begin
      bp_conflict <= 1'b1;
    end
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  logic                 cfg_take;
  logic                 cfg_schedule;
  logic [LANES-1:0]     cfg_lane;
  logic [PART_BITS-1:0] cfg_part;
  logic [5:0]           cfg_word;
  logic                 cfg_first;
  logic [3:0]           cfg_first_table;
  logic [PART_BITS-1:0] cfg_first_part;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cfg_lane[l] = cfg_table == TABLE_LANE_BASE + 4'(l);
    end
  end

  assign cfg_schedule = cfg_table == TABLE_SCHEDULE;
  assign cfg_take     = cfg_valid && idle && (cfg_schedule || |cfg_lane);
  assign cfg_part     = PART_BITS'(cfg_addr % SCHEDULE_MACROS);
  assign cfg_word     = 6'(cfg_addr / SCHEDULE_MACROS);
  assign cfg_busy     = cfg_first || cfg_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_first       <= 1'b0;
      cfg_first_table <= '0;
      cfg_first_part  <= '0;
      cfg_done        <= 1'b0;
      cfg_done_table  <= '0;
      cfg_done_part   <= '0;
    end else begin
      cfg_first       <= cfg_take && !flush;
      cfg_first_table <= cfg_table;
      cfg_first_part  <= cfg_part;
      cfg_done        <= cfg_first && !flush;
      cfg_done_table  <= cfg_first_table;
      cfg_done_part   <= cfg_first_part;
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < SCHEDULE_MACROS; k++) begin
      schedule_enable[k] = (fetch_on && !stall) || (cfg_take && cfg_schedule && cfg_part == PART_BITS'(k));
    end
  end

  assign schedule_write = cfg_take && cfg_schedule && cfg_write;
  assign schedule_addr  = cfg_take ? cfg_word : fetch_step;

  assign message_read_enable = (macro_valid && !stall) || (cfg_take && !cfg_schedule && !cfg_write);
  assign message_read_addr   = cfg_take ? cfg_addr[5:0] : macro_step;
  assign message_config      = cfg_take;
  assign message_write_addr  = cfg_take ? cfg_addr[5:0] : (message_scrub ? fetch_step : write_step);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      message_write_enable[l] = write_commit || message_scrub || (cfg_take && cfg_write && cfg_lane[l]);
    end
  end

endmodule
