--- a/tb/qdec_tb.sv
+++ b/tb/qdec_tb.sv
@@ -87,7 +87,6 @@
     int          length;
     bit          bypass;
     bit          optional;
-    bit          conflict;
     int          id;
     int          build;
     int          index;
@@ -392,7 +391,6 @@
     packet.length   = 0;
     packet.bypass   = 1'b0;
     packet.optional = 1'b0;
-    packet.conflict = 1'b0;
     packet.id       = next_expect_id++;
     packet.build    = build;
     packet.index    = 0;
@@ -411,7 +409,6 @@
         for (int i = 0; i < 8; i++) begin
           packet.word[i] = answers_mem[8 * staged.index + i];
         end
-        packet.conflict = packet.word[0][6];
       end else begin
         for (int i = 0; i < 8; i++) begin
           packet.word[i] = '0;
@@ -452,39 +449,6 @@
     return 1'b1;
   endfunction
 
-  // A round whose schedule reads one bank twice has open counts and correction bits, but its
-  // fixed fields, the relations between its status fields and its unused qubit bits are defined
-  function automatic bit conflict_matches(input packet_t expected);
-    logic [63:0] status;
-    int          iterations;
-    int          flips;
-    int          weight;
-    int          stop;
-    bit          valid;
-    if (rx_count < 1) begin
-      return 1'b1;
-    end
-    status     = rx_word[0];
-    iterations = int'(status[39:32]);
-    flips      = int'(status[31:24]);
-    weight     = int'(status[23:16]);
-    stop       = int'(status[1:0]);
-    valid      = status[63:48] == expected.word[0][63:48] && status[47:40] == 8'h0 && status[15:7] == 9'h0 &&
-                 status[6] && status[3:2] == 2'b00;
-    valid      = valid && iterations >= 1 && iterations <= 10 && flips <= 24;
-    valid      = valid && status[5] == (weight != 0) && status[4] == (stop == 0);
-    case (stop)
-      0:       valid = valid && flips == 0 && weight == 0;
-      1:       valid = valid && flips >= 1 && weight == 0;
-      2:       valid = valid && weight != 0;
-      default: valid = valid && flips == 24 && weight != 0;
-    endcase
-    if (rx_count == 8) begin
-      valid = valid && rx_word[7][63:16] == 48'h0;
-    end
-    return valid;
-  endfunction
-
   function automatic bit packet_matches(input packet_t expected, input bit cut);
     if (!cut && rx_count != expected.length) begin
       return 1'b0;
@@ -495,9 +459,6 @@
     if (expected.bypass) begin
       return bypass_matches(expected);
     end
-    if (expected.conflict) begin
-      return conflict_matches(expected);
-    end
     for (int i = 0; i < rx_count; i++) begin
       if (rx_word[i] != expected.word[i]) begin
         return 1'b0;
@@ -1376,17 +1337,19 @@
     run_workload("x_spacing", "short");
   endtask
 
+  // Every round of the set is refused, so each answer is compared word for word
   task automatic test_conflict();
-    int flagged = 0;
+    int refused = 0;
     configure("x_conflict", "config.hex");
     load_rounds("x_conflict", "short");
     for (int r = 0; r < round_count; r++) begin
       if (answers_mem[8 * r][6]) begin
-        flagged++;
+        refused++;
       end
     end
-    if (flagged == 0) begin
-      fail("x_conflict/short expects no round with the bank conflict bit");
+    if (refused != round_count) begin
+      fail($sformatf("x_conflict/short expects the bank conflict bit in %0d of %0d rounds", refused,
+                     round_count));
     end
     run_workload("x_conflict", "short");
   endtask
