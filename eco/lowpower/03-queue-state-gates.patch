--- a/rtl/mmu_queue_head.sv
+++ b/rtl/mmu_queue_head.sv
@@ -79,6 +79,7 @@
   logic [LENGTH_W-1:0]   length_next;
   logic [2:0]            next_bank;
   logic                  valid_next;
+  logic                  eligible_next;
   logic                  credit_fits;
   logic                  bank_free;
 
@@ -93,13 +94,7 @@
   assign credit_fits = !credit_hold && {credit_cells, 8'd0} >= 15'(length_next);
   assign bank_free = !bank_blocked[next_bank];
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      base_eligible <= 1'b0;
-    end else begin
-      base_eligible <= valid_next && bank_free && (credit_fits || !lossless);
-    end
-  end
+  assign eligible_next = valid_next && bank_free && (credit_fits || !lossless);
 
   // ---------------------------------------------------------------------------
   // Packet count, refill state and head index
@@ -123,37 +118,99 @@
   // still read it, and no first refill may start in that cycle
   assign need_refill = !cache_valid && !refill_busy && (has_pending || retry) && !picked;
 
-  always_ff @(posedge clk) begin
+  // Gate the head flags on a cached head, a return or a pick's refill
+  logic flags_enable;
+  logic flags_clk;
+
+  // Without a cached head there is no grant, so the flags change only on a
+  // hit or when the refill of the last pick is cleared
+  assign flags_enable = !rst_n || cache_valid || return_hit || pick_refilled;
+
+  mmu_clock_gate u_flags_gate (
+    .clk        (clk),
+    .enable     (flags_enable),
+    .test_enable(scan_en),
+    .gated_clk  (flags_clk)
+  );
+
+  always_ff @(posedge flags_clk) begin
     if (!rst_n) begin
       cache_valid <= 1'b0;
-      refill_busy <= 1'b0;
-      retry <= 1'b0;
-      pending <= '0;
+      base_eligible <= 1'b0;
       pick_refilled <= 1'b0;
-      head_index <= INDEX_W'(QUEUE);
     end else begin
       cache_valid <= valid_next;
+      base_eligible <= eligible_next;
       pick_refilled <= pick_refill;
+    end
+  end
 
-      if (refill_issue) begin
-        refill_busy <= 1'b1;
-      end else if (return_hit || return_nack) begin
-        refill_busy <= 1'b0;
-      end
-
-      // A refused read is repeated with the same index
-      if (return_nack) begin
-        retry <= 1'b1;
-      end else if (other_refill) begin
-        retry <= 1'b0;
-      end
+  // Gate the refill flags on an issue or a return
+  logic refill_enable;
+  logic refill_clk;
+
+  assign refill_enable = !rst_n || refill_issue || return_hit || return_nack;
+
+  mmu_clock_gate u_refill_gate (
+    .clk        (clk),
+    .enable     (refill_enable),
+    .test_enable(scan_en),
+    .gated_clk  (refill_clk)
+  );
+
+  // A refused read is repeated with the same index. A queue waiting for that
+  // repeat has no read in flight and no cached head, so retry is always clear
+  // when the gate opens for a hit or a pick's refill.
+  always_ff @(posedge refill_clk) begin
+    if (!rst_n) begin
+      refill_busy <= 1'b0;
+      retry <= 1'b0;
+    end else begin
+      refill_busy <= refill_issue;
+      retry <= return_nack;
+    end
+  end
+
+  // Gate the packet count on an enqueue or a refill
+  logic pending_enable;
+  logic pending_clk;
+
+  assign pending_enable = !rst_n || enqueue != '0 || refill_issue;
+
+  mmu_clock_gate u_pending_gate (
+    .clk        (clk),
+    .enable     (pending_enable),
+    .test_enable(scan_en),
+    .gated_clk  (pending_clk)
+  );
 
-      // Both sums come from flops, the late refill decision only selects
+  // Both sums come from flops, the late refill decision only selects
+  always_ff @(posedge pending_clk) begin
+    if (!rst_n) begin
+      pending <= '0;
+    end else begin
       pending <= refill_issue && !retry ? pending_taken : pending_kept;
+    end
+  end
+
+  // Gate the head index on the pick of the cycle before
+  logic head_enable;
+  logic head_clk;
+
+  assign head_enable = !rst_n || picked;
+
+  mmu_clock_gate u_head_gate (
+    .clk        (clk),
+    .enable     (head_enable),
+    .test_enable(scan_en),
+    .gated_clk  (head_clk)
+  );
 
-      if (picked) begin
-        head_index <= cached.next;
-      end
+  always_ff @(posedge head_clk) begin
+    if (!rst_n) begin
+      head_index <= INDEX_W'(QUEUE);
+    end else begin
+      head_index <= cached.next;
     end
   end
 
@@ -165,6 +222,10 @@
         else $error("queue %0d: refill while one is in flight", QUEUE);
       assert (!(return_hit && !refill_busy))
         else $error("queue %0d: return without a refill", QUEUE);
+      assert (!(return_nack && !refill_busy))
+        else $error("queue %0d: refused read without a refill", QUEUE);
+      assert (!(retry && (pick_refilled || return_hit)))
+        else $error("queue %0d: retry with a read in flight", QUEUE);
       assert (!grant || cache_valid)
         else $error("queue %0d: grant without a cached head", QUEUE);
     end
--- a/rtl/mmu_scheduler.sv
+++ b/rtl/mmu_scheduler.sv
@@ -300,13 +300,33 @@
                          && 32'(free_class) < LOSSLESS_VCS
                          && lossless_outstanding != '0;
 
-    always_ff @(posedge clk) begin
+    // Gate the count on a pick or a release of this port
+    logic count_enable;
+    logic count_clk;
+
+    assign count_enable = !rst_n || lossless_picked != lossless_freed;
+
+    mmu_clock_gate u_count_gate (
+      .clk        (clk),
+      .enable     (count_enable),
+      .test_enable(scan_en),
+      .gated_clk  (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
       if (!rst_n) begin
         lossless_outstanding <= '0;
+      end else begin
+        lossless_outstanding <= lossless_picked ? lossless_outstanding + INDEX_W'(1)
+                                                : lossless_outstanding - INDEX_W'(1);
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
         hold_seen <= '0;
         lossless_idle[p] <= 1'b0;
       end else begin
-        lossless_outstanding <= lossless_outstanding + INDEX_W'(lossless_picked) - INDEX_W'(lossless_freed);
         hold_seen <= {hold_seen[0], downstream_hold[p]};
         lossless_idle[p] <= downstream_hold[p] && hold_seen == 2'b11 && lossless_outstanding == '0;
       end
