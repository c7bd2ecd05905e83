--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -49,7 +49,7 @@
   localparam int PAIR_W = $clog2(VC_COUNT);
   localparam int SUM_W = 18;
   localparam logic [14:0] BLOCK_NUMBER = 15'h0B10;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam int POOL_DEFAULT = 4096;
   localparam int ALLOWANCE_DEFAULT = 32;
   localparam int PARTIAL_DEFAULT = 2 * LOSSLESS_VCS * 32;
--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
+    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
     {"port": "mac_clk", "period_ns": 1.2412, "target_ns": 1.2412}
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
