--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -229,18 +229,43 @@
     end
   end
 
-  // A limit below zero is held at -1, which keeps the free counts' sign exact
+  // Clock the sums only at the edge after a reserve or headroom write
+  logic allowance_write;
+  logic allowance_clk;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      allowance_write <= 1'b0;
+    end else begin
+      allowance_write <= write_reserve || write_headroom;
+    end
+  end
+
+  mmu_clock_gate u_allowance_gate (
+    .clk        (clk),
+    .enable     (allowance_write || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk  (allowance_clk)
+  );
+
+  always_ff @(posedge allowance_clk) begin
+    if (!rst_n) begin
       allowance <= {VC_COUNT{13'(2 * ALLOWANCE_DEFAULT)}};
       partial <= {PORTS{SUM_W'(PARTIAL_DEFAULT)}};
+    end else begin
+      allowance <= allowance_next;
+      partial <= partial_next;
+    end
+  end
+
+  // A limit below zero is held at -1, which keeps the free counts' sign exact
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       pool_staged <= 13'(POOL_DEFAULT);
       limit_cells <= 14'(LIMIT_CELLS_DEFAULT < 0 ? -1 : LIMIT_CELLS_DEFAULT);
       limit_descriptors <= 12'(LIMIT_DESCRIPTORS_DEFAULT < 0 ? -1 : LIMIT_DESCRIPTORS_DEFAULT);
       credit_init_q <= '0;
     end else begin
-      allowance <= allowance_next;
-      partial <= partial_next;
       pool_staged <= pool_cells;
       limit_cells <= cells_left < 0 ? -14'sd1 : 14'(cells_left);
       limit_descriptors <= descriptors_left < 0 ? -12'sd1 : 12'(descriptors_left);
@@ -332,6 +357,7 @@
   logic [22:0]             e2_preselect;
   logic [REQUEST_ID_W-1:0] e2_request_id;
   logic                    e2_clk;
+  logic                    preselect_clk;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -344,7 +370,6 @@
       e2_from_west <= 1'b0;
       e2_from_drop <= 1'b0;
       e2_from_transmit <= 1'b0;
-      e2_preselect <= '0;
     end else begin
       e2_request <= e1_request;
       e2_config <= e1_config_write || e1_config_read;
@@ -355,6 +380,21 @@
       e2_from_west <= e1_config_read && e1_address[11:8] == 4'h2;
       e2_from_drop <= e1_config_read && e1_address[11:6] == 6'h04;
       e2_from_transmit <= e1_config_read && e1_address[11:6] == 6'h05;
+    end
+  end
+
+  // Load the read value, and clear it at the edge after a request
+  mmu_clock_gate u_preselect_gate (
+    .clk        (clk),
+    .enable     (e1_config_read || e2_config || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk  (preselect_clk)
+  );
+
+  always_ff @(posedge preselect_clk) begin
+    if (!rst_n) begin
+      e2_preselect <= '0;
+    end else begin
       e2_preselect <= e1_config_read ? preselect : '0;
     end
   end
--- a/rtl/mmu_free_list.sv
+++ b/rtl/mmu_free_list.sv
@@ -83,30 +83,75 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      pop_busy <= 1'b0;
+    end else begin
+      pop_busy <= pop_grant;
+    end
+  end
+
+  // Count, fresh index and list, each behind its own clock gate
+  logic count_enable;
+  logic count_clk;
+  logic fresh_enable;
+  logic fresh_clk;
+  logic list_enable;
+  logic list_clk;
+
+  assign count_enable = !rst_n
+                     || COUNT_W'(allocate) != COUNT_W'(release_push) + COUNT_W'(refill_push);
+  assign fresh_enable = !rst_n || fresh_push;
+  assign list_enable = !rst_n || link_valid || pop_return;
+
+  mmu_clock_gate u_count_gate (
+    .clk        (clk),
+    .enable     (count_enable),
+    .test_enable(scan_en),
+    .gated_clk  (count_clk)
+  );
+
+  mmu_clock_gate u_fresh_gate (
+    .clk        (clk),
+    .enable     (fresh_enable),
+    .test_enable(scan_en),
+    .gated_clk  (fresh_clk)
+  );
+
+  mmu_clock_gate u_list_gate (
+    .clk        (clk),
+    .enable     (list_enable),
+    .test_enable(scan_en),
+    .gated_clk  (list_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
       prefetch_count <= '0;
+    end else begin
+      prefetch_count <= count_next;
+    end
+  end
+
+  always_ff @(posedge fresh_clk) begin
+    if (!rst_n) begin
       fresh <= 8'(FIRST_FRESH);
       fresh_done <= 1'b0;
+    end else begin
+      fresh <= fresh + 8'd1;
+      fresh_done <= fresh == 8'hff;
+    end
+  end
+
+  // Link a release, else take the popped link
+  always_ff @(posedge list_clk) begin
+    if (!rst_n) begin
       list_head <= '0;
       list_count <= '0;
-      pop_busy <= 1'b0;
+    end else if (link_valid) begin
+      list_head <= link_address;
+      list_count <= list_count + 8'd1;
     end else begin
-      prefetch_count <= count_next;
-
-      if (fresh_push) begin
-        fresh <= fresh + 8'd1;
-        fresh_done <= fresh == 8'hff;
-      end
-
-      pop_busy <= pop_grant;
-
-      // Link a release or take the popped link
-      if (link_valid) begin
-        list_head <= link_address;
-        list_count <= list_count + 8'd1;
-      end else if (pop_return) begin
-        list_head <= pop_next;
-        list_count <= list_count - 8'd1;
-      end
+      list_head <= pop_next;
+      list_count <= list_count - 8'd1;
     end
   end
 
--- a/rtl/mmu_write_queue.sv
+++ b/rtl/mmu_write_queue.sv
@@ -44,7 +44,21 @@
   assign kept = count - COUNT_W'(pop);
   assign count_next = kept + COUNT_W'(post_valid) + COUNT_W'(link_valid);
 
-  always_ff @(posedge clk) begin
+  // Clock the count only when pushes and the pop differ in number
+  logic count_enable;
+  logic count_clk;
+
+  assign count_enable = !rst_n
+                     || COUNT_W'(pop) != COUNT_W'(post_valid) + COUNT_W'(link_valid);
+
+  mmu_clock_gate u_count_gate (
+    .clk        (clk),
+    .enable     (count_enable),
+    .test_enable(scan_en),
+    .gated_clk  (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (!rst_n) begin
       count <= '0;
     end else begin
--- a/rtl/mmu_credit.sv
+++ b/rtl/mmu_credit.sv
@@ -207,7 +207,10 @@
   logic [PORTS-1:0]                init_ready;
   logic [PORTS-1:0]                init_queued;
   logic [PORTS-1:0]                acknowledged;
+  // Each port's number is written on its own gated clock
+  /* verilator lint_off MULTIDRIVEN */
   logic [PORTS-1:0][CREDIT_W-1:0]  exchange;
+  /* verilator lint_on MULTIDRIVEN */
   logic [SETTLE_W-1:0]             settle_count;
   logic                            settled;
   logic                            send_init;
@@ -238,13 +241,22 @@
   end
 
   for (genvar p = 0; p < PORTS; p++) begin : gen_exchange
+    logic exchange_clk;
+
     assign init_queued[p] = out_push && send_init && init_port == PORT_W'(p);
 
+    mmu_clock_gate u_gate (
+      .clk        (core_clk),
+      .enable     (!core_rst_n || init_queued[p]),
+      .test_enable(scan_en),
+      .gated_clk  (exchange_clk)
+    );
+
     // Numbers run on across MAC resets, so a late acknowledge never matches
-    always_ff @(posedge core_clk) begin
+    always_ff @(posedge exchange_clk) begin
       if (!core_rst_n) begin
         exchange[p] <= '0;
-      end else if (init_queued[p]) begin
+      end else begin
         exchange[p] <= exchange[p] + CREDIT_W'(1);
       end
     end
--- a/rtl/mmu_statistics.sv
+++ b/rtl/mmu_statistics.sv
@@ -38,7 +38,10 @@
   logic [QUEUE_W-1:0]               sum_queue;
   logic [COUNTER_W-1:0]             sum_value;
   logic [COUNTER_W-1:0]             written_value;
+  // Each flag is written on its own gated clock
+  /* verilator lint_off MULTIDRIVEN */
   logic [QUEUES-1:0]                word_valid;
+  /* verilator lint_on MULTIDRIVEN */
   logic [COUNTER_HALF_W-1:0]        high_latch;
   logic [COUNTER_W-1:0]             memory_data;
 
@@ -164,7 +167,6 @@
       stage_read <= 1'b0;
       stage_high <= 1'b0;
       stage_queue <= '0;
-      stage_increment <= '0;
       stage_hit_sum <= 1'b0;
       stage_hit_written <= 1'b0;
       stage_word_valid <= 1'b0;
@@ -173,13 +175,34 @@
       stage_read <= read_low;
       stage_high <= read_valid && read_high;
       stage_queue <= slot_queue;
-      stage_increment <= pending_sum;
       stage_hit_sum <= stage_rmw && stage_queue == slot_queue;
       stage_hit_written <= sum_valid && sum_queue == slot_queue;
       stage_word_valid <= word_valid[slot_queue];
     end
   end
 
+  // The sum is zero with no update and no pending bytes, so the increment
+  // needs an edge only for an update, a pending flag or to clear itself
+  logic increment_enable;
+  logic increment_clk;
+
+  assign increment_enable = !rst_n || update_valid || pending_flag != '0 || stage_increment != '0;
+
+  mmu_clock_gate u_increment_gate (
+    .clk        (clk),
+    .enable     (increment_enable),
+    .test_enable(scan_en),
+    .gated_clk  (increment_clk)
+  );
+
+  always_ff @(posedge increment_clk) begin
+    if (!rst_n) begin
+      stage_increment <= '0;
+    end else begin
+      stage_increment <= pending_sum;
+    end
+  end
+
   // Forward the two writes that the memory read missed
   logic [COUNTER_W-1:0] base;
   logic [PENDING_W:0]   addend;
@@ -212,11 +235,27 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sum_valid <= 1'b0;
-      word_valid <= '0;
     end else begin
       sum_valid <= stage_rmw;
-      if (sum_valid) begin
-        word_valid[sum_queue] <= 1'b1;
+    end
+  end
+
+  // Word valid flags, each behind its own clock gate
+  for (genvar q = 0; q < QUEUES; q++) begin : g_word
+    logic valid_clk;
+
+    mmu_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (!rst_n || (sum_valid && sum_queue == QUEUE_W'(q))),
+      .test_enable(scan_en),
+      .gated_clk  (valid_clk)
+    );
+
+    always_ff @(posedge valid_clk) begin
+      if (!rst_n) begin
+        word_valid[q] <= 1'b0;
+      end else begin
+        word_valid[q] <= 1'b1;
       end
     end
   end
@@ -247,16 +286,39 @@
   // ---------------------------------------------------------------------------
   // Answer reads, latching the high half on a low-half read
 
-  always_ff @(posedge clk) begin
+  logic read_clk;
+  logic latch_clk;
+
+  mmu_clock_gate u_read_gate (
+    .clk        (clk),
+    .enable     (!rst_n || stage_read || stage_high),
+    .test_enable(scan_en),
+    .gated_clk  (read_clk)
+  );
+
+  mmu_clock_gate u_latch_gate (
+    .clk        (clk),
+    .enable     (!rst_n || stage_read),
+    .test_enable(scan_en),
+    .gated_clk  (latch_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     if (!rst_n) begin
       read_data <= '0;
-      high_latch <= '0;
     end else if (stage_read) begin
       read_data <= total[COUNTER_HALF_W-1:0];
-      high_latch <= total[COUNTER_W-1:COUNTER_HALF_W];
-    end else if (stage_high) begin
+    end else begin
       read_data <= high_latch;
     end
   end
 
+  always_ff @(posedge latch_clk) begin
+    if (!rst_n) begin
+      high_latch <= '0;
+    end else begin
+      high_latch <= total[COUNTER_W-1:COUNTER_HALF_W];
+    end
+  end
+
 endmodule
--- a/rtl/mmu_egress.sv
+++ b/rtl/mmu_egress.sv
@@ -173,7 +173,10 @@
   end
 
   // A release is valid while its port has more transfers than valid releases
+  // Each port's count is written on its own gated clock
+  /* verilator lint_off MULTIDRIVEN */
   logic [PORTS-1:0][INDEX_W-1:0] outstanding;
+  /* verilator lint_on MULTIDRIVEN */
   logic                          release_ok;
   logic                          release_stale;
 
@@ -183,11 +186,20 @@
   for (genvar p = 0; p < PORTS; p++) begin : gen_outstanding
     logic sent;
     logic returned;
+    logic outstanding_clk;
 
     assign sent = transferred && transferred_queue[QUEUE_W-1:CLASS_W] == PORT_W'(p);
     assign returned = release_ok && release_word.port == PORT_W'(p);
 
-    always_ff @(posedge clk) begin
+    // A transfer and a release of the port in one cycle cancel
+    mmu_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (!rst_n || sent != returned),
+      .test_enable(scan_en),
+      .gated_clk  (outstanding_clk)
+    );
+
+    always_ff @(posedge outstanding_clk) begin
       if (!rst_n) begin
         outstanding[p] <= '0;
       end else begin
--- a/rtl/mmu_admission.sv
+++ b/rtl/mmu_admission.sv
@@ -58,7 +58,10 @@
   output logic [QUEUE_W-1:0]                drop_queue,
   output logic [LENGTH_W-1:0]               drop_bytes,
 
+  // Each VC's use is written on its own gated clock
+  /* verilator lint_off MULTIDRIVEN */
   output logic [VC_COUNT-1:0][12:0]         lossless_used
+  /* verilator lint_on MULTIDRIVEN */
 );
 
   localparam int PAIR_W = $clog2(VC_COUNT);
@@ -466,14 +469,27 @@
 
     assign reserve_used[v] = reserve_entry;
     assign headroom_used[v] = headroom_entry;
-  end
 
-  // Lossless use per VC for the credit manager
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      lossless_used <= '0;
-    end else begin
-      for (int v = 0; v < VC_COUNT; v++) begin
+    // Lossless use follows the entries by one edge, so their enables,
+    // registered, open its gate
+    logic used_enable;
+    logic used_clk;
+
+    always_ff @(posedge clk) begin
+      used_enable <= reserve_enable || headroom_enable;
+    end
+
+    mmu_clock_gate u_used_gate (
+      .clk        (clk),
+      .enable     (used_enable || !rst_n),
+      .test_enable(scan_en),
+      .gated_clk  (used_clk)
+    );
+
+    always_ff @(posedge used_clk) begin
+      if (!rst_n) begin
+        lossless_used[v] <= '0;
+      end else begin
         lossless_used[v] <= 13'(reserve_used[v]) + 13'(headroom_used[v]);
       end
     end
