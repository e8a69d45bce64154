--- a/rtl/flip_sequencer.sv
+++ b/rtl/flip_sequencer.sv
@@ -472,7 +472,7 @@
   logic        syndrome_clk;
 
   assign load      = accept | !reset_n;
-  assign load_kept = reset_n & !ho_error;
+  assign load_kept = reset_n & !ho_error & !ho_conflict;
 
   // One clock gate per group of 16 qubits, so a flip needs only the low
   // index inside the group
@@ -643,7 +643,7 @@
       weight       <= '0;
     end else if (accept) begin
       tag          <= ho_tag;
-      iterations   <= ho_error ? 4'd0 : ho_iterations;
+      iterations   <= (ho_error || ho_conflict) ? 4'd0 : ho_iterations;
       conflict     <= ho_conflict;
       error        <= ho_error;
       bp_converged <= 1'b0;
@@ -653,7 +653,7 @@
     end else begin
       case (state)
         START: begin
-          bp_converged <= !error & syndrome_clear;
+          bp_converged <= !error & !conflict & syndrome_clear;
         end
         WINNER: begin
           if (!key_positive) begin
