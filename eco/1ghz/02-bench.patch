--- a/model/mmu_model_pkg.sv
+++ b/model/mmu_model_pkg.sv
@@ -151,7 +151,7 @@
 
     // BLOCK_ID of the revision under test
     function bit [22:0] block_id();
-      return 23'h0B1011;
+      return 23'h0B1003;
     endfunction
 
     // Clear an error counter by a write taken at this edge. The counter is 0 from edge k+2, and an
