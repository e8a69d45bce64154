// ============================================================================
// qdec_pkg.sv          sizes, table identifiers and packet fields
// ============================================================================

package qdec_pkg;

  // Code size
  localparam int QUBITS       = 400;
  localparam int CHECKS       = 192;
  localparam int GENERATORS   = 192;
  localparam int CHECK_WEIGHT = 7;
  localparam int GEN_WEIGHT   = 7;
  localparam int GEN_SLOTS    = 16;
  localparam int SUBSETS      = 63;

  // Decoder limits
  localparam int MAX_ITERATIONS = 10;
  localparam int MAX_FLIPS      = 24;

  // Number formats
  localparam int POST_BITS = 7;
  localparam int MSG_BITS  = 6;
  localparam int KEY_BITS  = 8;

  // Table identifiers
  localparam logic [3:0] TABLE_SCHEDULE    = 4'd0;
  localparam logic [3:0] TABLE_CHECK_LIST  = 4'd1;
  localparam logic [3:0] TABLE_QUBIT_MASK  = 4'd2;
  localparam logic [3:0] TABLE_CHECK_GENS  = 4'd3;
  localparam logic [3:0] TABLE_GEN_QUBITS  = 4'd4;
  localparam logic [3:0] TABLE_LANE_BASE   = 4'd8;
  localparam logic [3:0] TABLE_REGISTERS   = 4'd15;

  // Packet types
  localparam logic [3:0] PKT_SYNDROME    = 4'd1;
  localparam logic [3:0] PKT_WRITE       = 4'd2;
  localparam logic [3:0] PKT_READ        = 4'd3;
  localparam logic [3:0] PKT_CORRECTION  = 4'd8;
  localparam logic [3:0] PKT_RESPONSE    = 4'd9;

  // Stop reasons
  localparam logic [1:0] STOP_BP_ZERO    = 2'd0;
  localparam logic [1:0] STOP_SSF_ZERO   = 2'd1;
  localparam logic [1:0] STOP_NO_KEY     = 2'd2;
  localparam logic [1:0] STOP_FLIP_LIMIT = 2'd3;

  // Control register reset values
  localparam logic [5:0]  PRIOR_RESET = 6'd20;
  localparam logic [3:0]  NORM_RESET  = 4'd12;
  localparam logic [63:0] BLOCK_ID    = 64'h5144_4543_0001_0004;

  // Posterior storage: qubit to bank and entry
  function automatic int posterior_banks(int lanes);
    return CHECK_WEIGHT * lanes;
  endfunction

  function automatic int posterior_entries(int lanes);
    if (lanes == 4) begin
      return 16;
    end
    return (QUBITS + posterior_banks(lanes) - 1) / posterior_banks(lanes);
  endfunction

  function automatic int posterior_bank(int qubit, int lanes);
    if (lanes == 4) begin
      if (qubit < 256) begin
        return ((qubit / 16) + (qubit % 16)) % 16;
      end
      return 16 + (((qubit - 256) / 12) + ((qubit - 256) % 12)) % 12;
    end
    return qubit % posterior_banks(lanes);
  endfunction

  function automatic int posterior_entry(int qubit, int lanes);
    if (lanes == 4) begin
      if (qubit < 256) begin
        return qubit / 16;
      end
      return (qubit - 256) / 12;
    end
    return qubit / posterior_banks(lanes);
  endfunction

endpackage
