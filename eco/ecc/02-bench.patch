--- a/model/mmu_ecn_model_pkg.sv
+++ b/model/mmu_ecn_model_pkg.sv
@@ -179,7 +179,7 @@
     endfunction
 
     function bit [22:0] block_id();
-      return present ? 23'h0B1005 : 23'h0B1001;
+      return present ? 23'h0B1006 : 23'h0B1001;
     endfunction
 
   endclass
