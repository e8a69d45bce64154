// ============================================================================
// config_engine.sv          table accesses, read responses and registers
// ============================================================================

module config_engine
  import qdec_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         flush,
  input  logic         stages_idle,

  input  logic [3:0]   packet_table,
  input  logic [15:0]  packet_address,
  input  logic [15:0]  packet_count,
  input  logic [2:0]   entry_words,
  input  logic         packet_start,
  input  logic         write_open,
  input  logic         entry_valid,
  output logic         entry_done,
  input  logic         read_valid,
  output logic         read_done,
  input  logic         unknown_packet,
  input  logic         bad_length,
  input  logic         round_taken,

  input  logic [255:0] packet_data,
  output logic         capture,
  output logic [63:0]  capture_data,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_table,
  output logic [7:0]   cfg_addr,
  output logic [255:0] cfg_wdata,
  input  logic         bp_cfg_done,
  input  logic [255:0] bp_cfg_rdata,
  input  logic         ssf_cfg_done,
  input  logic [255:0] ssf_cfg_rdata,

  output logic         response_valid,
  output logic         response_open,
  input  logic         response_ready,

  output logic [5:0]   prior,
  output logic [3:0]   norm,
  output logic         tables_valid
);

  localparam int STEPS = CHECKS / LANES;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_WAIT,
    WRITE_ACCESS,
    READ_HEADER,
    READ_SEND_HEADER,
    READ_WORD,
    READ_ACCESS,
    READ_SEND
  } engine_state_t;

  engine_state_t state;
  logic [15:0]   address;
  logic          wrapped;
  logic [15:0]   count_left;
  logic [3:0]    packet_left;
  logic [1:0]    word_index;
  logic [3:0]    status;
  logic [31:0]   rounds;

  // Table depth and ownership
  logic [7:0] depth;
  logic       own_table;
  logic       in_range;

  always_comb begin
    if (packet_table == TABLE_SCHEDULE) begin
      depth = 8'(STEPS);
    end else if (packet_table >= TABLE_CHECK_LIST && packet_table <= TABLE_GEN_QUBITS) begin
      depth = 8'(CHECKS);
    end else if (packet_table >= TABLE_LANE_BASE && packet_table < TABLE_LANE_BASE + 4'(LANES)) begin
      depth = 8'(STEPS);
    end else if (packet_table == TABLE_REGISTERS) begin
      depth = 8'd8;
    end else begin
      depth = 8'd0;
    end
  end

  assign own_table = packet_table == TABLE_REGISTERS;
  assign in_range  = !wrapped && address < {8'd0, depth};

  // Response packet size
  logic [3:0] entries_per_packet;
  logic [3:0] packet_entries;
  logic [3:0] packet_words;
  logic       last_word;

  assign entries_per_packet = 4'd8 >> (entry_words >> 1);
  assign packet_entries     = (count_left >= {12'd0, entries_per_packet}) ? entries_per_packet : count_left[3:0];
  assign packet_words       = packet_entries << (entry_words >> 1);
  assign last_word          = {1'b0, word_index} == entry_words - 3'd1;

  // Access completion
  logic access_done;
  logic bp_answer;
  logic ssf_answer;

  assign bp_answer   = !flush && bp_cfg_done && state == READ_ACCESS;
  assign ssf_answer  = !flush && ssf_cfg_done && state == READ_ACCESS;
  assign access_done = bp_cfg_done | ssf_cfg_done;

  // Control register read
  logic [63:0] register_value;

  always_comb begin
    case (address[2:0])
      3'd0:    register_value = {58'd0, prior};
      3'd1:    register_value = {60'd0, norm};
      3'd2:    register_value = {63'd0, tables_valid};
      3'd3:    register_value = {60'd0, status};
      3'd4:    register_value = {32'd0, rounds};
      3'd5:    register_value = BLOCK_ID;
      default: register_value = '0;
    endcase
  end

  // Step conditions
  logic write_skip;
  logic write_own;
  logic write_issue;
  logic write_finish;
  logic read_empty;
  logic read_header;
  logic read_skip;
  logic read_own;
  logic read_issue;
  logic send_word;
  logic send_header;
  logic advance;

  assign write_skip   = !flush && state == IDLE && entry_valid && !in_range;
  assign write_own    = !flush && state == WRITE_WAIT && stages_idle && own_table;
  assign write_issue  = !flush && state == WRITE_WAIT && stages_idle && !own_table;
  assign write_finish = !flush && state == WRITE_ACCESS && access_done;
  assign read_empty   = !flush && state == IDLE && !entry_valid && read_valid && count_left == 16'd0;
  assign read_header  = !flush && state == READ_HEADER && stages_idle;
  assign read_skip    = !flush && state == READ_WORD && !in_range;
  assign read_own     = !flush && state == READ_WORD && in_range && stages_idle && own_table;
  assign read_issue   = !flush && state == READ_WORD && in_range && stages_idle && !own_table;
  assign send_word    = !flush && state == READ_SEND && response_ready;
  assign send_header  = !flush && state == READ_SEND_HEADER && response_ready;
  assign advance      = write_skip || write_own || write_finish || (send_word && last_word);

  assign entry_done = write_skip || write_own || write_finish;
  assign read_done  = read_empty || (send_word && last_word && count_left == 16'd1);

  // Response header and read data go through word 0 of the packet register
  logic [63:0] response_header;

  assign response_header = {PKT_RESPONSE, packet_table, 8'd0, address, 12'd0, packet_entries, 12'd0, packet_words};
  assign capture         = read_header || read_skip || read_own || bp_answer || ssf_answer;

  // Tables of the SSF stage hold at most two words an entry
  always_comb begin
    capture_data = ({64{read_header}} & response_header) | ({64{read_own}} & register_value);
    for (int k = 0; k < 4; k++) begin
      capture_data |= {64{bp_answer && word_index == 2'(k)}} & bp_cfg_rdata[64 * k +: 64];
    end
    for (int k = 0; k < 2; k++) begin
      capture_data |= {64{ssf_answer && word_index == 2'(k)}} & ssf_cfg_rdata[64 * k +: 64];
    end
  end

  // Response words to the packer
  assign response_valid = !flush && (state == READ_SEND_HEADER || state == READ_SEND);
  assign response_open  = state == READ_SEND_HEADER || state == READ_WORD || state == READ_ACCESS || state == READ_SEND;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= IDLE;
      address     <= '0;
      wrapped     <= 1'b0;
      count_left  <= '0;
      packet_left <= '0;
      word_index  <= '0;
      cfg_valid   <= 1'b0;
      cfg_write   <= 1'b0;
    end else if (flush) begin
      state       <= IDLE;
      cfg_valid   <= 1'b0;
    end else begin
      cfg_valid <= write_issue || read_issue;
      if (write_issue || read_issue) begin
        cfg_write <= write_issue;
      end

      if (packet_start) begin
        address    <= packet_address;
        wrapped    <= 1'b0;
        count_left <= packet_count;
      end else if (advance) begin
        address <= address + 16'd1;
        wrapped <= wrapped | (address == 16'hFFFF);
      end

      case (state)
        IDLE: begin
          if (entry_valid && in_range) begin
            state <= WRITE_WAIT;
          end else if (read_valid && !entry_valid && count_left != 16'd0) begin
            state <= READ_HEADER;
          end
        end

        WRITE_WAIT: begin
          if (write_own) begin
            state <= IDLE;
          end else if (write_issue) begin
            state <= WRITE_ACCESS;
          end
        end

        WRITE_ACCESS: begin
          if (access_done) begin
            state <= IDLE;
          end
        end

        READ_HEADER: begin
          if (read_header) begin
            state <= READ_SEND_HEADER;
          end
        end

        READ_SEND_HEADER: begin
          if (send_header) begin
            packet_left <= packet_entries;
            word_index  <= '0;
            state       <= READ_WORD;
          end
        end

        READ_WORD: begin
          if (read_skip || read_own) begin
            state <= READ_SEND;
          end else if (read_issue) begin
            state <= READ_ACCESS;
          end
        end

        READ_ACCESS: begin
          if (access_done) begin
            state <= READ_SEND;
          end
        end

        READ_SEND: begin
          if (send_word) begin
            if (!last_word) begin
              word_index <= word_index + 2'd1;
              state      <= READ_WORD;
            end else begin
              word_index  <= '0;
              count_left  <= count_left - 16'd1;
              packet_left <= packet_left - 4'd1;
              if (count_left == 16'd1) begin
                state <= IDLE;
              end else if (packet_left == 4'd1) begin
                state <= READ_HEADER;
              end else begin
                state <= READ_WORD;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_table = packet_table;
  assign cfg_addr  = address[7:0];
  assign cfg_wdata = packet_data;

  // Control registers
  logic register_write;
  logic cut;

  assign register_write = write_own;
  assign cut            = flush & write_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prior        <= PRIOR_RESET;
      norm         <= NORM_RESET;
      tables_valid <= 1'b0;
      status       <= '0;
      rounds       <= '0;
    end else begin
      if (register_write && address[2:0] == 3'd0) begin
        prior <= packet_data[5:0];
      end
      if (register_write && address[2:0] == 3'd1) begin
        norm <= packet_data[3:0];
      end

      if (cut) begin
        tables_valid <= 1'b0;
      end else if (register_write && address[2:0] == 3'd2) begin
        tables_valid <= packet_data[0];
      end

      // A write clears the sticky bits, and an error in the same cycle is kept
      status <= ((register_write && address[2:0] == 3'd3) ? 4'd0 : status)
              | {cut, write_skip | read_skip, bad_length, unknown_packet};

      if (round_taken) begin
        rounds <= rounds + 32'd1;
      end
    end
  end

endmodule
