diff --git a/design.json b/design.json
index 5158cb3..0683d27 100644
--- a/design.json
+++ b/design.json
@@ -25,6 +25,7 @@
     "rtl/mmu_admission.sv",
     "rtl/mmu_config_register.sv",
     "rtl/mmu_config.sv",
+    "rtl/mmu_ecn.sv",
     "rtl/mmu_statistics.sv",
     "rtl/balingen_mmu.sv"
   ],
diff --git a/rtl/balingen_mmu.sv b/rtl/balingen_mmu.sv
index e1c088a..95de140 100644
--- a/rtl/balingen_mmu.sv
+++ b/rtl/balingen_mmu.sv
@@ -105,7 +105,7 @@ module balingen_mmu
   logic [TAG_W-1:0]              e1_tag;
   logic [REQUEST_ID_W-1:0]       e1_request_id;
   logic [CONFIG_ADDR_W-1:0]      e1_address;
-  logic [LENGTH_W-1:0]           e1_data;
+  logic [15:0]                   e1_data;
 
   logic [CLASSES-1:0][2:0]       class_exponent;
   logic [VC_COUNT-1:0][11:0]     vc_reserve;
@@ -116,7 +116,11 @@ module balingen_mmu
   logic [2:0]                    decision_reason;
   logic [1:0]                    decision_charge;
   logic                          decision_overrun;
+  logic [12:0]                   decision_depth;
   logic [12:0]                   west_read_data;
+  logic                          ecn_mark;
+  logic [15:0]                   ecn_read_data;
+  logic [15:0]                   ecn_marked;
   logic                          drop_valid;
   logic [QUEUE_W-1:0]            drop_queue;
   logic [LENGTH_W-1:0]           drop_bytes;
@@ -185,10 +189,12 @@ module balingen_mmu
     .rel_notice_class      (rel_notice_class),
     .rel_notice_charge     (rel_notice_charge),
     .rel_notice_cells      (rel_notice_cells),
+    .ecn_mark              (ecn_mark),
     .decision_admit        (decision_admit),
     .decision_reason       (decision_reason),
     .decision_charge       (decision_charge),
     .decision_overrun      (decision_overrun),
+    .decision_depth        (decision_depth),
     .read_data             (west_read_data),
     .enq_post_valid        (enq_post_valid),
     .enq_post_queue        (enq_post_queue),
@@ -210,7 +216,7 @@ module balingen_mmu
     .e1_config_read    (e1_config_read),
     .e1_request_id     (e1_request_id),
     .e1_address        (e1_address),
-    .e1_data           (e1_data),
+    .e1_data           (e1_data[LENGTH_W-1:0]),
     .class_exponent    (class_exponent),
     .vc_reserve        (vc_reserve),
     .limit_cells       (limit_cells),
@@ -226,10 +232,30 @@ module balingen_mmu
     .east_status       (east_status),
     .clear_stale_releases(clear_stale_releases),
     .clear_credit_errors(clear_credit_errors),
+    .ecn_read_data     (ecn_read_data),
+    .ecn_marked        (ecn_marked),
     .rsp_valid         (rsp_valid),
     .rsp_data          (rsp_data)
   );
 
+  // ECN marking beside the decision
+  mmu_ecn u_ecn (
+    .clk            (core_clk),
+    .rst_n          (core_rst_n_sync),
+    .scan_en        (scan_en),
+    .e1_packet      (e1_packet),
+    .e1_config_write(e1_config_write),
+    .e1_class       (e1_class),
+    .e1_address     (e1_address),
+    .e1_data        (e1_data),
+    .decision_depth (decision_depth),
+    .mark           (ecn_mark),
+    .enq_post_valid (enq_post_valid),
+    .enq_post_mark  (enq_post_descriptor.mark),
+    .read_data      (ecn_read_data),
+    .marked         (ecn_marked)
+  );
+
   // Drop counters, south-west, fed at E3
   mmu_statistics u_drop_stats (
     .clk         (core_clk),
diff --git a/rtl/mmu_admission.sv b/rtl/mmu_admission.sv
index cf42d7a..04e6623 100644
--- a/rtl/mmu_admission.sv
+++ b/rtl/mmu_admission.sv
@@ -39,11 +39,15 @@ module mmu_admission
   input  logic [1:0]                        rel_notice_charge,
   input  logic [CELLS_W-1:0]                rel_notice_cells,
 
+  // ECN mark of the packet at E2
+  input  logic                              ecn_mark,
+
   // Decision at E2
   output logic                              decision_admit,
   output logic [2:0]                        decision_reason,
   output logic [1:0]                        decision_charge,
   output logic                              decision_overrun,
+  output logic [12:0]                       decision_depth,
   output logic [12:0]                       read_data,
 
   // Post and drop at E3
@@ -235,6 +239,7 @@ module mmu_admission
   assign decision_admit = admit;
   assign decision_charge = charge_reserve ? CHARGE_RESERVE : (charge_headroom ? CHARGE_HEADROOM : CHARGE_SHARED);
   assign decision_overrun = e2_packet && e2_lossless && !fits_headroom;
+  assign decision_depth = current_depth;
 
   // Build both outcomes of each counter, then pick by the decision
   logic [12:0]              depth_kept;
@@ -499,7 +504,7 @@ module mmu_admission
 
   always_ff @(posedge post_clk) begin
     enq_post_queue <= e2_queue;
-    enq_post_descriptor.mark <= 1'b0;
+    enq_post_descriptor.mark <= ecn_mark;
     enq_post_descriptor.source_port <= e2_source_port;
     enq_post_descriptor.charge <= decision_charge;
     enq_post_descriptor.next <= '0;
diff --git a/rtl/mmu_bank_ctrl.sv b/rtl/mmu_bank_ctrl.sv
index 870161b..f309428 100644
--- a/rtl/mmu_bank_ctrl.sv
+++ b/rtl/mmu_bank_ctrl.sv
@@ -7,7 +7,7 @@ module mmu_bank_ctrl
   parameter int WRITE_DEPTH = 4,
   parameter int BLOCK_LEVEL = 3,
   parameter int URGENT_LEVEL = 3,
-  parameter int DATA_W = 58
+  parameter int DATA_W = 59
 ) (
   input  logic                             clk,
   input  logic                             rst_n,
@@ -47,7 +47,7 @@ module mmu_bank_ctrl
   output logic                             sram_write,
   output logic [7:0]                       sram_address,
   output logic [63:0]                      sram_write_data,
-  // Mark, class and spare bits are written as 0 and never read
+  // Class and spare bits are written as 0 and never read
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0]                      sram_read_data
   /* verilator lint_on UNUSEDSIGNAL */
@@ -99,7 +99,7 @@ module mmu_bank_ctrl
     .pop_address    (pop_address),
     .pop_grant      (pop_grant),
     .pop_return     (pop_return),
-    .pop_next       (return_data[DATA_W-5 -: 8]),
+    .pop_next       (return_data[DATA_W-6 -: 8]),
     .link_valid     (link_valid),
     .link_address   (link_address),
     .link_next      (link_next)
@@ -118,7 +118,7 @@ module mmu_bank_ctrl
   logic [DATA_W-1:0]  link_data;
 
   // A link word carries only the next index
-  assign link_data = {4'd0, link_next, 3'(BANK), (DATA_W - 15)'(0)};
+  assign link_data = {5'd0, link_next, 3'(BANK), (DATA_W - 16)'(0)};
 
   mmu_write_queue #(
     .DEPTH    (WRITE_DEPTH),
@@ -165,7 +165,8 @@ module mmu_bank_ctrl
 
   always_comb begin
     write_word = '0;
-    {write_word.source_port,
+    {write_word.mark,
+     write_word.source_port,
      write_word.charge,
      write_word.next,
      write_word.length,
@@ -202,8 +203,8 @@ module mmu_bank_ctrl
     forward_entry <= lookup_entry;
   end
 
-  // Stored fields of the word: source port to next, length and pointer, tag
-  assign return_data = forward ? forward_data : {sram_read_data[62:48],
+  // Stored fields of the word: mark to next, length and pointer, tag
+  assign return_data = forward ? forward_data : {sram_read_data[63:48],
                                                  sram_read_data[44:15],
                                                  sram_read_data[12:0]};
   assign pop_return = return_pop;
diff --git a/rtl/mmu_config.sv b/rtl/mmu_config.sv
index 26fc107..b216162 100644
--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -38,6 +38,10 @@ module mmu_config
   output logic                              clear_stale_releases,
   output logic                              clear_credit_errors,
 
+  // ECN registers at E1 and the marked count at E2
+  input  logic [15:0]                       ecn_read_data,
+  input  logic [15:0]                       ecn_marked,
+
   // Response port
   output logic                              rsp_valid,
   output logic [23:0]                       rsp_data
@@ -49,7 +53,7 @@ module mmu_config
   localparam int PAIR_W = $clog2(VC_COUNT);
   localparam int SUM_W = 18;
   localparam logic [14:0] BLOCK_NUMBER = 15'h0B10;
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam int POOL_DEFAULT = 4096;
   localparam int ALLOWANCE_DEFAULT = 32;
   localparam int PARTIAL_DEFAULT = 2 * LOSSLESS_VCS * 32;
@@ -308,6 +312,9 @@ module mmu_config
         preselect = 23'(east_status.upstream_total[pair]);
       end
     end
+    if (e1_address[11:5] == 7'h18) begin
+      preselect = 23'(ecn_read_data);
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -318,6 +325,7 @@ module mmu_config
   logic                    e2_malformed;
   logic                    e2_from_overruns;
   logic                    e2_from_malformed;
+  logic                    e2_from_marked;
   logic                    e2_from_west;
   logic                    e2_from_drop;
   logic                    e2_from_transmit;
@@ -332,6 +340,7 @@ module mmu_config
       e2_malformed <= 1'b0;
       e2_from_overruns <= 1'b0;
       e2_from_malformed <= 1'b0;
+      e2_from_marked <= 1'b0;
       e2_from_west <= 1'b0;
       e2_from_drop <= 1'b0;
       e2_from_transmit <= 1'b0;
@@ -342,7 +351,8 @@ module mmu_config
       e2_malformed <= e1_malformed;
       e2_from_overruns <= e1_config_read && e1_address == 12'h004;
       e2_from_malformed <= e1_config_read && e1_address == 12'h006;
-      e2_from_west <= e1_config_read && e1_address[11:9] == 3'b001;
+      e2_from_marked <= e1_config_read && e1_address == 12'h319;
+      e2_from_west <= e1_config_read && e1_address[11:8] == 4'h2;
       e2_from_drop <= e1_config_read && e1_address[11:6] == 6'h04;
       e2_from_transmit <= e1_config_read && e1_address[11:6] == 6'h05;
       e2_preselect <= e1_config_read ? preselect : '0;
@@ -402,6 +412,9 @@ module mmu_config
     if (e2_from_malformed) begin
       read_value = 23'(malformed_count);
     end
+    if (e2_from_marked) begin
+      read_value = 23'(ecn_marked);
+    end
     if (e2_from_west) begin
       read_value = 23'(west_read_data);
     end
diff --git a/rtl/mmu_desc_store.sv b/rtl/mmu_desc_store.sv
index 186fc0c..ba319b4 100644
--- a/rtl/mmu_desc_store.sv
+++ b/rtl/mmu_desc_store.sv
@@ -14,7 +14,7 @@ module mmu_desc_store
   // Admitted packets from the west
   input  logic                  enq_post_valid,
   input  logic [QUEUE_W-1:0]    enq_post_queue,
-  // Class, mark and spare are not stored: the queue gives the class
+  // Class and spare are not stored: the queue gives the class
   /* verilator lint_off UNUSEDSIGNAL */
   input  descriptor_t           enq_post_descriptor,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -39,7 +39,7 @@ module mmu_desc_store
   input  logic [INDEX_W-1:0]    free_index
 );
 
-  localparam int DATA_W = 58;
+  localparam int DATA_W = 59;
   localparam int POST_W = 3 + 8 + DATA_W + QUEUE_W;
   localparam int POST_COUNT_W = $clog2(POST_DEPTH + 1);
 
@@ -129,7 +129,8 @@ module mmu_desc_store
     post_bank <= tail_bank;
     post_address <= tail_now[10:3];
     post_queue <= enq_post_queue;
-    post_data <= {enq_post_descriptor.source_port,
+    post_data <= {enq_post_descriptor.mark,
+                  enq_post_descriptor.source_port,
                   enq_post_descriptor.charge,
                   placeholder,
                   enq_post_descriptor.length,
@@ -364,7 +365,8 @@ module mmu_desc_store
 
   always_comb begin
     refill_return_descriptor = '0;
-    {refill_return_descriptor.source_port,
+    {refill_return_descriptor.mark,
+     refill_return_descriptor.source_port,
      refill_return_descriptor.charge,
      refill_return_descriptor.next,
      refill_return_descriptor.length,
diff --git a/rtl/mmu_ecn.sv b/rtl/mmu_ecn.sv
new file mode 100644
index 0000000..5cdc79e
--- /dev/null
+++ b/rtl/mmu_ecn.sv
@@ -0,0 +1,239 @@
+// ECN marking
+
+module mmu_ecn
+  import mmu_pkg::*;
+(
+  input  logic                              clk,
+  input  logic                              rst_n,
+  input  logic                              scan_en,
+
+  // Request at E1
+  input  logic                              e1_packet,
+  input  logic                              e1_config_write,
+  input  logic [CLASS_W-1:0]                e1_class,
+  input  logic [CONFIG_ADDR_W-1:0]          e1_address,
+  input  logic [15:0]                       e1_data,
+
+  // Depth that the decision compares at E2, and the mark of the packet
+  input  logic [12:0]                       decision_depth,
+  output logic                              mark,
+
+  // Posted descriptor at E3
+  input  logic                              enq_post_valid,
+  input  logic                              enq_post_mark,
+
+  // Register read at E1, marked count at E2
+  output logic [15:0]                       read_data,
+  output logic [15:0]                       marked
+);
+
+  localparam int MIN_DEFAULT = 64;
+  localparam int MAX_DEFAULT = 512;
+  localparam int SLOPE_DEFAULT = 4480;
+  localparam logic [15:0] GENERATOR_SEED = 16'hACE1;
+
+  // ---------------------------------------------------------------------------
+  // Write decode at E1
+
+  logic write_min;
+  logic write_max;
+  logic write_slope;
+  logic write_enable;
+  logic clear_marked;
+
+  assign write_min = e1_config_write && e1_address[11:3] == 9'h060;
+  assign write_max = e1_config_write && e1_address[11:3] == 9'h061;
+  assign write_slope = e1_config_write && e1_address[11:3] == 9'h062;
+  assign write_enable = e1_config_write && e1_address == 12'h318;
+
+  // A write to ECN_MARKED's address clears it at the next edge
+  assign clear_marked = e1_config_write && e1_address == 12'h319;
+
+  // ---------------------------------------------------------------------------
+  // Registers, each behind its own clock gate
+
+  logic [CLASSES-1:0][12:0] ecn_min;
+  logic [CLASSES-1:0][12:0] ecn_max;
+  logic [CLASSES-1:0][15:0] ecn_slope;
+  logic [CLASSES-1:0]       ecn_enable;
+
+  for (genvar c = 0; c < CLASSES; c++) begin : g_class
+    mmu_config_register #(
+      .WIDTH  (13),
+      .DEFAULT(MIN_DEFAULT)
+    ) u_min (
+      .clk        (clk),
+      .rst_n      (rst_n),
+      .scan_en    (scan_en),
+      .write      (write_min && e1_address[2:0] == 3'(c)),
+      .write_data (e1_data[12:0]),
+      .value      (ecn_min[c])
+    );
+
+    mmu_config_register #(
+      .WIDTH  (13),
+      .DEFAULT(MAX_DEFAULT)
+    ) u_max (
+      .clk        (clk),
+      .rst_n      (rst_n),
+      .scan_en    (scan_en),
+      .write      (write_max && e1_address[2:0] == 3'(c)),
+      .write_data (e1_data[12:0]),
+      .value      (ecn_max[c])
+    );
+
+    mmu_config_register #(
+      .WIDTH  (16),
+      .DEFAULT(SLOPE_DEFAULT)
+    ) u_slope (
+      .clk        (clk),
+      .rst_n      (rst_n),
+      .scan_en    (scan_en),
+      .write      (write_slope && e1_address[2:0] == 3'(c)),
+      .write_data (e1_data),
+      .value      (ecn_slope[c])
+    );
+  end
+
+  mmu_config_register #(
+    .WIDTH  (CLASSES),
+    .DEFAULT('0)
+  ) u_enable (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .scan_en    (scan_en),
+    .write      (write_enable),
+    .write_data (e1_data[CLASSES-1:0]),
+    .value      (ecn_enable)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Random generator, eight steps for each decided packet
+
+  logic [15:0] generator;
+  logic [15:0] generator_next;
+  logic        generator_clk;
+
+  always_comb begin
+    generator_next = generator;
+    for (int step = 0; step < 8; step++) begin
+      generator_next = {generator_next[14:0],
+                        generator_next[15] ^ generator_next[13] ^ generator_next[12] ^ generator_next[10]};
+    end
+  end
+
+  mmu_clock_gate u_generator_gate (
+    .clk        (clk),
+    .enable     (e1_packet || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk  (generator_clk)
+  );
+
+  always_ff @(posedge generator_clk) begin
+    if (!rst_n) begin
+      generator <= GENERATOR_SEED;
+    end else begin
+      generator <= generator_next;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // E1 class select and ramp
+
+  logic [15:0] ramp;
+
+  // Scale the class's slope by the low byte of the generator
+  assign ramp = 16'((24'(ecn_slope[e1_class]) * 24'(generator[7:0])) >> 8);
+
+  // Register the class's thresholds and ramp for a packet
+  logic [12:0] e2_min;
+  logic [12:0] e2_max;
+  logic [15:0] e2_ramp;
+  logic        e2_enable;
+  logic        e2_clk;
+
+  mmu_clock_gate u_e2_gate (
+    .clk        (clk),
+    .enable     (e1_packet),
+    .test_enable(scan_en),
+    .gated_clk  (e2_clk)
+  );
+
+  always_ff @(posedge e2_clk) begin
+    e2_min <= ecn_min[e1_class];
+    e2_max <= ecn_max[e1_class];
+    e2_ramp <= ramp;
+    e2_enable <= ecn_enable[e1_class];
+  end
+
+  // ---------------------------------------------------------------------------
+  // E2 mark, from the registered depth. Only admitted packets are posted, so
+  // the mark takes no term of the decision and writes no loop register.
+
+  logic        at_min;
+  logic        at_max;
+  logic [12:0] above_min;
+  logic        above_ramp;
+
+  assign at_min = decision_depth >= e2_min;
+  assign at_max = decision_depth >= e2_max;
+  assign above_min = decision_depth - e2_min;
+  assign above_ramp = 16'(above_min) > e2_ramp;
+  assign mark = e2_enable && at_min && (at_max || above_ramp);
+
+  // ---------------------------------------------------------------------------
+  // Marked packets, counted from the post register
+
+  logic [15:0] marked_count;
+
+  // A read at E2 takes the next count, because the packet just ahead of the
+  // read is still in the post register
+  always_comb begin
+    marked = marked_count;
+    if (enq_post_valid && enq_post_mark && marked_count != 16'hFFFF) begin
+      marked = marked_count + 16'd1;
+    end
+  end
+
+  // Hold the clear for a second edge, since the count lands an edge after the
+  // decision: the mark of the request just ahead of the write is still in the
+  // post register at the first edge, and would be counted after the clear
+  logic clear_marked_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_marked_q <= 1'b0;
+    end else begin
+      clear_marked_q <= clear_marked;
+    end
+  end
+
+  // A clear wins over a count
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_marked || clear_marked_q) begin
+      marked_count <= '0;
+    end else begin
+      marked_count <= marked;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Read select at E1
+
+  always_comb begin
+    read_data = '0;
+    if (e1_address[11:3] == 9'h060) begin
+      read_data = 16'(ecn_min[e1_address[2:0]]);
+    end
+    if (e1_address[11:3] == 9'h061) begin
+      read_data = 16'(ecn_max[e1_address[2:0]]);
+    end
+    if (e1_address[11:3] == 9'h062) begin
+      read_data = ecn_slope[e1_address[2:0]];
+    end
+    if (e1_address == 12'h318) begin
+      read_data = 16'(ecn_enable);
+    end
+  end
+
+endmodule
diff --git a/rtl/mmu_ingress.sv b/rtl/mmu_ingress.sv
index 2739793..f99bded 100644
--- a/rtl/mmu_ingress.sv
+++ b/rtl/mmu_ingress.sv
@@ -40,7 +40,7 @@ module mmu_ingress
   output logic [TAG_W-1:0]                  e1_tag,
   output logic [REQUEST_ID_W-1:0]           e1_request_id,
   output logic [CONFIG_ADDR_W-1:0]          e1_address,
-  output logic [LENGTH_W-1:0]               e1_data
+  output logic [15:0]                       e1_data
 );
 
   localparam int PAIR_W = $clog2(VC_COUNT);
@@ -190,7 +190,7 @@ module mmu_ingress
     e1_tag <= e0_head[12:0];
     e1_request_id <= e0_id;
     e1_address <= address;
-    e1_data <= e0_head[27:14];
+    e1_data <= e0_head[29:14];
   end
 
 endmodule
diff --git a/rtl/mmu_queue_head.sv b/rtl/mmu_queue_head.sv
index 35b1507..1e5081b 100644
--- a/rtl/mmu_queue_head.sv
+++ b/rtl/mmu_queue_head.sv
@@ -22,7 +22,7 @@ module mmu_queue_head
   input  logic [1:0]                   enqueue,
   input  logic                         return_hit,
   input  logic                         return_nack,
-  // Mark, class and spare come from the queue or are reserved
+  // Class and spare come from the queue or are reserved
   /* verilator lint_off UNUSEDSIGNAL */
   input  descriptor_t                  return_descriptor,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -68,6 +68,7 @@ module mmu_queue_head
   );
 
   always_ff @(posedge cache_clk) begin
+    cached.mark <= return_descriptor.mark;
     cached.source_port <= return_descriptor.source_port;
     cached.charge <= return_descriptor.charge;
     cached.next <= return_descriptor.next;
@@ -76,7 +77,6 @@ module mmu_queue_head
     cached.tag <= return_descriptor.tag;
   end
 
-  assign cached.mark = 1'b0;
   assign cached.class_id = CLASS_W'(QUEUE % CLASSES);
   assign cached.spare = '0;
 
diff --git a/rtl/mmu_scheduler.sv b/rtl/mmu_scheduler.sv
index 83401fc..6474dae 100644
--- a/rtl/mmu_scheduler.sv
+++ b/rtl/mmu_scheduler.sv
@@ -561,7 +561,7 @@
   );
 
   always_comb begin
-    pick_word.mark = 1'b0;
+    pick_word.mark = cached[pick_queue].mark;
     pick_word.port = pick_queue[QUEUE_W-1:CLASS_W];
     pick_word.class_id = pick_queue[CLASS_W-1:0];
     pick_word.source_port = cached[pick_queue].source_port;
