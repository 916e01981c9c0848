--- a/rtl/cgn_link.sv
+++ b/rtl/cgn_link.sv
@@ -101,8 +101,16 @@
         end
     end
 
+    // Zero the index pins unless this bank's lookup is launched. The bank
+    // shifts its macro enable by these bits even without a request, which
+    // reads X in simulation, and an idle bank's pins need not toggle. The
+    // gate follows the register, which the four links share.
+    logic [INDEX_BITS-1:0] launch_lookup_index;
+
+    assign bank_lookup_index = {INDEX_BITS{bank_lookup_valid}} & launch_lookup_index;
+
     always_ff @(posedge clk) begin
-        bank_lookup_index <= lookup_index;
+        launch_lookup_index <= lookup_index;
         bank_hairpin_index <= hairpin_index;
         bank_hairpin_sequence <= hairpin_sequence;
         bank_alloc_subscriber <= alloc_subscriber;
