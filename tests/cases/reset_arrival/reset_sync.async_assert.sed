# Distributed reset from a chain cleared straight from the pin
/^  sync_cell u_sync ($/,/^  );$/c\
  logic held_n;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      held_n   <= 1'b0;\
      synced_n <= 1'b0;\
    end else begin\
      held_n   <= 1'b1;\
      synced_n <= held_n;\
    end\
  end
