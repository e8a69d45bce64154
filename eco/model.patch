--- a/model/decoder.py
+++ b/model/decoder.py
@@ -8,6 +8,11 @@
 residual syndrome is not zero. The model counts BP iterations, flips,
 candidate evaluations (the seed of 192 plus every re-score burst) and the
 stop reason, and packs the correction packet as the block sends it.
+
+A schedule that addresses one bank twice in a step is a configuration error,
+and the block refuses every round decoded with it. The model answers such a
+round with the tag and status bit 6, and with every other status field and
+every correction bit zero.
 """
 
 import numpy
@@ -262,6 +267,8 @@
     def decode(self, syndrome, prior, norm):
         result = Result()
         result.conflict = self.conflict
+        if self.conflict:
+            return result
         hard, residual = self.belief_propagation(syndrome, prior, norm, result)
         result.hard = hard
         result.bp_residual = residual
--- a/model/generate.py
+++ b/model/generate.py
@@ -237,7 +237,11 @@
 def replay(pool, name, rounds):
     """The same errors decoded with another table set."""
     jobs = [(name, item["seed"], item["weight"], PRIOR, NORM, ("lowest", "lowest")) for item in rounds]
-    return run_all(pool, jobs)
+    replayed = run_all(pool, jobs)
+    for item in replayed:
+        if item["result"].conflict:
+            item["note"] = "refused, bank conflict"
+    return replayed
 
 
 def sustained(pool, name, base, worst_count, search, weights):
@@ -506,9 +510,9 @@
 ``config_saturation.hex``, every other workload after its folder's ``config.hex``.
 ``read_expected.hex`` assumes that the requests follow ``config.hex`` after a core reset,
 before any syndrome round, so the register ROUNDS reads 0 and STATUS reads 0.
-The rounds of ``x_conflict`` are decoded as if the doubled bank reads were done one after
-the other, and every status word has bit 6 set. The block decodes such rounds otherwise, so the
-testbench compares only what the interface datasheet defines for a round with a bank conflict.
+The schedule of ``x_conflict`` reads one bank twice in a step, so the block refuses every round
+of it. Each answer has the tag and status bit 6 set, every other status field and every correction
+bit zero, and the testbench compares every word.
 The folder ``x_triple`` is described in its own ``README.rst``.
 """
 
