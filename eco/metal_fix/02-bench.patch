diff --git a/tb/mmu_bench.svh b/tb/mmu_bench.svh
--- a/tb/mmu_bench.svh
+++ b/tb/mmu_bench.svh
@@ -25,6 +25,7 @@
     int        release_port;
     bit        dequeue_same_edge;
     int        expect_reason;
+    int        stale_port;
   } request_t;
 
   // Init acknowledge the partner owes
@@ -79,6 +80,9 @@
   bit [15:0] next_pointer = 0;
   bit [15:0] next_request_id = 0;
   int       force_release_port = -1;
+  int       force_stale_port = -1;
+  bit       log_taken = 0;
+  bit [95:0] taken_log[longint];
   bit       force_dequeue = 0;
   bit       drove_enq_valid = 0;
   int       limit_before[PORTS];
@@ -125,6 +129,7 @@
   bit        index_out[int];
   bit        pend_rel = 0;
   bit        pend_rel_script = 0;
+  bit        pend_rel_stale = 0;
   bit [31:0] pend_rel_word;
 
   // Core reset tracking
@@ -181,6 +186,7 @@
   int     credit_errors_known = 0;
   longint credit_error_edges[$];
   int     credit_errors_ambiguous = 0;
+  longint credit_ambiguous_edges[$];
 
   // MAC side tracking
   bit        mac_in_reset = 1;
@@ -355,6 +361,7 @@
     request.release_port = -1;
     request.dequeue_same_edge = 0;
     request.expect_reason = -1;
+    request.stale_port = -1;
     return request;
   endfunction
 
@@ -695,20 +702,34 @@
         if (trace_credit) begin
           $display("trace: edge %0d STALE_RELEASES read %0d (request at edge %0d)", edge_count, value, head.at_edge);
         end
-        low_bound = model.stale_releases_at(head.at_edge - EAST_LAG);
-        high_bound = model.stale_releases_at(head.at_edge + 3);
+        low_bound = model.stale_releases_at(head.at_edge, head.at_edge - EAST_LAG);
+        high_bound = model.stale_releases_at(head.at_edge, head.at_edge + 3);
         if (value < low_bound || value > high_bound) begin
           fail($sformatf("STALE_RELEASES read %0d, expected %0d to %0d", value, low_bound, high_bound));
         end
       end
       CHECK_CREDIT_ERRORS: begin
+        // After a clear written at edge k and taken before the read, an error is surely counted when it
+        // was sent from edge k+2 on, and may be counted when sent within the error lag before the clear
+        longint cleared;
+        cleared = model.credit_error_clear_before(head.at_edge);
         low_bound = 0;
+        high_bound = 0;
         foreach (credit_error_edges[i]) begin
-          if (credit_error_edges[i] <= head.at_edge - CREDIT_ERROR_LAG) begin
+          if (credit_error_edges[i] <= head.at_edge - CREDIT_ERROR_LAG && (cleared < 0 || credit_error_edges[i] >= cleared + 2)) begin
             low_bound++;
           end
+          if (cleared < 0 || credit_error_edges[i] >= cleared - CREDIT_ERROR_LAG) begin
+            high_bound++;
+          end
+        end
+        foreach (credit_ambiguous_edges[i]) begin
+          if (cleared < 0 || credit_ambiguous_edges[i] >= cleared - CREDIT_ERROR_LAG) begin
+            high_bound++;
+          end
         end
-        high_bound = credit_errors_known + credit_errors_ambiguous;
+        low_bound = (low_bound > 16'hFFFF) ? 16'hFFFF : low_bound;
+        high_bound = (high_bound > 16'hFFFF) ? 16'hFFFF : high_bound;
         if (value < low_bound || value > high_bound) begin
           fail($sformatf("CREDIT_ERRORS read %0d, expected %0d to %0d", value, low_bound, high_bound));
         end
@@ -752,6 +773,7 @@
     drive_enq_valid = 0;
     drove_enq_valid = 0;
     force_release_port = -1;
+    force_stale_port = -1;
     force_dequeue = 0;
     if (!slot_valid) begin
       if (script.size() > 0) begin
@@ -792,7 +814,7 @@
     if (is_packet && !lossless && model.ambiguous(word, edge_count + 1)) begin
       send_ok = 0;
     end
-    if ((slot.release_port >= 0 || slot.dequeue_same_edge) && enq_ready !== 1'b1) begin
+    if ((slot.release_port >= 0 || slot.dequeue_same_edge || slot.stale_port >= 0) && enq_ready !== 1'b1) begin
       send_ok = 0;
     end
     if (slot.generated && $urandom_range(99, 0) >= gen_valid_percent) begin
@@ -830,6 +852,9 @@
     end
     outcome = model.decide(word, edge_count + 1);
     outcome.aux = init_total();
+    if (log_taken) begin
+      taken_log[edge_count + 1] = word;
+    end
     expected.push_back(outcome);
     pend_enq = 1;
     slot_valid = 0;
@@ -852,6 +877,7 @@
       end
     end
     force_release_port = slot.release_port;
+    force_stale_port = slot.stale_port;
     force_dequeue = slot.dequeue_same_edge;
   endtask
 
@@ -900,8 +926,19 @@
     drive_rel_valid = 0;
     pend_rel = 0;
     pend_rel_script = 0;
+    pend_rel_stale = 0;
     sending = 0;
-    if (force_release_port >= 0) begin
+    if (force_stale_port >= 0) begin
+      // A release of a port with nothing outstanding, taken with the request
+      if (model.outstanding(force_stale_port) != 0) begin
+        fail($sformatf("scenario: port %0d has descriptors outstanding for a same-edge stale release", force_stale_port));
+        return;
+      end
+      word = $urandom;
+      word[31:30] = 2'(force_stale_port);
+      pend_rel_stale = 1;
+      sending = 1;
+    end else if (force_release_port >= 0) begin
       foreach (egress[i]) begin
         if (!sending && egress[i].word[31:30] == force_release_port) begin
           word = egress[i].word;
@@ -935,7 +972,7 @@
     if (!sending) begin
       return;
     end
-    if (!pend_rel_script) begin
+    if (!pend_rel_script && !pend_rel_stale) begin
       index_out.delete(int'(word[22:12]));
     end
     drive_rel_valid = 1;
@@ -952,7 +989,11 @@
       $display("trace: edge %0d release source %0d vc %0d cells %0d valid %0d", edge_count, pend_rel_word[26:25],
                pend_rel_word[29:27], pend_rel_word[11:5], valid);
     end
-    if (pend_rel_script) begin
+    if (pend_rel_stale) begin
+      if (valid) begin
+        fail($sformatf("bench: a forced stale release found a descriptor outstanding (%h)", pend_rel_word));
+      end
+    end else if (pend_rel_script) begin
       void'(rel_script.pop_front());
     end else if (!valid && !after_reset) begin
       fail($sformatf("bench: a release of a dequeued descriptor counted as stale (%h)", pend_rel_word));
@@ -1095,6 +1136,7 @@
     credit_errors_known = 0;
     credit_error_edges.delete();
     credit_errors_ambiguous = 0;
+    credit_ambiguous_edges.delete();
     for (int p = 0; p < PORTS; p++) begin
       partner_trigger(p);
       await_init[p] = 1;
@@ -1882,6 +1924,11 @@
     end
     quiesce(1);
     check_passed("releases with nothing outstanding", errors_before);
+
+    // Metal fix: error counters cleared by a write
+    clear_same_edge();
+    readonly_writes();
+    clears_in_traffic();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2564,6 +2611,7 @@
     cycles(100);
     inject.push_back({CREDIT_INIT_ACK, 2'd2, 3'd0, 9'd0, 16'(exchange_number[2])});
     credit_errors_ambiguous++;
+    credit_ambiguous_edges.push_back(edge_count);
     inject_credit_error({CREDIT_TOTAL, 2'd1, 3'd5, 9'd0, 16'd77});
     inject_credit_error({CREDIT_TOTAL, 2'd2, 3'(LOSSLESS_VCS), 9'd0, 16'd9});
     inject_credit_error({2'b11, 2'd0, 3'd1, 9'd0, 16'd5});
@@ -2583,6 +2631,7 @@
     end
     quiesce(1);
     check_passed("credit errors", errors_before);
+    credit_error_clears();
 
     // Smaller allowance after an init, partner sends against credit only
     errors_before = errors;
@@ -2615,13 +2664,21 @@
     drain_percent = 30;
     gen_on = 1;
     for (int i = 0; i < 6; i++) begin
-      cycles(400);
+      for (int k = 0; k < 4; k++) begin
+        cycles(100);
+        send_credit_error(4 * i + k);
+        send_read(12'h007);
+        if (k % 2 == i % 2) begin
+          send_write(12'h007, $urandom);
+          send_read(12'h007);
+        end
+      end
       `WAIT_FOR(!init_in_progress(), 2000, "the previous init")
       send_write(12'h003, $urandom_range(15, 1));
     end
     cycles(400);
     quiesce(1);
-    check_passed("init exchanges in traffic, U equals allowance plus released cells", errors_before);
+    check_passed("init exchanges in traffic, U equals allowance plus released cells, CREDIT_ERRORS cleared in traffic", errors_before);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3000,6 +3057,11 @@
     cycles(1200);
     quiesce(1);
     check_passed("core reset during an init exchange", errors_before);
+
+    // Metal fix: error counters through saturation and a clear, and clears beside a core reset
+    clear_beside_core_reset();
+    clear_from_saturation();
+    quiesce(1);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3144,6 +3206,13 @@
         if ($urandom_range(99, 0) == 0) begin
           deq_ready_percent = $urandom_range(100, 5);
         end
+        if ($urandom_range(249, 0) == 0) begin
+          send_write(12'h004 + $urandom_range(3, 0), $urandom);
+          send_read(12'h004 + $urandom_range(3, 0));
+        end
+        if ($urandom_range(79, 0) == 0) begin
+          send_read(12'h004 + $urandom_range(3, 0));
+        end
         if (phase == reset_phase && i == 800) begin
           if (seed % 2 == 1) begin
             #($urandom_range(900, 100) * core_period / 1000.0);
@@ -3167,6 +3236,406 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Metal fix: error counters cleared by a configuration write
+
+  // A lossless packet of source port 1 for a VC that the case has filled to its allowance
+  function bit [95:0] overrun_word();
+    return packet_word(3, LOSSLESS_VCS - 1, 1, 256);
+  endfunction
+
+  // A request with a release of a port that has nothing outstanding, taken at the same edge
+  function void send_with_stale(bit [95:0] word, int port);
+    request_t request;
+    request = make_request(word);
+    request.stale_port = port;
+    script.push_back(request);
+  endfunction
+
+  function void send_credit_error(int number);
+    if (number % 2 == 0) begin
+      inject_credit_error({2'b11, 2'(number / 2), 3'(number % 3), 9'd0, 16'(number)});
+    end else begin
+      inject_credit_error({CREDIT_TOTAL, 2'(number / 2), 3'(LOSSLESS_VCS + number % (8 - LOSSLESS_VCS)), 9'd0, 16'(number)});
+    end
+  endfunction
+
+  function void read_error_counters();
+    for (int address = 12'h004; address < 12'h008; address++) begin
+      send_read(address);
+    end
+  endfunction
+
+  // Start recording the edge that takes each request
+  function void log_requests();
+    taken_log.delete();
+    log_taken = 1;
+  endfunction
+
+  // The recorded requests were taken at consecutive edges, so each one meets its neighbours as the case says
+  task expect_back_to_back(string what, int count);
+    longint first;
+    longint last;
+    wait_script();
+    log_taken = 0;
+    first = 0;
+    last = -1;
+    void'(taken_log.first(first));
+    void'(taken_log.last(last));
+    if (taken_log.size() != count || last - first != count - 1) begin
+      fail($sformatf("scenario: %s: %0d requests taken over %0d edges, expected %0d back to back", what,
+                     taken_log.size(), last - first + 1, count));
+    end
+    taken_log.delete();
+  endtask
+
+  // Each clear meets the event of the request or release just before it, which is lost; the read in the next
+  // request sees 0; the other counters count on beside it; every write is answered with zeros
+  task clear_same_edge();
+    int errors_before;
+    errors_before = errors;
+    deq_ready_percent = 0;
+    for (int i = 0; i < 8; i++) begin
+      send_expect(packet_word(3, LOSSLESS_VCS - 1, 1, 8 * 256), REASON_ADMIT);
+    end
+    for (int i = 0; i < 3; i++) begin
+      send_expect(overrun_word(), REASON_LOSSLESS_OVERRUN);
+      send_expect(malformed_word(), REASON_MALFORMED);
+      send_with_stale(read_word(12'h000), 2);
+    end
+    send_credit_error(5);
+    wait_responses();
+    cycles(CREDIT_ERROR_LAG + 10);
+    read_error_counters();
+    wait_responses();
+    if (model.lossless_overruns < 3 || model.malformed < 3 || model.stale_releases_at(edge_count + 1, edge_count) < 3) begin
+      fail("scenario: the error counters are not all counting before the clears");
+    end
+
+    // LOSSLESS_OVERRUNS: overruns taken at k-3, k-2 and k-1, the clear at k (the one at k-1 is lost), then on
+    log_requests();
+    for (int i = 0; i < 3; i++) begin
+      send_expect(overrun_word(), REASON_LOSSLESS_OVERRUN);
+    end
+    send_write(12'h004, 24'hFFFFFF);
+    send_read(12'h004);
+    send_expect(overrun_word(), REASON_LOSSLESS_OVERRUN);
+    send_read(12'h004);
+    send_expect(malformed_word(), REASON_MALFORMED);
+    send_write(12'h004, 0);
+    send_read(12'h006);
+    send_read(12'h004);
+    send_expect(overrun_word(), REASON_LOSSLESS_OVERRUN);
+    send_expect(overrun_word(), REASON_LOSSLESS_OVERRUN);
+    send_read(12'h004);
+    expect_back_to_back("LOSSLESS_OVERRUNS cleared beside an overrun", 14);
+    wait_responses();
+    if (model.lossless_overruns != 2) begin
+      fail($sformatf("scenario: model LOSSLESS_OVERRUNS %0d after the clears, expected 2", model.lossless_overruns));
+    end
+
+    // MALFORMED: the same, and an overrun counted on the clear's edge of MALFORMED
+    log_requests();
+    for (int i = 0; i < 3; i++) begin
+      send_expect(malformed_word(), REASON_MALFORMED);
+    end
+    send_write(12'h006, $urandom);
+    send_read(12'h006);
+    send_expect(malformed_word(), REASON_MALFORMED);
+    send_read(12'h006);
+    send_expect(overrun_word(), REASON_LOSSLESS_OVERRUN);
+    send_write(12'h006, 24'hFFFFFF);
+    send_read(12'h004);
+    send_read(12'h006);
+    send_expect(malformed_word(), REASON_MALFORMED);
+    send_read(12'h006);
+    expect_back_to_back("MALFORMED cleared beside a malformed request", 13);
+    wait_responses();
+    if (model.malformed != 1 || model.lossless_overruns != 3) begin
+      fail($sformatf("scenario: model MALFORMED %0d and LOSSLESS_OVERRUNS %0d after the clears, expected 1 and 3",
+                     model.malformed, model.lossless_overruns));
+    end
+
+    // STALE_RELEASES: releases at k-2 to k+4 beside a clear at k; the one at k+1 is lost, k+2 on count. The
+    // release at k+4 is counted at the edge of the MALFORMED clear written at k+3, and still counts.
+    log_requests();
+    send_with_stale(read_word(12'h005), 2);
+    send_with_stale(overrun_word(), 2);
+    send_with_stale(write_word(12'h005, 24'hFFFFFF), 2);
+    send_with_stale(read_word(12'h005), 2);
+    send_with_stale(read_word(12'h004), 2);
+    send_with_stale(write_word(12'h006, 0), 2);
+    send_with_stale(write_word(12'h007, 0), 1);
+    send_read(12'h005);
+    send_read(12'h004);
+    send_read(12'h006);
+    expect_back_to_back("STALE_RELEASES cleared beside a stale release", 10);
+    wait_responses();
+    cycles(EAST_LAG + 4);
+    send_read(12'h005);
+    wait_responses();
+    if (model.stale_releases_at(edge_count + 1, edge_count) != 3 || model.lossless_overruns != 4 || model.malformed != 0) begin
+      fail($sformatf("scenario: model STALE_RELEASES %0d, LOSSLESS_OVERRUNS %0d, MALFORMED %0d after the clears, expected 3, 4, 0",
+                     model.stale_releases_at(edge_count + 1, edge_count), model.lossless_overruns, model.malformed));
+    end
+    check_passed("error counters: a clear wins over the event on its edge, a read right after sees 0, others count on", errors_before);
+  endtask
+
+  // Writes to every read-only and unlisted address around the registers leave every register as it was
+  task readonly_writes();
+    int errors_before;
+    int v;
+    errors_before = errors;
+    send_expect(overrun_word(), REASON_LOSSLESS_OVERRUN);
+    send_expect(malformed_word(), REASON_MALFORMED);
+    send_with_stale(read_word(12'h000), 1);
+    send_credit_error(2);
+    wait_responses();
+    cycles(CREDIT_ERROR_LAG + 10);
+    read_error_counters();
+    for (int address = 0; address < 12'h340; address++) begin
+      v = address & 7;
+      if (!(address >= 12'h001 && address < 12'h008) && !(address >= 12'h010 && address < 12'h024) &&
+          !(((address >= 12'h040 && address < 12'h060) || (address >= 12'h080 && address < 12'h0A0)) && v < LOSSLESS_VCS) &&
+          !(address >= 12'h300 && address < 12'h31A)) begin
+        send_write(address, (address % 3 == 0) ? 24'hFFFFFF : $urandom);
+      end
+    end
+    for (int high = 1; high < 16; high++) begin
+      if (high != 3) begin
+        send_write((high << 8) | 12'h004 | (high & 3), $urandom);
+        send_write((high << 8) | 12'h00C | (high & 3), 24'hFFFFFF);
+      end
+    end
+    send_write(12'h7FF, $urandom);
+    send_write(12'hFFF, 24'hFFFFFF);
+    send_read(12'h000);
+    read_error_counters();
+    wait_responses();
+    cycles(EAST_LAG + 4);
+    read_error_counters();
+    wait_responses();
+    if (model.lossless_overruns == 0 || model.malformed == 0 || model.stale_releases_at(edge_count + 1, edge_count) == 0) begin
+      fail("scenario: an error counter was 0 for the read-only writes");
+    end
+    quiesce(1);
+    check_passed("writes to read-only and unlisted addresses change nothing, error counters kept", errors_before);
+  endtask
+
+  // Every error counter cleared again and again while packets, malformed requests, stale releases and credit
+  // errors keep coming
+  task clears_in_traffic();
+    int errors_before;
+    int address;
+    int clears_start[8];
+    errors_before = errors;
+    clears_start = model.clears;
+    default_traffic();
+    gen_queue_mask = 32'h00FF_FFFF;
+    gen_malformed_percent = 5;
+    gen_respect_credit = 0;
+    gen_lossless_percent = 40;
+    gen_length_max = 4096;
+    gen_read_percent = 5;
+    deq_ready_percent = 50;
+    rel_delay_max = 60;
+    gen_on = 1;
+    for (int i = 0; i < 2500; i++) begin
+      if (i % 7 == 3) begin
+        rel_script.push_back({2'd3, 30'($urandom)});
+      end
+      if (i % 53 == 17) begin
+        send_credit_error(i % 8);
+      end
+      if (i % 37 == 20) begin
+        address = 12'h004 + $urandom_range(3, 0);
+        send_write(address, $urandom);
+        send_read(address);
+        send_read(12'h004 + $urandom_range(3, 0));
+      end
+      if (i % 11 == 6) begin
+        send_read(12'h004 + $urandom_range(3, 0));
+      end
+      cycles(1);
+    end
+    $display("test %s: %0d %0d %0d %0d clears of LOSSLESS_OVERRUNS, STALE_RELEASES, MALFORMED, CREDIT_ERRORS in traffic; now %0d, %0d, %0d",
+             test_name, model.clears[4] - clears_start[4], model.clears[5] - clears_start[5], model.clears[6] - clears_start[6],
+             model.clears[7] - clears_start[7], model.lossless_overruns, model.stale_releases_at(edge_count + 1, edge_count),
+             model.malformed);
+    for (int a = 4; a < 8; a++) begin
+      if (model.clears[a] - clears_start[a] < 8) begin
+        fail($sformatf("scenario: the error counter at %h was cleared only %0d times in traffic", a, model.clears[a] - clears_start[a]));
+      end
+    end
+    quiesce(1);
+    check_passed("error counters cleared in traffic", errors_before);
+  endtask
+
+  // CREDIT_ERRORS cleared, read right after, counted on, and cleared at every distance from an error on its way
+  task credit_error_clears();
+    int errors_before;
+    errors_before = errors;
+    cycles(CREDIT_ERROR_LAG + 10);
+    send_read(12'h007);
+    send_write(12'h007, 24'hFFFFFF);
+    send_read(12'h007);
+    send_read(12'h005);
+    wait_responses();
+    for (int i = 0; i < 3; i++) begin
+      send_credit_error(i);
+    end
+    cycles(CREDIT_ERROR_LAG + 10);
+    send_read(12'h007);
+    wait_responses();
+    for (int d = 0; d < 16; d++) begin
+      send_credit_error(d);
+      send_credit_error(d + 1);
+      cycles(d);
+      send_write(12'h007, $urandom);
+      send_read(12'h007);
+      wait_responses();
+      send_credit_error(d + 2);
+      cycles(CREDIT_ERROR_LAG + 10);
+      send_read(12'h007);
+      wait_responses();
+    end
+    check_passed("CREDIT_ERRORS cleared at every distance from an error on its way", errors_before);
+  endtask
+
+  // MALFORMED, STALE_RELEASES and CREDIT_ERRORS counted to 0xFFFF and beyond, cleared there and counted on
+  task clear_from_saturation();
+    int     errors_before;
+    int     goal;
+    int     malformed_sent;
+    int     stale_sent;
+    int     injected;
+    longint last_read;
+    bit     feed;
+    errors_before = errors;
+    gen_on = 0;
+    send_write(12'h005, 0);
+    send_write(12'h006, 0);
+    send_write(12'h007, 0);
+    wait_responses();
+    cycles(CREDIT_ERROR_LAG + 10);
+    goal = 16'hFFFF + 64;
+    malformed_sent = 0;
+    stale_sent = 0;
+    injected = 0;
+    last_read = edge_count;
+    feed = 1;
+    while (feed) begin
+      if (script.size() < 2 && !slot_valid && malformed_sent < goal) begin
+        send_expect(malformed_word(), REASON_MALFORMED);
+        malformed_sent++;
+        if (malformed_sent > 16'hFFFF - 12 && malformed_sent < 16'hFFFF + 12 && malformed_sent % 3 == 0) begin
+          send_read(12'h006);
+        end
+      end
+      if (rel_script.size() < 2 && stale_sent < goal) begin
+        rel_script.push_back({2'd2, 30'($urandom)});
+        stale_sent++;
+      end
+      if (inject.size() < 2 && injected < goal) begin
+        send_credit_error(injected % 8);
+        injected++;
+      end
+      if (edge_count - last_read >= 4096) begin
+        read_error_counters();
+        last_read = edge_count;
+      end
+      feed = malformed_sent < goal || stale_sent < goal || injected < goal;
+      cycles(1);
+    end
+    wait_responses();
+    `WAIT_FOR(rel_script.size() == 0 && inject.size() == 0, 200, "the last stale release and credit error")
+    cycles(CREDIT_ERROR_LAG + 10);
+    read_error_counters();
+    wait_responses();
+    $display("test %s: %0d malformed requests, %0d stale releases and %0d credit errors counted to saturation at edge %0d",
+             test_name, malformed_sent, stale_sent, injected, edge_count);
+    if (model.malformed != 16'hFFFF || model.stale_releases_at(edge_count + 1, edge_count) != 16'hFFFF) begin
+      fail("scenario: MALFORMED and STALE_RELEASES did not reach 0xFFFF");
+    end
+
+    // Clear each while it holds 0xFFFF and its events keep coming, read right after, count on
+    log_requests();
+    send_expect(malformed_word(), REASON_MALFORMED);
+    send_with_stale(write_word(12'h006, $urandom), 2);
+    send_with_stale(read_word(12'h006), 2);
+    send_with_stale(malformed_word(), 2);
+    send_with_stale(write_word(12'h005, 24'hFFFFFF), 2);
+    send_with_stale(read_word(12'h005), 2);
+    send_with_stale(read_word(12'h006), 2);
+    send_write(12'h007, $urandom);
+    send_read(12'h007);
+    for (int i = 0; i < 5; i++) begin
+      send_with_stale(malformed_word(), 2);
+    end
+    send_read(12'h006);
+    send_read(12'h005);
+    expect_back_to_back("clears at 0xFFFF", 16);
+    send_credit_error(1);
+    send_credit_error(2);
+    wait_responses();
+    cycles(CREDIT_ERROR_LAG + 10);
+    read_error_counters();
+    wait_responses();
+    if (model.malformed != 6 || model.stale_releases_at(edge_count + 1, edge_count) != 6) begin
+      fail($sformatf("scenario: model MALFORMED %0d and STALE_RELEASES %0d after the clears at 0xFFFF, expected 6 and 6",
+                     model.malformed, model.stale_releases_at(edge_count + 1, edge_count)));
+    end
+    check_passed("MALFORMED, STALE_RELEASES and CREDIT_ERRORS from 0xFFFF through a clear and on", errors_before);
+  endtask
+
+  // A clear beside a core reset: written as the reset asserts, one or two edges before it, or held through
+  // it as the first request after it; every counter reads 0, then counts from 0
+  task clear_beside_core_reset();
+    int        errors_before;
+    bit [95:0] clear_word;
+    errors_before = errors;
+    for (int round = 0; round < 3; round++) begin
+      deq_ready_percent = 100;
+      for (int i = 0; i < 2; i++) begin
+        send_expect(malformed_word(), REASON_MALFORMED);
+        send_with_stale(read_word(12'h006), 2);
+      end
+      send_credit_error(round);
+      wait_responses();
+      cycles(CREDIT_ERROR_LAG + 10);
+      read_error_counters();
+      clear_word = write_word(12'h006, $urandom);
+      send_write(12'h005, 0);
+      send(clear_word);
+      send_write(12'h007, 0);
+      send_write(12'h004, 0);
+      `WAIT_FOR(pend_enq && drive_enq_data == clear_word, 100, "the clear before the core reset")
+      cycles(round + 1);
+      #(core_period * 0.45);
+      drive_core_rst_n = 0;
+      ->drive_pins;
+      send_write(12'h006, 24'hFFFFFF);
+      read_error_counters();
+      send_expect(malformed_word(), REASON_MALFORMED);
+      send_read(12'h006);
+      #(core_period * (2.3 + round));
+      drive_core_rst_n = 1;
+      ->drive_pins;
+      `WAIT_FOR(first_enqueue_after_reset >= 0, 100, "the first enqueue after the reset")
+      wait_responses();
+      if (model.malformed != 1) begin
+        fail($sformatf("scenario: model MALFORMED %0d after the reset, expected 1", model.malformed));
+      end
+      wait_credit_ready();
+      read_error_counters();
+      send_read(12'h000);
+      wait_responses();
+      $display("test %s: core reset %0d edges after a clear, counters 0 after it", test_name, round);
+    end
+    quiesce(1);
+    check_passed("clears beside a core reset", errors_before);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
 
   task run();
diff --git a/model/mmu_model_pkg.sv b/model/mmu_model_pkg.sv
--- a/model/mmu_model_pkg.sv
+++ b/model/mmu_model_pkg.sv
@@ -84,11 +84,15 @@
     int reserve_used[PORTS][LOSSLESS_VCS];
     int headroom_used[PORTS][LOSSLESS_VCS];
 
-    // Error counters
+    // Error counters. A write to an error counter's address clears it: the west-side ones at
+    // once in request order, the east-side ones by the edge of each clearing write.
     int lossless_overruns;
     int malformed;
     int stale_releases;
     longint stale_edges[$];
+    longint stale_clears[$];
+    longint credit_error_clears[$];
+    int clears[8];
 
     // Queued packets and egress accounting
     packet_t fifo[QUEUES][$];
@@ -141,6 +145,27 @@
       malformed = 0;
       stale_releases = 0;
       stale_edges.delete();
+      stale_clears.delete();
+      credit_error_clears.delete();
+    endfunction
+
+    // BLOCK_ID of the revision under test
+    function bit [22:0] block_id();
+      return 23'h0B1011;
+    endfunction
+
+    // Clear an error counter by a write taken at this edge. The counter is 0 from edge k+2, and an
+    // event counted at that edge is lost: for LOSSLESS_OVERRUNS and MALFORMED that of the request
+    // taken just before the write, which the model has already counted, so clearing at once in
+    // request order gives every later read its value.
+    function void clear_counter(int address, longint at_edge);
+      clears[address]++;
+      case (address)
+        12'h004: lossless_overruns = 0;
+        12'h006: malformed = 0;
+        12'h005: stale_clears.push_back(at_edge);
+        default: credit_error_clears.push_back(at_edge);
+      endcase
     endfunction
 
     // Sum of reserve and headroom over every lossless VC
@@ -344,6 +369,8 @@
         class_strict = data & 8'hFF;
       end else if (address == 12'h003) begin
         return 4'(data & 4'hF);
+      end else if (address >= 12'h004 && address < 12'h008) begin
+        clear_counter(address, at_edge);
       end else if (address >= 12'h010 && address < 12'h018) begin
         class_exponent[address - 12'h010] = data & 3'h7;
       end else if (address >= 12'h018 && address < 12'h020) begin
@@ -384,7 +411,7 @@
       v = address & 7;
       q = (address >> 1) & 31;
       if (address == 12'h000) begin
-        data = 23'h0B1001;
+        data = block_id();
       end else if (address == 12'h001) begin
         data = 23'(pool_cells);
       end else if (address == 12'h002) begin
@@ -437,10 +464,8 @@
       int cells;
       p = int'(word[31:30]);
       if (dequeued[p] <= released[p]) begin
-        if (stale_releases < 16'hFFFF) begin
-          stale_releases++;
-          stale_edges.push_back(at_edge);
-        end
+        stale_releases++;
+        stale_edges.push_back(at_edge);
         return 0;
       end
       released[p]++;
@@ -458,13 +483,58 @@
       return 1;
     endfunction
 
-    // Count stale releases taken at or before an edge
-    function int stale_releases_at(longint at_edge);
-      int count = stale_releases;
-      for (int i = stale_edges.size() - 1; i >= 0 && stale_edges[i] > at_edge; i--) begin
-        count--;
+    // Number of stale releases taken at or before an edge
+    function int stale_taken_by(longint at_edge);
+      int low;
+      int high;
+      int middle;
+      low = 0;
+      high = stale_edges.size();
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (stale_edges[middle] <= at_edge) begin
+          low = middle + 1;
+        end else begin
+          high = middle;
+        end
+      end
+      return low;
+    endfunction
+
+    // STALE_RELEASES as a read taken at read_edge sees it once the releases taken at or before
+    // at_edge are counted. A clear written at edge k and taken before the read leaves the releases
+    // taken from k+2 on (the one at k+1 meets the clear and is lost); a clear written after the
+    // read ends the read's count with the releases taken at or before its edge. Saturating.
+    function int stale_releases_at(longint read_edge, longint at_edge);
+      longint first;
+      longint last;
+      int     count;
+      first = -1000;
+      last = at_edge;
+      foreach (stale_clears[i]) begin
+        if (stale_clears[i] < read_edge) begin
+          first = stale_clears[i] + 2;
+        end else if (stale_clears[i] < last) begin
+          last = stale_clears[i];
+        end
+      end
+      if (last < first) begin
+        return 0;
+      end
+      count = stale_taken_by(last) - stale_taken_by(first - 1);
+      return (count > 16'hFFFF) ? 16'hFFFF : count;
+    endfunction
+
+    // Clear of CREDIT_ERRORS written last before a read taken at this edge, or -1
+    function longint credit_error_clear_before(longint read_edge);
+      longint found;
+      found = -1;
+      foreach (credit_error_clears[i]) begin
+        if (credit_error_clears[i] < read_edge) begin
+          found = credit_error_clears[i];
+        end
       end
-      return count;
+      return found;
     endfunction
 
     // Check a dequeue word against the queue head and apply it
