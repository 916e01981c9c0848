--- a/rtl/cgn_top.sv
+++ b/rtl/cgn_top.sv
@@ -480,6 +480,15 @@
         );
     end
 
+    // LOOKUP INDEX CHECK
+    // A bank shifts its macro enable by these pins even without a request, so
+    // they must be zero while its lookup valid is low.
+    for (genvar bank = 0; bank < BANKS; bank++) begin : g_index_check
+        always @(posedge clk)
+            if (core_reset_n && !pin_lookup_valid[bank])
+                assert (pin_lookup_index[bank] == '0);
+    end
+
     // BANKS
     cgn_bank u_bank0 (
         .clk                     (clk),
