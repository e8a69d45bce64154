// ============================================================================
// score_max_tree.sv          maximum of signed keys, lowest index wins
// ============================================================================

module score_max_tree #(
  parameter int COUNT      = 8,
  parameter int KEY_BITS   = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic [COUNT*KEY_BITS-1:0] keys,
  input  logic [COUNT-1:0]          valid,
  output logic [KEY_BITS-1:0]       best_key,
  output logic [INDEX_BITS-1:0]     best_index
);

  function automatic int tree_levels(int count);
    int levels;
    levels = 0;
    while ((1 << levels) < count) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(COUNT);
  localparam int WIDTH  = 1 << LEVELS;

  // Heap order: node n has children 2n and 2n+1, leaves sit at WIDTH..2*WIDTH-1
  logic signed [KEY_BITS-1:0] node_key   [1:2*WIDTH-1];
  logic [INDEX_BITS-1:0]      node_index [1:2*WIDTH-1];
  logic                       node_valid [1:2*WIDTH-1];

  // Leaves
  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    if (leaf < COUNT) begin : g_used
      assign node_key[WIDTH+leaf]   = keys[leaf*KEY_BITS +: KEY_BITS];
      assign node_index[WIDTH+leaf] = INDEX_BITS'(leaf);
      assign node_valid[WIDTH+leaf] = valid[leaf];
    end else begin : g_pad
      assign node_key[WIDTH+leaf]   = '0;
      assign node_index[WIDTH+leaf] = '0;
      assign node_valid[WIDTH+leaf] = 1'b0;
    end
  end

  // Inner nodes: the right (higher index) child wins only when strictly greater
  for (genvar node = 1; node < WIDTH; node++) begin : g_node
    logic right_wins;

    assign right_wins = node_valid[2*node+1] & (!node_valid[2*node] | (node_key[2*node+1] > node_key[2*node]));

    assign node_key[node]   = right_wins ? node_key[2*node+1] : node_key[2*node];
    assign node_index[node] = right_wins ? node_index[2*node+1] : node_index[2*node];
    assign node_valid[node] = node_valid[2*node] | node_valid[2*node+1];
  end

  assign best_key   = node_key[1];
  assign best_index = node_index[1];

endmodule
