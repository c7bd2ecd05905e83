--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -53,7 +53,7 @@
   localparam int PAIR_W = $clog2(VC_COUNT);
   localparam int SUM_W = 18;
   localparam logic [14:0] BLOCK_NUMBER = 15'h0B10;
-  localparam logic [7:0] REVISION = 8'h05;
+  localparam logic [7:0] REVISION = 8'h06;
   localparam int POOL_DEFAULT = 4096;
   localparam int ALLOWANCE_DEFAULT = 32;
   localparam int PARTIAL_DEFAULT = 2 * LOSSLESS_VCS * 32;
