// ============================================================================
// async_fifo.sv          16 x 64 FIFO between two clocks
// ============================================================================

module async_fifo #(
  parameter int READ_STAGES = 1
) (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        write_clear,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic [4:0]  write_used,

  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        read_clear,
  input  logic        read_enable,
  output logic [63:0] read_data,
  output logic [4:0]  read_count
);

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Write pointer
  logic       write_fire;
  logic [4:0] write_pointer;
  logic [4:0] write_next;
  logic [4:0] write_gray;

  assign write_fire = write_enable & ~write_clear;
  assign write_next = write_clear ? 5'd0 : write_pointer + {4'd0, write_fire};

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end
  end

  // Storage words, one clock gate each
  logic [63:0] storage [16];

  for (genvar w = 0; w < 16; w++) begin : gen_word
    logic        word_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_fire && write_pointer[3:0] == 4'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[w] = word;
  end

  // Read pointer
  logic [4:0] read_pointer;
  logic [4:0] read_next;
  logic [4:0] read_gray;

  assign read_next = read_clear ? 5'd0 : read_pointer + {4'd0, read_enable};

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= to_gray(read_next);
    end
  end

  // Words are taken across the clocks only behind the synchronized write pointer.
  // The word reads as zero in reset, so the registers that take it need no reset gate of their own.
  always_comb begin
    read_data = '0;
    for (int w = 0; w < 16; w++) begin
      read_data |= {64{read_reset_n && read_pointer[3:0] == 4'(w)}} & storage[w];
    end
  end

  // Write pointer into the read clock
  logic [4:0] write_gray_synced;
  logic [4:0] write_seen [READ_STAGES];

  for (genvar i = 0; i < 5; i++) begin : gen_write_sync
    sync_cell u_sync (
      .clk     (read_clk),
      .reset_n (read_reset_n),
      .d       (write_gray[i]),
      .q       (write_gray_synced[i])
    );
  end

  // These stages keep the pointer at least as late as the reset status of the other side
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      for (int k = 0; k < READ_STAGES; k++) begin
        write_seen[k] <= '0;
      end
    end else begin
      write_seen[0] <= from_gray(write_gray_synced);
      for (int k = 1; k < READ_STAGES; k++) begin
        write_seen[k] <= write_seen[k - 1];
      end
    end
  end

  assign read_count = write_seen[READ_STAGES - 1] - read_pointer;

  // Read pointer into the write clock
  logic [4:0] read_gray_synced;
  logic [4:0] read_seen;

  for (genvar i = 0; i < 5; i++) begin : gen_read_sync
    sync_cell u_sync (
      .clk     (write_clk),
      .reset_n (write_reset_n),
      .d       (read_gray[i]),
      .q       (read_gray_synced[i])
    );
  end

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      read_seen <= '0;
    end else begin
      read_seen <= from_gray(read_gray_synced);
    end
  end

  assign write_used = write_pointer - read_seen;

endmodule
