// ============================================================================
// bp_syndrome.sv          round syndrome, later the residual syndrome
// ============================================================================

module bp_syndrome
  import qdec_pkg::*;
#(
  parameter  int LANES      = 4,
  localparam int INDEX_BITS = 8
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        load,
  input  logic [CHECKS-1:0]           load_value,

  input  logic [LANES*INDEX_BITS-1:0] read_check,
  output logic [LANES-1:0]            read_bit,

  input  logic                        write,
  input  logic [LANES*INDEX_BITS-1:0] write_check,
  input  logic [LANES-1:0]            write_bit,

  output logic [CHECKS-1:0]           bits
);

  // Lookups
  always_comb begin
    read_bit = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHECKS; c++) begin
        if (read_check[l*INDEX_BITS +: INDEX_BITS] == INDEX_BITS'(c)) begin
          read_bit[l] = read_bit[l] | bits[c];
        end
      end
    end
  end

  // Clocked only on a load, a residual write or a reset, so the write
  // branch below needs no condition of its own
  logic bits_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load || write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  // Residual bits of the final pass replace the syndrome bits check by check
  always_ff @(posedge bits_clk) begin
    if (!reset_n) begin
      bits <= '0;
    end else if (load) begin
      bits <= load_value;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CHECKS; c++) begin
          if (write_check[l*INDEX_BITS +: INDEX_BITS] == INDEX_BITS'(c)) begin
            bits[c] <= write_bit[l];
          end
        end
      end
    end
  end

endmodule
