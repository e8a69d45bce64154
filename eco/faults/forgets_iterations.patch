Deliberate test bug: the release 1.2 change of rtl/flip_sequencer.sv without its iterations line,
so a refused round still reports the BP iterations. make eco-bench-fault must see it fail.

--- a/rtl/flip_sequencer.sv
+++ b/rtl/flip_sequencer.sv
@@ -472,7 +472,7 @@
   logic        syndrome_clk;
 
   assign load      = accept | !reset_n;
-  assign load_kept = reset_n & !ho_error;
+  assign load_kept = reset_n & !ho_error & !ho_conflict;
 
   // One clock gate per group of 16 qubits, so a flip needs only the low
   // index inside the group
@@ -653,7 +653,7 @@
     end else begin
       case (state)
         START: begin
-          bp_converged <= !error & syndrome_clear;
+          bp_converged <= !error & !conflict & syndrome_clear;
         end
         WINNER: begin
           if (!key_positive) begin
