--- a/rtl/mmu_bank_ctrl.sv
+++ b/rtl/mmu_bank_ctrl.sv
@@ -46,10 +46,10 @@
   output logic                             sram_enable,
   output logic                             sram_write,
   output logic [7:0]                       sram_address,
-  output logic [63:0]                      sram_write_data,
-  // Class and spare bits are written as 0 and never read
+  output logic [67:0]                      sram_write_data,
+  // Check bits and the last bit are written as 0 and never read
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [63:0]                      sram_read_data
+  input  logic [67:0]                      sram_read_data
   /* verilator lint_on UNUSEDSIGNAL */
 );
 
@@ -161,23 +161,10 @@
   assign blocked = 32'(write_count) >= BLOCK_LEVEL;
 
   // Bank access
-  descriptor_t write_word;
-
-  always_comb begin
-    write_word = '0;
-    {write_word.mark,
-     write_word.source_port,
-     write_word.charge,
-     write_word.next,
-     write_word.length,
-     write_word.pointer,
-     write_word.tag} = write_head_data;
-  end
-
   assign sram_enable = read_now || pop_grant || write_pop;
   assign sram_write = write_pop;
   assign sram_address = write_pop ? write_head_address : lookup_address;
-  assign sram_write_data = write_word;
+  assign sram_write_data = {9'd0, write_head_data};
 
   // Return stage: bank data or the forwarded queued write. The entry found
   // stays in place for the return cycle, because a read cycle pops nothing
@@ -204,9 +191,7 @@
   end
 
   // Stored fields of the word: mark to next, length and pointer, tag
-  assign return_data = forward ? forward_data : {sram_read_data[63:48],
-                                                 sram_read_data[44:15],
-                                                 sram_read_data[12:0]};
+  assign return_data = forward ? forward_data : sram_read_data[DATA_W-1:0];
   assign pop_return = return_pop;
 
   // A read and a pop never meet in one cycle
--- a/rtl/mmu_desc_store.sv
+++ b/rtl/mmu_desc_store.sv
@@ -302,8 +302,8 @@
     logic        sram_enable;
     logic        sram_write;
     logic [7:0]  sram_address;
-    logic [63:0] sram_write_data;
-    logic [63:0] sram_read_data;
+    logic [67:0] sram_write_data;
+    logic [67:0] sram_read_data;
 
     mmu_bank_ctrl #(
       .BANK  (b),
@@ -337,7 +337,7 @@
       .sram_read_data    (sram_read_data)
     );
 
-    mmu_sram_sp_256x64 u_sram (
+    mmu_sram_sp_256x68 u_sram (
       .clk       (clk),
       .enable    (sram_enable),
       .write     (sram_write),
--- a/design.json
+++ b/design.json
@@ -2,7 +2,7 @@
   "top": "balingen_mmu",
   "files": [
     "rtl/mmu_pkg.sv",
-    "rtl/mmu_sram_sp_256x64.sv",
+    "rtl/mmu_sram_sp_256x68.sv",
     "rtl/mmu_sram_2p_32x46.sv",
     "rtl/mmu_clock_gate.sv",
     "rtl/mmu_revision_bit.sv",
@@ -60,7 +60,7 @@
   },
   "spec": "doc/interface.rst",
   "model": "model/mmu_model_pkg.sv",
-  "macros": ["fakeram_256x64", "fakeregfile_32x46"],
+  "macros": ["fakeram7_256x34", "fakeregfile_32x46"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/balingen_mmu_func.sdc"]},
   "goal": {"figure": "bench_dequeue_per_kcycle", "claimed": null},
--- /dev/null
+++ b/rtl/mmu_sram_sp_256x68.sv
@@ -0,0 +1,31 @@
+// Descriptor bank of two half-row macros
+
+module mmu_sram_sp_256x68 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [7:0]  address,
+  input  logic [67:0] write_data,
+  output logic [67:0] read_data
+);
+
+  // Low half in the west macro, high half in the east one
+  fakeram7_256x34 u_west (
+    .clk     (clk),
+    .ce_in   (enable),
+    .we_in   (write),
+    .addr_in (address),
+    .wd_in   (write_data[33:0]),
+    .rd_out  (read_data[33:0])
+  );
+
+  fakeram7_256x34 u_east (
+    .clk     (clk),
+    .ce_in   (enable),
+    .we_in   (write),
+    .addr_in (address),
+    .wd_in   (write_data[67:34]),
+    .rd_out  (read_data[67:34])
+  );
+
+endmodule
