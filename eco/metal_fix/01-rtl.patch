diff --git a/rtl/balingen_mmu.sv b/rtl/balingen_mmu.sv
index 1f9f4e9..e1c088a 100644
--- a/rtl/balingen_mmu.sv
+++ b/rtl/balingen_mmu.sv
@@ -79,6 +79,8 @@ module balingen_mmu
   logic [1:0]                  rel_notice_charge;
   logic [CELLS_W-1:0]          rel_notice_cells;
   east_status_t                east_status;
+  logic                        clear_stale_releases;
+  logic                        clear_credit_errors;
 
   // ---------------------------------------------------------------------------
   // West units
@@ -222,6 +224,8 @@ module balingen_mmu
     .drop_read_data    (drop_read_data),
     .transmit_read_data(transmit_read_data),
     .east_status       (east_status),
+    .clear_stale_releases(clear_stale_releases),
+    .clear_credit_errors(clear_credit_errors),
     .rsp_valid         (rsp_valid),
     .rsp_data          (rsp_data)
   );
@@ -370,6 +374,7 @@ module balingen_mmu
     .free_valid               (free_valid),
     .free_index               (free_index),
     .free_port                (free_port),
+    .clear_stale_releases     (clear_stale_releases),
     .stale_releases           (stale_releases)
   );
 
@@ -400,6 +405,7 @@ module balingen_mmu
     .downstream_total         (downstream_total),
     .downstream_credit        (downstream_credit),
     .lossless_idle            (lossless_idle),
+    .clear_credit_errors      (clear_credit_errors),
     .stale_releases           (stale_releases),
     .east_status              (east_status)
   );
diff --git a/rtl/mmu_config.sv b/rtl/mmu_config.sv
index 3b51286..26fc107 100644
--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -34,6 +34,10 @@ module mmu_config
   input  logic [COUNTER_HALF_W-1:0]         transmit_read_data,
   input  east_status_t                      east_status,
 
+  // Clears of the east error counters, from a write at E1
+  output logic                              clear_stale_releases,
+  output logic                              clear_credit_errors,
+
   // Response port
   output logic                              rsp_valid,
   output logic [23:0]                       rsp_data
@@ -45,7 +49,7 @@ module mmu_config
   localparam int PAIR_W = $clog2(VC_COUNT);
   localparam int SUM_W = 18;
   localparam logic [14:0] BLOCK_NUMBER = 15'h0B10;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h11;
   localparam int POOL_DEFAULT = 4096;
   localparam int ALLOWANCE_DEFAULT = 32;
   localparam int PARTIAL_DEFAULT = 2 * LOSSLESS_VCS * 32;
@@ -65,6 +69,8 @@ module mmu_config
   logic              write_reserve;
   logic              write_headroom;
   logic              write_credit_init;
+  logic              clear_lossless_overruns;
+  logic              clear_malformed;
 
   assign pair = PAIR_W'(32'(e1_address[4:3]) * LOSSLESS_VCS + 32'(e1_address[2:0]));
   assign vc_listed = 32'(e1_address[2:0]) < LOSSLESS_VCS;
@@ -78,6 +84,12 @@ module mmu_config
   assign write_reserve = e1_config_write && e1_address[11:5] == 7'h02 && vc_listed;
   assign write_headroom = e1_config_write && e1_address[11:5] == 7'h04 && vc_listed;
 
+  // A write to an error counter's address clears it at the next edge
+  assign clear_lossless_overruns = e1_config_write && e1_address == 12'h004;
+  assign clear_stale_releases = e1_config_write && e1_address == 12'h005;
+  assign clear_malformed = e1_config_write && e1_address == 12'h006;
+  assign clear_credit_errors = e1_config_write && e1_address == 12'h007;
+
   // ---------------------------------------------------------------------------
   // Registers, each behind its own clock gate
 
@@ -349,19 +361,25 @@ module mmu_config
   end
 
   // ---------------------------------------------------------------------------
-  // Error counters, as of the decision slot
+  // Error counters, as of the decision slot. A clear wins over a count.
 
   logic [15:0] lossless_overruns;
   logic [15:0] malformed_count;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || clear_lossless_overruns) begin
       lossless_overruns <= '0;
-      malformed_count <= '0;
     end else begin
       if (decision_overrun && lossless_overruns != 16'hFFFF) begin
         lossless_overruns <= lossless_overruns + 16'd1;
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_malformed) begin
+      malformed_count <= '0;
+    end else begin
       if (e2_malformed && malformed_count != 16'hFFFF) begin
         malformed_count <= malformed_count + 16'd1;
       end
diff --git a/rtl/mmu_credit.sv b/rtl/mmu_credit.sv
index 844296e..9197952 100644
--- a/rtl/mmu_credit.sv
+++ b/rtl/mmu_credit.sv
@@ -40,6 +40,9 @@ module mmu_credit
   input  logic [VC_COUNT-1:0][CREDIT_W-1:0]      downstream_credit,
   input  logic [PORTS-1:0]                       lossless_idle,
 
+  // Clear of the credit error count, from a write at E1
+  input  logic                                   clear_credit_errors,
+
   input  logic [15:0]                            stale_releases,
   output east_status_t                           east_status
 );
@@ -298,10 +301,17 @@ module mmu_credit
     if (!core_rst_n) begin
       downstream_total_valid <= 1'b0;
       downstream_clear <= '0;
-      credit_errors <= '0;
     end else begin
       downstream_total_valid <= take_total;
       downstream_clear <= acknowledged;
+    end
+  end
+
+  // Credit errors; a clear wins over a count
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n || clear_credit_errors) begin
+      credit_errors <= '0;
+    end else begin
       if (credit_error && credit_errors != '1) begin
         credit_errors <= credit_errors + 16'd1;
       end
diff --git a/rtl/mmu_egress.sv b/rtl/mmu_egress.sv
index e3d432a..94e39d7 100644
--- a/rtl/mmu_egress.sv
+++ b/rtl/mmu_egress.sv
@@ -38,6 +38,8 @@ module mmu_egress
   output logic [INDEX_W-1:0]    free_index,
   output logic [PORT_W-1:0]     free_port,
 
+  // Clear of the stale-release count, from a write at E1
+  input  logic                  clear_stale_releases,
   output logic [15:0]           stale_releases
 );
 
@@ -198,10 +200,17 @@ module mmu_egress
     if (!rst_n) begin
       rel_notice_valid <= 1'b0;
       free_valid <= 1'b0;
-      stale_releases <= '0;
     end else begin
       rel_notice_valid <= release_ok;
       free_valid <= release_ok;
+    end
+  end
+
+  // Stale releases; a clear wins over a count
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_stale_releases) begin
+      stale_releases <= '0;
+    end else begin
       if (reset_tail) begin
         stale_releases <= 16'(release_stale) + 16'(release_before);
       end else if (release_stale && stale_releases != '1) begin
