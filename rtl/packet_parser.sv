// ============================================================================
// packet_parser.sv          ingress packets to rounds and table accesses
// ============================================================================

module packet_parser
  import qdec_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic [63:0]  fifo_data,
  input  logic [4:0]   fifo_count,
  output logic         fifo_read,
  output logic         fifo_clear,

  output logic         round_valid,
  input  logic         round_ready,
  output logic [191:0] round_syndrome,
  output logic [7:0]   round_tag,
  output logic         round_taken,

  output logic [3:0]   packet_table,
  output logic [15:0]  packet_address,
  output logic [15:0]  packet_count,
  output logic [2:0]   entry_words,
  output logic         packet_start,
  output logic         write_open,
  output logic         entry_valid,
  input  logic         entry_done,
  output logic         read_valid,
  input  logic         read_done,
  output logic         unknown_packet,
  output logic         bad_length,

  input  logic         capture,
  input  logic [63:0]  capture_data,
  output logic [255:0] packet_data
);

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    SKIP,
    ROUND_WORDS,
    ROUND_ISSUE,
    WRITE_WORDS,
    WRITE_ENTRY,
    READ
  } parse_state_t;

  parse_state_t state;
  logic [63:0]  header;
  logic [15:0]  words_left;
  logic [1:0]   slot;
  logic         read_after_skip;

  // Header fields
  logic [3:0]  packet_type;
  logic [15:0] packet_length;

  assign packet_type    = header[63:60];
  assign packet_table   = header[59:56];
  assign round_tag      = header[55:48];
  assign packet_address = header[47:32];
  assign packet_count   = header[31:16];
  assign packet_length  = header[15:0];

  // Words per entry of the addressed table
  always_comb begin
    if (packet_table == TABLE_SCHEDULE) begin
      entry_words = 3'd4;
    end else if (packet_table == TABLE_CHECK_LIST || packet_table == TABLE_QUBIT_MASK || packet_table == TABLE_CHECK_GENS) begin
      entry_words = 3'd2;
    end else begin
      entry_words = 3'd1;
    end
  end

  // Word requests
  logic word_available;
  logic partial_entry;
  logic want_word;
  logic take_header;
  logic take_data;

  assign word_available = fifo_count != 5'd0;
  assign partial_entry  = slot == 2'd0 && words_left < {13'd0, entry_words};

  always_comb begin
    case (state)
      HEADER:      want_word = 1'b1;
      SKIP:        want_word = words_left != 16'd0;
      ROUND_WORDS: want_word = 1'b1;
      WRITE_WORDS: want_word = words_left != 16'd0 && !partial_entry;
      default:     want_word = 1'b0;
    endcase
  end

  assign fifo_read   = want_word & word_available & ~flush;
  assign fifo_clear  = flush;
  assign take_header = fifo_read && state == HEADER;
  assign take_data   = fifo_read && (state == ROUND_WORDS || state == WRITE_WORDS);

  // Outputs to the stages and the configuration engine
  assign round_valid  = state == ROUND_ISSUE && !flush;
  assign round_taken  = round_valid & round_ready;
  assign packet_start = state == DECODE && (packet_type == PKT_WRITE || packet_type == PKT_READ);
  assign write_open   = (state == DECODE && packet_type == PKT_WRITE) || state == WRITE_WORDS || state == WRITE_ENTRY;
  assign entry_valid  = state == WRITE_ENTRY && !flush;
  assign read_valid   = state == READ && !flush;

  always_comb begin
    unknown_packet = 1'b0;
    bad_length     = 1'b0;
    if (flush) begin
      unknown_packet = 1'b0;
    end else if (state == DECODE) begin
      if (packet_type == PKT_SYNDROME) begin
        bad_length = packet_length != 16'd3;
      end else if (packet_type == PKT_READ) begin
        bad_length = packet_length != 16'd0;
      end else if (packet_type != PKT_WRITE) begin
        unknown_packet = 1'b1;
      end
    end else if (state == WRITE_WORDS && words_left != 16'd0 && partial_entry) begin
      bad_length = 1'b1;
    end
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= HEADER;
      words_left      <= '0;
      slot            <= '0;
      read_after_skip <= 1'b0;
    end else if (flush) begin
      state           <= HEADER;
      words_left      <= '0;
      slot            <= '0;
      read_after_skip <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (take_header) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          words_left      <= packet_length;
          slot            <= '0;
          read_after_skip <= packet_type == PKT_READ;
          if (packet_type == PKT_SYNDROME && packet_length == 16'd3) begin
            state <= ROUND_WORDS;
          end else if (packet_type == PKT_WRITE) begin
            state <= WRITE_WORDS;
          end else if (packet_type == PKT_READ && packet_length == 16'd0) begin
            state <= READ;
          end else begin
            state <= SKIP;
          end
        end

        SKIP: begin
          if (fifo_read) begin
            words_left <= words_left - 16'd1;
          end else if (words_left == 16'd0) begin
            state <= parse_state_t'(read_after_skip ? READ : HEADER);
          end
        end

        ROUND_WORDS: begin
          if (fifo_read) begin
            slot <= slot + 2'd1;
            if (slot == 2'd2) begin
              state <= ROUND_ISSUE;
            end
          end
        end

        ROUND_ISSUE: begin
          if (round_ready) begin
            state <= HEADER;
          end
        end

        WRITE_WORDS: begin
          if (words_left == 16'd0) begin
            state <= HEADER;
          end else if (partial_entry) begin
            state <= SKIP;
          end else if (fifo_read) begin
            words_left <= words_left - 16'd1;
            if ({1'b0, slot} == entry_words - 3'd1) begin
              slot  <= '0;
              state <= WRITE_ENTRY;
            end else begin
              slot <= slot + 2'd1;
            end
          end
        end

        WRITE_ENTRY: begin
          if (entry_done) begin
            state <= WRITE_WORDS;
          end
        end

        READ: begin
          if (read_done) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // Header register
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_header | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (!reset_n) begin
      header <= '0;
    end else begin
      header <= fifo_data;
    end
  end

  // Data words of a round or a table entry; word 0 also takes read data
  for (genvar w = 0; w < 4; w++) begin : gen_data
    logic        word_clk;
    logic        load;
    logic [63:0] word;

    if (w == 0) begin : gen_capture
      assign load = (take_data && slot == 2'd0) || capture;
    end else begin : gen_plain
      assign load = take_data && slot == w;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!reset_n) begin
        word <= '0;
      end else if (w == 0 && capture) begin
        word <= capture_data;
      end else begin
        word <= fifo_data;
      end
    end

    assign packet_data[64 * w +: 64] = word;
  end

  assign round_syndrome = packet_data[191:0];

endmodule
