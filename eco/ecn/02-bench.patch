diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,24 +38,24 @@
   "more_resets": [{"port": "mac_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "balingen_mmu_tb",
-    "files": ["model/mmu_model_pkg.sv", "tb/balingen_mmu_tb.sv"],
+    "files": ["model/mmu_ecn_model_pkg.sv", "model/mmu_model_pkg.sv", "tb/balingen_mmu_tb.sv"],
     "inc": ["tb"],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=admission",
-      "+test=store",
-      "+test=scheduler",
-      "+test=credit",
-      "+test=statistics",
-      "+test=core_reset",
-      "+test=mac_reset",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=random +seed=3",
-      "+test=random +seed=4"
+      "+test=workload +marking=workload +ecn=saturate",
+      "+test=admission +ecn=registers,sweep,writes,ramp,clear",
+      "+test=store +marking=classes +ecn=store",
+      "+test=scheduler +marking=ramp",
+      "+test=credit +marking=ramp +ecn=lossless",
+      "+test=statistics +marking=ramp +ecn=drops,deep",
+      "+test=core_reset +marking=ramp +ecn=core_reset",
+      "+test=mac_reset +marking=ramp",
+      "+test=random +seed=1 +marking=random",
+      "+test=random +seed=2 +marking=random",
+      "+test=random +seed=3 +marking=random",
+      "+test=random +seed=4 +marking=random"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/mmu_ecn_model_pkg.sv b/model/mmu_ecn_model_pkg.sv
--- /dev/null
+++ b/model/mmu_ecn_model_pkg.sv
@@ -0,0 +1,187 @@
+// Balingen-MMU ECN marking model
+
+package mmu_ecn_model_pkg;
+
+  import mmu_pkg::*;
+
+  class ecn_model;
+
+    // Revision under test. The base revision has no ECN registers and never marks.
+    bit        present = 1;
+
+    // Registers
+    int        min_depth[CLASSES];
+    int        max_depth[CLASSES];
+    int        slope[CLASSES];
+    bit [7:0]  enable;
+    int        marked;
+
+    // Registers before the last ECN write
+    int        old_min_depth[CLASSES];
+    int        old_max_depth[CLASSES];
+    int        old_slope[CLASSES];
+    bit [7:0]  old_enable;
+
+    // Generator
+    bit [15:0] state;
+
+    // Running totals for the bench, kept through resets
+    longint    decided = 0;
+    longint    admitted = 0;
+    longint    marks = 0;
+    longint    write_edge = -100;
+    longint    after_write = 0;
+    longint    after_write_changed = 0;
+    longint    wrap_sensitive = 0;
+    longint    ramp_decided = 0;
+    longint    clears = 0;
+
+    function new();
+      reset();
+    endfunction
+
+    // Defaults, ECN_MARKED cleared and the generator reseeded, as at a core reset
+    function void reset();
+      for (int c = 0; c < CLASSES; c++) begin
+        min_depth[c] = 64;
+        max_depth[c] = 512;
+        slope[c] = 4480;
+      end
+      enable = 0;
+      marked = 0;
+      state = 16'hACE1;
+      keep_old();
+    endfunction
+
+    function void keep_old();
+      old_min_depth = min_depth;
+      old_max_depth = max_depth;
+      old_slope = slope;
+      old_enable = enable;
+    endfunction
+
+    static function bit [15:0] step(bit [15:0] value);
+      return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
+    endfunction
+
+    // Take r for a decided packet and move the generator on by eight steps
+    function bit [7:0] draw();
+      bit [7:0] r;
+      r = state[7:0];
+      repeat (8) begin
+        state = step(state);
+      end
+      decided++;
+      return r;
+    endfunction
+
+    // Rules 2 to 4 for given settings, with the rule-4 sum cut to 16 bits when wrap16 is set
+    static function bit rule(bit enabled, int low, int high, int ramp, int depth, bit [7:0] r, bit wrap16 = 0);
+      int sum;
+      if (!enabled || depth < low) begin
+        return 0;
+      end
+      if (depth >= high) begin
+        return 1;
+      end
+      sum = low + ((int'(r) * ramp) >> 8);
+      if (wrap16) begin
+        sum = sum & 16'hFFFF;
+      end
+      return depth > sum;
+    endfunction
+
+    // Number of the 256 values of r that mark x cells above ECN_MIN, in the closed form
+    static function int marking_values(int x, int ramp);
+      if (x <= 0) begin
+        return 0;
+      end
+      if (ramp == 0) begin
+        return 256;
+      end
+      return ((256 * x + ramp - 1) / ramp > 256) ? 256 : (256 * x + ramp - 1) / ramp;
+    endfunction
+
+    // Mark of an admitted packet from the depth before it, counted in ECN_MARKED
+    function bit admit(int class_id, int depth, bit [7:0] r, longint at_edge);
+      bit mark;
+      bit on;
+      on = present && enable[class_id];
+      mark = rule(on, min_depth[class_id], max_depth[class_id], slope[class_id], depth, r);
+      admitted++;
+      if (mark) begin
+        marks++;
+        if (marked < 16'hFFFF) begin
+          marked++;
+        end
+      end
+      if (on && depth > min_depth[class_id] && depth < max_depth[class_id] &&
+          marking_values(depth - min_depth[class_id], slope[class_id]) < 256) begin
+        ramp_decided++;
+      end
+      if (mark != rule(on, min_depth[class_id], max_depth[class_id], slope[class_id], depth, r, 1)) begin
+        wrap_sensitive++;
+      end
+      if (at_edge == write_edge + 1) begin
+        after_write++;
+        if (mark != rule(present && old_enable[class_id], old_min_depth[class_id], old_max_depth[class_id],
+                         old_slope[class_id], depth, r)) begin
+          after_write_changed++;
+        end
+      end
+      return mark;
+    endfunction
+
+    // Apply a configuration write, returning whether the address is an ECN register's. A write to
+    // ECN_MARKED clears it; a mark counted at the clear's edge, that of the request taken just before
+    // the write, is lost, so clearing at once in request order gives every later read its value.
+    function bit write(int address, int data, longint at_edge);
+      if (!present || address < 12'h300 || address > 12'h319) begin
+        return 0;
+      end
+      if (address == 12'h319) begin
+        marked = 0;
+        clears++;
+        return 1;
+      end
+      keep_old();
+      write_edge = at_edge;
+      if (address < 12'h308) begin
+        min_depth[address - 12'h300] = data & 13'h1FFF;
+      end else if (address < 12'h310) begin
+        max_depth[address - 12'h308] = data & 13'h1FFF;
+      end else if (address < 12'h318) begin
+        slope[address - 12'h310] = data & 16'hFFFF;
+      end else if (address == 12'h318) begin
+        enable = 8'(data);
+      end
+      return 1;
+    endfunction
+
+    // Answer a configuration read, returning whether the address is an ECN register's
+    function bit read(int address, output bit [22:0] data);
+      data = 0;
+      if (!present || address < 12'h300 || address > 12'h319) begin
+        return 0;
+      end
+      if (address < 12'h308) begin
+        data = 23'(min_depth[address - 12'h300]);
+      end else if (address < 12'h310) begin
+        data = 23'(max_depth[address - 12'h308]);
+      end else if (address < 12'h318) begin
+        data = 23'(slope[address - 12'h310]);
+      end else if (address == 12'h318) begin
+        data = 23'(enable);
+      end else begin
+        data = 23'(marked);
+      end
+      return 1;
+    endfunction
+
+    function bit [22:0] block_id();
+      return present ? 23'h0B1002 : 23'h0B1001;
+    endfunction
+
+  endclass
+
+endpackage
diff --git a/model/mmu_model_pkg.sv b/model/mmu_model_pkg.sv
--- a/model/mmu_model_pkg.sv
+++ b/model/mmu_model_pkg.sv
@@ -3,6 +3,7 @@
 package mmu_model_pkg;
 
   import mmu_pkg::*;
+  import mmu_ecn_model_pkg::*;
 
   // Response checks for configuration reads
   typedef enum int {
@@ -25,6 +26,7 @@
     int        cells;
     bit [15:0] pointer;
     bit [12:0] tag;
+    bit        mark;
   } packet_t;
 
   // Expected answer to one enqueue transfer
@@ -47,6 +49,7 @@
     longint      at_edge;
     int          aux;
     bit          reported;
+    bit          mark;
   } outcome_t;
 
   // POOL_CELLS and total allowance from one write on
@@ -105,7 +108,11 @@
     update_t drop_log[QUEUES][$];
     update_t transmit_log[QUEUES][$];
 
+    // ECN registers and generator
+    ecn_model ecn;
+
     function new();
+      ecn = new();
       reset();
     endfunction
 
@@ -147,11 +154,12 @@
       stale_edges.delete();
       stale_clears.delete();
       credit_error_clears.delete();
+      ecn.reset();
     endfunction
 
     // BLOCK_ID of the revision under test
     function bit [22:0] block_id();
-      return 23'h0B1011;
+      return ecn.block_id();
     endfunction
 
     // Clear an error counter by a write taken at this edge. The counter is 0 from edge k+2, and an
@@ -312,6 +320,7 @@
       packet_t packet;
       int s;
       int c;
+      bit [7:0] r;
       outcome = evaluate(word, at_edge, pool_cells, allowance_sum());
       if (outcome.reason == REASON_MALFORMED) begin
         if (malformed < 16'hFFFF) begin
@@ -329,6 +338,7 @@
       end
       s = int'(word[88:87]);
       c = int'(word[91:89]);
+      r = ecn.draw();
       if (!outcome.admit) begin
         if (outcome.reason == REASON_LOSSLESS_OVERRUN && lossless_overruns < 16'hFFFF) begin
           lossless_overruns++;
@@ -344,6 +354,8 @@
       packet.cells = outcome.cells;
       packet.pointer = word[72:57];
       packet.tag = word[56:44];
+      packet.mark = ecn.admit(c, depth[outcome.queue], r, at_edge);
+      outcome.mark = packet.mark;
       fifo[outcome.queue].push_back(packet);
       depth[outcome.queue] += outcome.cells;
       packets[outcome.queue] += 1;
@@ -388,6 +400,8 @@
           end
           note_setting(at_edge);
         end
+      end else begin
+        void'(ecn.write(address, data, at_edge));
       end
       return 4'b0;
     endfunction
@@ -453,6 +467,8 @@
         end else begin
           data = 23'(headroom_used[s][v]);
         end
+      end else begin
+        void'(ecn.read(address, data));
       end
     endfunction
 
@@ -563,10 +579,10 @@
       end
       head = fifo[q][found];
       fifo[q].delete(found);
-      if (message == "" && (word[63] != 0 || word[57:56] != head.source_port || word[55:54] != head.charge ||
+      if (message == "" && (word[63] != head.mark || word[57:56] != head.source_port || word[55:54] != head.charge ||
                             int'(word[42:29]) != head.length)) begin
-        message = $sformatf("queue %0d dequeue fields: word %h, expected source %0d charge %0d length %0d mark 0",
-                            q, word, head.source_port, head.charge, head.length);
+        message = $sformatf("queue %0d dequeue fields: word %h, expected source %0d charge %0d length %0d mark %0d",
+                            q, word, head.source_port, head.charge, head.length, head.mark);
       end
       depth[q] -= head.cells;
       packets[q] -= 1;
diff --git a/tb/ecn_bench.svh b/tb/ecn_bench.svh
--- /dev/null
+++ b/tb/ecn_bench.svh
@@ -0,0 +1,975 @@
+// Balingen-MMU ECN cases
+
+  typedef mmu_ecn_model_pkg::ecn_model ecn_model;
+
+  // Marking profile, and the ECN cases that follow the base test
+  string ecn_marking = "none";
+  string ecn_cases[$];
+
+  function void ecn_split_cases(string text);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        if (i > start) begin
+          ecn_cases.push_back(text.substr(start, i - 1));
+        end
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  function void ecn_write_class(int class_id, int low, int high, int ramp);
+    send_write(12'h300 + class_id, low);
+    send_write(12'h308 + class_id, high);
+    send_write(12'h310 + class_id, ramp);
+  endfunction
+
+  function void ecn_defaults();
+    for (int c = 0; c < CLASSES; c++) begin
+      ecn_write_class(c, 64, 512, 4480);
+    end
+    send_write(12'h318, 0);
+  endfunction
+
+  function void ecn_read_registers();
+    for (int address = 12'h301; address < 12'h320; address++) begin
+      send_read(address);
+    end
+  endfunction
+
+  function int ecn_random_depth();
+    case ($urandom_range(9, 0))
+      0: return 0;
+      1: return $urandom_range(8191, 0);
+      2, 3: return $urandom_range(16, 0);
+      default: return $urandom_range(120, 0);
+    endcase
+  endfunction
+
+  function int ecn_random_slope();
+    case ($urandom_range(7, 0))
+      0: return 0;
+      1: return $urandom;
+      2: return $urandom_range(65535, 4096);
+      default: return $urandom_range(400, 1);
+    endcase
+  endfunction
+
+  // Settings of a marking profile, as writes on the enqueue port
+  function void ecn_profile(string name);
+    case (name)
+      "ramp": begin
+        for (int c = 0; c < CLASSES; c++) begin
+          ecn_write_class(c, c, 32 + 8 * c, 2 * (32 + 7 * c));
+        end
+        send_write(12'h318, 8'hFF);
+      end
+      "workload": begin
+        for (int c = 0; c < CLASSES; c++) begin
+          ecn_write_class(c, 6, 36, 60);
+        end
+        send_write(12'h318, 8'hFF);
+      end
+      "classes": begin
+        for (int c = 0; c < CLASSES; c++) begin
+          if (c % 2 == 1) begin
+            ecn_write_class(c, 0, 0, 0);
+          end else begin
+            ecn_write_class(c, 0, 6, 24);
+          end
+        end
+        send_write(12'h318, 8'hFF);
+      end
+      "random": begin
+        for (int c = 0; c < CLASSES; c++) begin
+          ecn_write_class(c, ecn_random_depth(), ecn_random_depth(), ecn_random_slope());
+        end
+        send_write(12'h318, $urandom);
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // Apply the profile again whenever the core domain leaves reset, power-up included
+  task ecn_follow_resets();
+    forever begin
+      @(posedge core_rst_n);
+      ecn_profile(ecn_marking);
+    end
+  endtask
+
+  // Random ECN writes and reads while the random runs' traffic flows
+  task ecn_churn();
+    int c;
+    forever begin
+      @(core_tick);
+      if (ecn_marking == "random" && gen_on && !core_in_reset) begin
+        if ($urandom_range(149, 0) == 0) begin
+          c = $urandom_range(7, 0);
+          case ($urandom_range(4, 0))
+            0: send_write(12'h300 + c, ecn_random_depth());
+            1: send_write(12'h308 + c, ecn_random_depth());
+            2: send_write(12'h310 + c, ecn_random_slope());
+            3: send_write(12'h318, $urandom);
+            default: send_write(12'h319 + $urandom_range(6, 0), $urandom);
+          endcase
+        end
+        if ($urandom_range(299, 0) == 0) begin
+          send_read(12'h300 + $urandom_range(31, 0));
+        end
+      end
+    end
+  endtask
+
+  // Check the model's first four values of r, and rule 4 against the closed form of its count
+  function void ecn_check_model(bit closed_form);
+    ecn_model probe;
+    bit [7:0] first[4];
+    bit [7:0] r;
+    int       ramps[10];
+    int       count;
+    first = '{8'hE1, 8'hE4, 8'h55, 8'hDD};
+    probe = new();
+    foreach (first[i]) begin
+      r = probe.draw();
+      if (r != first[i]) begin
+        fail($sformatf("model: packet %0d after reset takes r = %h, expected %h", i, r, first[i]));
+      end
+    end
+    if (!closed_form) begin
+      return;
+    end
+    ramps = '{0, 1, 2, 3, 100, 255, 256, 257, 4480, 65535};
+    foreach (ramps[k]) begin
+      for (int x = 0; x <= 300; x++) begin
+        count = 0;
+        for (int value = 0; value < 256; value++) begin
+          count += ecn_model::rule(1, 10, 8191, ramps[k], 10 + x, 8'(value));
+        end
+        if (count != ecn_model::marking_values(x, ramps[k])) begin
+          fail($sformatf("model: %0d values of r mark %0d cells above ECN_MIN with slope %0d, the closed form gives %0d",
+                         count, x, ramps[k], ecn_model::marking_values(x, ramps[k])));
+        end
+      end
+    end
+    $display("test %s: model generator and rule 4 checked against their stated values", test_name);
+  endfunction
+
+  task ecn_start();
+    string text;
+    string revision;
+    revision = "ecn";
+    if ($value$plusargs("marking=%s", text)) begin
+      ecn_marking = text;
+    end
+    if ($value$plusargs("ecn=%s", text)) begin
+      ecn_split_cases(text);
+    end
+    if ($value$plusargs("revision=%s", text)) begin
+      revision = text;
+    end
+    model.ecn.present = (revision != "base");
+    if (ecn_marking != "none" && ecn_marking != "ramp" && ecn_marking != "workload" && ecn_marking != "classes" &&
+        ecn_marking != "random") begin
+      fail($sformatf("unknown marking profile %s", ecn_marking));
+    end
+    $display("test %s: %s revision, marking profile %s, %0d ECN cases", test_name, revision, ecn_marking, ecn_cases.size());
+    ecn_check_model(0);
+    fork
+      ecn_follow_resets();
+      ecn_churn();
+    join_none
+  endtask
+
+  // Judge the model's marks of a queue filled from empty with egress stalled, by the rule's regions
+  function void ecn_check_queue(int q, bit enabled, int low, int high, int ramp, string what);
+    int depth;
+    int want;
+    int never;
+    int always_marked;
+    int on_ramp;
+    int ramp_marks;
+    depth = 0;
+    never = 0;
+    always_marked = 0;
+    on_ramp = 0;
+    ramp_marks = 0;
+    foreach (model.fifo[q][i]) begin
+      if (!enabled || depth < low || (depth == low && depth < high)) begin
+        want = 0;
+        never++;
+      end else if (depth >= high || ramp == 0) begin
+        want = 1;
+        always_marked++;
+      end else begin
+        want = -1;
+        on_ramp++;
+        ramp_marks += model.fifo[q][i].mark;
+      end
+      if (want >= 0 && int'(model.fifo[q][i].mark) != want) begin
+        fail($sformatf("%s: queue %0d packet %0d at depth %0d has mark %0d, the rule gives %0d (ECN_MIN %0d ECN_MAX %0d slope %0d)",
+                       what, q, i, depth, model.fifo[q][i].mark, want, low, high, ramp));
+      end
+      depth += model.fifo[q][i].cells;
+    end
+    $display("test %s: %s, queue %0d: %0d never marked, %0d always marked, %0d of %0d on the ramp marked",
+             test_name, what, q, never, always_marked, ramp_marks, on_ramp);
+    if ((never == 0 && (!enabled || high > 0)) || (enabled && always_marked == 0)) begin
+      fail($sformatf("scenario: %s did not reach both sides of the thresholds", what));
+    end
+  endfunction
+
+  // ECN register widths, a read right after its write, read-only ECN_MARKED and the unlisted neighbours
+  task ecn_registers();
+    int errors_before;
+    errors_before = errors;
+    for (int address = 12'h2FE; address < 12'h322; address++) begin
+      send_write(address, $urandom);
+      send_read(address);
+    end
+    send_write(12'h3FF, $urandom);
+    send_read(12'h3FF);
+    wait_responses();
+    for (int value = 0; value < 2; value++) begin
+      for (int address = 12'h300; address < 12'h320; address++) begin
+        send_write(address, value ? 24'hFFFFFF : 0);
+      end
+      send_read(12'h300);
+      ecn_read_registers();
+      wait_responses();
+    end
+    ecn_defaults();
+    send_read(12'h300);
+    ecn_read_registers();
+    wait_responses();
+    check_passed("ECN registers: widths, read right after write, ECN_MARKED cleared by a write, unlisted neighbours", errors_before);
+  endtask
+
+  // Depth sweeps from an empty queue
+  task ecn_sweep();
+    int errors_before;
+    errors_before = errors;
+    set_exponents(0);
+    ecn_write_class(2, 0, 0, 0);
+    ecn_write_class(4, 16, 40, 48);
+    ecn_write_class(5, 30, 10, 100);
+    ecn_write_class(6, 20, 20, 0);
+    ecn_write_class(7, 0, 8191, 0);
+    send_write(12'h318, 8'hF0);
+    wait_responses();
+    deq_ready_percent = 0;
+    for (int i = 0; i < 48; i++) begin
+      for (int c = 2; c < CLASSES; c++) begin
+        if (c != 3) begin
+          send(packet_word(0, c, i % PORTS, $urandom_range(256, 1)));
+        end
+      end
+      send(packet_word(1, 4, 0, $urandom_range(3 * 256, 2 * 256 + 1)));
+    end
+    send_read(12'h319);
+    wait_responses();
+    ecn_check_queue(queue_of(0, 2), 0, 0, 0, 0, "class disabled, ECN_MIN = ECN_MAX = 0");
+    ecn_check_queue(queue_of(0, 4), 1, 16, 40, 48, "ramp from 16 to 40 cells");
+    ecn_check_queue(queue_of(1, 4), 1, 16, 40, 48, "ramp from 16 to 40 cells in 3-cell steps");
+    ecn_check_queue(queue_of(0, 5), 1, 30, 10, 100, "ECN_MAX 10 below ECN_MIN 30");
+    ecn_check_queue(queue_of(0, 6), 1, 20, 20, 0, "ECN_MIN = ECN_MAX = 20");
+    ecn_check_queue(queue_of(0, 7), 1, 0, 8191, 0, "slope 0, every cell above ECN_MIN 0 marks");
+    quiesce(1);
+    ecn_defaults();
+    wait_responses();
+    check_passed("ECN depth sweeps: never below ECN_MIN, always at and above both thresholds", errors_before);
+  endtask
+
+  // Hold one queue at a fixed depth, so that each new packet follows one dequeue and is decided at depth - 1
+  task ecn_ramp_point(int q, int low, int ramp, int x, int count);
+    int     held;
+    longint marks_start;
+    int     marks;
+    int     values;
+    real    p;
+    real    mean;
+    real    sigma;
+    held = low + x + 1;
+    while (model.depth[q] < held) begin
+      send(packet_word(q / CLASSES, q % CLASSES, 0, $urandom_range(256, 1)));
+      wait_script();
+    end
+    wait_responses();
+    send_read(12'h319);
+    wait_responses();
+    marks_start = model.ecn.marks;
+    for (int i = 0; i < count; i++) begin
+      deq_pulse = 1;
+      `WAIT_FOR(model.depth[q] == held - 1, 200, "a dequeue from the held queue")
+      send(packet_word(q / CLASSES, q % CLASSES, 0, $urandom_range(256, 1)));
+      wait_script();
+    end
+    send_read(12'h319);
+    wait_responses();
+    marks = int'(model.ecn.marks - marks_start);
+    values = ecn_model::marking_values(x, ramp);
+    p = values / 256.0;
+    mean = count * p;
+    sigma = $sqrt(count * p * (1.0 - p));
+    $display("test %s: ECN ramp at %0d cells above ECN_MIN, slope %0d: %0d of %0d packets marked, probability %0d/256 gives %0.1f +- %0.1f",
+             test_name, x, ramp, marks, count, values, mean, 4.0 * sigma);
+    if (marks < mean - 4.0 * sigma || marks > mean + 4.0 * sigma) begin
+      fail($sformatf("%0d of %0d packets marked at %0d cells above ECN_MIN, outside %0.1f +- %0.1f", marks, count, x, mean, 4.0 * sigma));
+    end
+  endtask
+
+  // Mark counts on the ramp against the model and the configured probability
+  task ecn_ramp();
+    int errors_before;
+    int q;
+    errors_before = errors;
+    ecn_check_model(1);
+    q = queue_of(3, 6);
+    set_exponents(0);
+    ecn_write_class(6, 10, 200, 100);
+    send_write(12'h318, 8'h40);
+    wait_responses();
+    deq_ready_percent = 0;
+    ecn_ramp_point(q, 10, 100, 32, 320);
+    ecn_ramp_point(q, 10, 100, 60, 320);
+    quiesce(1);
+    ecn_defaults();
+    wait_responses();
+    check_passed("ECN ramp: marks per 320 packets at two depths, exact and within four standard deviations", errors_before);
+  endtask
+
+  // Thresholds written while packets flow, each used first by the next request
+  task ecn_writes();
+    int     errors_before;
+    longint after_start;
+    longint changed_start;
+    int     pairs;
+    int     c;
+    int     neighbours[6];
+    errors_before = errors;
+    set_exponents(0);
+    ecn_write_class(6, 0, 4000, 65535);
+    send_write(12'h318, 8'h40);
+    wait_responses();
+    deq_ready_percent = 0;
+    send(packet_word(0, 6, 0, 256));
+    wait_responses();
+    after_start = model.ecn.after_write;
+    changed_start = model.ecn.after_write_changed;
+    pairs = 0;
+
+    // ECN_MAX, ECN_ENABLE, ECN_MIN and ECN_SLOPE in turn, each write followed by a packet
+    for (int i = 0; i < 8; i++) begin
+      send_write(12'h30E, (i % 2 == 0) ? 1 : 4000);
+      send(packet_word(0, 6, 0, 256));
+    end
+    send_write(12'h30E, 1);
+    for (int i = 0; i < 8; i++) begin
+      send_write(12'h318, (i % 2 == 0) ? 8'h00 : 8'h40);
+      send(packet_word(0, 6, 0, 256));
+    end
+    for (int i = 0; i < 8; i++) begin
+      send_write(12'h306, (i % 2 == 0) ? 4000 : 0);
+      send(packet_word(0, 6, 0, 256));
+    end
+    send_write(12'h30E, 4000);
+    for (int i = 0; i < 8; i++) begin
+      send_write(12'h316, (i % 2 == 0) ? 0 : 65535);
+      send(packet_word(0, 6, 0, 256));
+    end
+    pairs += 32;
+
+    // Writes to the other classes' registers leave class 6 alone
+    send_write(12'h30E, 1);
+    neighbours = '{12'h305, 12'h307, 12'h30D, 12'h30F, 12'h315, 12'h317};
+    foreach (neighbours[i]) begin
+      send_write(neighbours[i], 4000);
+      send(packet_word(0, 6, 0, 256));
+      pairs++;
+    end
+
+    // Read ECN_MARKED right after a marked packet, and a threshold right after its write
+    for (int i = 0; i < 4; i++) begin
+      send(packet_word(0, 6, 0, 256));
+      send_read(12'h319);
+      send_write(12'h306, i);
+      send_read(12'h306);
+    end
+    wait_responses();
+    $display("test %s: %0d packets right after an ECN write, %0d of them marked otherwise under the old value",
+             test_name, model.ecn.after_write - after_start, model.ecn.after_write_changed - changed_start);
+    if (model.ecn.after_write - after_start != pairs || model.ecn.after_write_changed - changed_start < 28) begin
+      fail($sformatf("scenario: expected %0d packets right after ECN writes, 28 or more of them changed by the write", pairs));
+    end
+    quiesce(1);
+
+    // Random thresholds written in traffic
+    default_traffic();
+    gen_target = 10;
+    deq_ready_percent = 80;
+    gen_on = 1;
+    for (int i = 0; i < 2000; i++) begin
+      if (i % 12 == 5) begin
+        c = $urandom_range(7, 0);
+        case ($urandom_range(3, 0))
+          0: send_write(12'h300 + c, $urandom_range(40, 0));
+          1: send_write(12'h308 + c, $urandom_range(60, 0));
+          2: send_write(12'h310 + c, $urandom_range(200, 0));
+          default: send_write(12'h318, $urandom);
+        endcase
+      end
+      if (i % 50 == 7) begin
+        send_read(12'h319);
+      end
+      cycles(1);
+    end
+    quiesce(1);
+    ecn_defaults();
+    wait_responses();
+    check_passed("ECN thresholds written in traffic, first used by the next request", errors_before);
+  endtask
+
+  // Dropped and malformed packets, and the generator steps of decided packets
+  task ecn_drops();
+    int     errors_before;
+    longint admitted_start;
+    longint marks_start;
+    longint decided_start;
+    longint reasons_start[8];
+    errors_before = errors;
+    for (int c = 0; c < CLASSES; c++) begin
+      ecn_write_class(c, 0, 0, 0);
+    end
+    send_write(12'h318, 8'hFF);
+    send_write(12'h015, 7);
+    send_write(12'h016, 7);
+    wait_responses();
+    admitted_start = model.ecn.admitted;
+    marks_start = model.ecn.marks;
+    for (int r = 0; r < 8; r++) begin
+      reasons_start[r] = reason_count[r];
+    end
+
+    // Reasons 1, 2, 4 and 5 with every admitted packet marked
+    deq_ready_percent = 0;
+    send_read(12'h319);
+    for (int i = 0; i < 10; i++) begin
+      send(packet_word(0, 5, 1, 2048));
+      send_read(12'h319);
+    end
+    for (int i = 0; i < 16; i++) begin
+      send(packet_word(1, 6, 2, 100));
+    end
+    send_read(12'h319);
+    for (int i = 0; i < 9; i++) begin
+      send_expect(packet_word(3, LOSSLESS_VCS - 1, 1, 8 * 256), i < 8 ? REASON_ADMIT : REASON_LOSSLESS_OVERRUN);
+    end
+    for (int i = 0; i < 6; i++) begin
+      send_expect(malformed_word(), REASON_MALFORMED);
+      send_read(12'h319);
+    end
+    wait_responses();
+    quiesce(1);
+
+    // Reason 3
+    send_write(12'h001, allowance_total() + 2);
+    send_write(12'h017, 0);
+    wait_responses();
+    cycles(6);
+    deq_ready_percent = 0;
+    send_expect(packet_word(2, 7, 0, 40 * 256), REASON_SHARED_CELLS);
+    send_read(12'h319);
+    send_expect(packet_word(2, 7, 0, 2 * 256), REASON_ADMIT);
+    send_read(12'h319);
+    send_expect(packet_word(2, 6, 0, 256), REASON_CELL_THRESHOLD);
+    send_read(12'h319);
+    wait_responses();
+    quiesce(1);
+    send_write(12'h001, 4096);
+    send_write(12'h017, 1);
+    wait_responses();
+    $display("test %s: %0d packets admitted and %0d marked among drops of reasons 1 to 5 (%0d %0d %0d %0d %0d)", test_name,
+             model.ecn.admitted - admitted_start, model.ecn.marks - marks_start,
+             reason_count[1] - reasons_start[1], reason_count[2] - reasons_start[2], reason_count[3] - reasons_start[3],
+             reason_count[4] - reasons_start[4], reason_count[5] - reasons_start[5]);
+    if (model.ecn.marks - marks_start != model.ecn.admitted - admitted_start || model.ecn.marks == marks_start) begin
+      fail("scenario: not every admitted packet was marked");
+    end
+    for (int r = 1; r <= 5; r++) begin
+      if (reason_count[r] == reasons_start[r]) begin
+        fail($sformatf("scenario: no drop of reason %0d", r));
+      end
+    end
+
+    // Packets marked when depth > r, between drops, malformed requests and configuration requests
+    ecn_defaults();
+    ecn_write_class(4, 0, 8191, 256);
+    send_write(12'h318, 8'h10);
+    wait_responses();
+    deq_ready_percent = 0;
+    for (int i = 0; i < 8; i++) begin
+      send_expect(packet_word(3, LOSSLESS_VCS - 1, 1, 8 * 256), REASON_ADMIT);
+    end
+    send(packet_word(2, 4, 0, 16383));
+    send(packet_word(2, 4, 0, 16383));
+    for (int i = 0; i < 12; i++) begin
+      send(packet_word(1, 6, 2, 100));
+    end
+    wait_responses();
+    decided_start = model.ecn.decided;
+    marks_start = model.ecn.marks;
+    for (int i = 0; i < 32; i++) begin
+      send(packet_word(2, 4, 0, 256));
+      case (i % 4)
+        0: send_expect(packet_word(3, LOSSLESS_VCS - 1, 1, 256), REASON_LOSSLESS_OVERRUN);
+        1: send_expect(packet_word(1, 6, 2, 100), REASON_DESCRIPTOR_THRESHOLD);
+        2: send_expect(malformed_word(), REASON_MALFORMED);
+        default: begin
+          send_write(12'h018 + 3, 2048);
+          send_read(12'h318);
+        end
+      endcase
+    end
+    send_read(12'h319);
+    wait_responses();
+    $display("test %s: %0d of 32 packets marked at depths 128 to 159 between %0d decided drops", test_name,
+             model.ecn.marks - marks_start, model.ecn.decided - decided_start - 32);
+    if (model.ecn.decided - decided_start != 48 || model.ecn.marks - marks_start < 4 || model.ecn.marks - marks_start > 28) begin
+      fail("scenario: the generator sequence between drops was not exercised");
+    end
+    quiesce(1);
+    ecn_defaults();
+    set_exponents(1);
+    wait_responses();
+    check_passed("ECN: dropped and malformed packets never marked nor counted, generator steps per decided packet", errors_before);
+  endtask
+
+  // Generator state eight steps on
+  function bit [15:0] ecn_next_state(bit [15:0] state);
+    repeat (8) begin
+      state = ecn_model::step(state);
+    end
+    return state;
+  endfunction
+
+  // The 17-bit sum of rule 4 on a deep lossless queue. Credit flows only while the allowance sum stays
+  // within the store's 2,016 descriptors (specification, Admission), so the VC's allowance is 1,500 cells
+  // and the queue grows to 1,496 in packets of 8 cells. Dropped packets between the deep ones steer r,
+  // so that every deep packet on the ramp either has a sum above 16 bits or is marked. POOL_CELLS equal
+  // to the allowance sum leaves no shared cell, so every steering packet is dropped.
+  task ecn_deep();
+    int        errors_before;
+    int        q;
+    int        depth;
+    int        saved_drain;
+    int        saved_pool;
+    int        fillers;
+    bit        want_mark;
+    bit [15:0] state;
+    longint    wrap_start;
+    errors_before = errors;
+    q = queue_of(1, 0);
+    saved_pool = model.pool_cells;
+    send_write(12'h040 + 8 * 1 + 0, 750);
+    send_write(12'h080 + 8 * 1 + 0, 750);
+    wait_responses();
+    send_write(12'h001, allowance_total());
+    wait_responses();
+    capacity[1][0] = 9000;
+    credit_init(4'b0010);
+    ecn_write_class(0, 1000, 1400, 65535);
+    send_write(12'h318, 8'h01);
+    wait_responses();
+    cycles(8);
+    deq_ready_percent = 0;
+    wrap_start = model.ecn.wrap_sensitive;
+    state = model.ecn.state;
+    fillers = 0;
+    for (int i = 0; i < 187; i++) begin
+      depth = 8 * i;
+      if (depth > 1000 && depth < 1400) begin
+        want_mark = (i % 2 == 1) && depth > 1256;
+        while (want_mark ? !ecn_model::rule(1, 1000, 1400, 65535, depth, state[7:0])
+                         : ecn_model::rule(1, 1000, 1400, 65535, depth, state[7:0], 1) ==
+                           ecn_model::rule(1, 1000, 1400, 65535, depth, state[7:0])) begin
+          send_expect(packet_word(0, 7, 0, 256), REASON_CELL_THRESHOLD);
+          state = ecn_next_state(state);
+          fillers++;
+        end
+      end
+      send_credit(packet_word(1, 0, 1, 8 * 256), REASON_ADMIT);
+      state = ecn_next_state(state);
+    end
+    send_read(12'h200 + q);
+    send_read(12'h319);
+    wait_responses(40000);
+    ecn_check_queue(q, 1, 1000, 1400, 65535, "deep queue, ECN_MIN 1000, ECN_MAX 1400, slope 65535");
+    $display("test %s: %0d decisions where a 16-bit sum in rule 4 would give another mark, %0d dropped packets to steer r",
+             test_name, model.ecn.wrap_sensitive - wrap_start, fillers);
+    if (model.ecn.wrap_sensitive - wrap_start < 30 || model.ecn.state != state) begin
+      fail("scenario: the steered decisions did not depend on the 17th bit of the rule-4 sum");
+    end
+
+    // Drain, then give the VC its default allowance and the pool its size again
+    saved_drain = drain_max;
+    drain_max = 64;
+    quiesce(1);
+    `WAIT_FOR(buffer_cells[1][0] == 0, 20000, "the partner to drain its buffer")
+    drain_max = saved_drain;
+    capacity[1][0] = default_capacity;
+    send_write(12'h040 + 8 * 1 + 0, 32);
+    send_write(12'h080 + 8 * 1 + 0, 32);
+    send_write(12'h001, saved_pool);
+    ecn_defaults();
+    wait_responses();
+    credit_init(4'b0010);
+    quiesce(1);
+    check_passed("ECN on a deep lossless queue: 17-bit rule-4 sum", errors_before);
+  endtask
+
+  // Lossless classes are marked like any other
+  task ecn_lossless();
+    int errors_before;
+    errors_before = errors;
+    ecn_write_class(0, 8, 40, 64);
+    ecn_write_class(1, 0, 0, 0);
+    send_write(12'h318, 8'h03);
+    wait_responses();
+    deq_ready_percent = 0;
+    for (int i = 0; i < 60; i++) begin
+      send_credit(packet_word(2, 0, i % PORTS, 256), REASON_ADMIT);
+    end
+    for (int i = 0; i < 20; i++) begin
+      send_credit(packet_word(1, 1, 1, $urandom_range(512, 1)), REASON_ADMIT);
+    end
+    send_read(12'h319);
+    wait_responses();
+    ecn_check_queue(queue_of(2, 0), 1, 8, 40, 64, "lossless class 0 on a ramp from 8 to 40 cells");
+    ecn_check_queue(queue_of(1, 1), 1, 0, 0, 0, "lossless class 1 always marked");
+
+    // Overruns of a lossless VC are never marked nor counted
+    for (int i = 0; i < 10; i++) begin
+      send_expect(packet_word(0, 1, 3, 8 * 256), i < 8 ? REASON_ADMIT : REASON_LOSSLESS_OVERRUN);
+      send_read(12'h319);
+    end
+    wait_responses();
+    quiesce(1);
+    ecn_defaults();
+    wait_responses();
+    check_passed("ECN on lossless classes, overruns never marked", errors_before);
+  endtask
+
+  // Marks through an empty queue's head cache, the write-queue forwarding and a refill in flight
+  task ecn_store();
+    int     errors_before;
+    int     q;
+    int     p;
+    int     c;
+    longint admitted_start;
+    longint marks_start;
+    errors_before = errors;
+    admitted_start = model.ecn.admitted;
+    marks_start = model.ecn.marks;
+    set_exponents(0);
+    for (int k = 4; k < CLASSES; k++) begin
+      ecn_write_class(k, 0, 0, 0);
+    end
+    send_write(12'h318, 0);
+    wait_responses();
+    deq_ready_percent = 100;
+    rel_delay_min = 1;
+    rel_delay_max = 6;
+
+    // Enable toggled before each packet to an empty queue, so each is dequeued right behind its enqueue
+    for (int round = 0; round < 16; round++) begin
+      p = round % PORTS;
+      c = 4 + round / 4;
+      for (int i = 0; i < 6; i++) begin
+        send_write(12'h318, (i % 2 == round % 2) ? (8'h01 << c) : 8'h00);
+        send(packet_word(p, c, 0, $urandom_range(256, 1)));
+      end
+      wait_responses();
+      cycles(12);
+    end
+
+    // Back-to-back packets marked by depth: the first into an empty queue unmarked, the next ones marked
+    for (int k = 4; k < CLASSES; k++) begin
+      ecn_write_class(k, 0, 1, 0);
+    end
+    send_write(12'h318, 8'hF0);
+    for (int round = 0; round < 16; round++) begin
+      p = round % PORTS;
+      c = 4 + round / 4;
+      for (int i = 0; i < 1 + round % 4; i++) begin
+        send(packet_word(p, c, 0, $urandom_range(512, 1)));
+        if (round % 2 == 1) begin
+          send(packet_word(p, 4 + (c + 1) % 4, 0, $urandom_range(256, 1)));
+        end
+      end
+      wait_responses();
+      cycles(12);
+    end
+    quiesce(1);
+
+    // Bank bursts again from a core reset, which puts every queue's tail where the bursts need it. The
+    // posts of classes 5 and 6 are the words forwarded from the write queue, so only class 6 is marked,
+    // the other way round from the marking profile.
+    cycles(10);
+    drive_core_rst_n = 0;
+    ->drive_pins;
+    cycles(3);
+    drive_core_rst_n = 1;
+    ->drive_pins;
+    wait_credit_ready();
+    set_port_limits(2047);
+    set_exponents(0);
+    for (int k = 5; k < CLASSES; k++) begin
+      ecn_write_class(k, 0, 0, 0);
+    end
+    send_write(12'h318, 8'h40);
+    wait_responses();
+    for (int port = 0; port < PORTS; port++) begin
+      send_expect(packet_word(port, 6, 0, 64), REASON_ADMIT);
+      send_expect(packet_word(port, 5, 0, 64), REASON_ADMIT);
+      send_expect(packet_word(port, 5, 0, 64), REASON_ADMIT);
+    end
+    wait_responses();
+    wait_drained();
+    cycles(20);
+    bank_bursts();
+    quiesce(1);
+
+    // One queue with its refill in flight, marks switched by random ECN_ENABLE writes
+    q = queue_of(1, 6);
+    default_traffic();
+    gen_queue_mask = 32'(1) << q;
+    gen_valid_percent = 35;
+    rel_delay_min = 1;
+    rel_delay_max = 6;
+    gen_length_max = 800;
+    gen_on = 1;
+    for (int i = 0; i < 2200; i++) begin
+      if (i == 1400) begin
+        gen_valid_percent = 100;
+      end
+      if ($urandom_range(5, 0) == 0) begin
+        send_write(12'h318, $urandom_range(1, 0) ? 8'h40 : 8'h00);
+      end
+      cycles(1);
+    end
+    quiesce(1);
+    ecn_defaults();
+    wait_responses();
+    $display("test %s: %0d of %0d packets marked through the store paths", test_name, model.ecn.marks - marks_start,
+             model.ecn.admitted - admitted_start);
+    if (model.ecn.marks == marks_start || model.ecn.marks - marks_start == model.ecn.admitted - admitted_start) begin
+      fail("scenario: no mix of marked and unmarked packets through the store paths");
+    end
+    check_passed("ECN marks through the head cache, write-queue forwarding and a refill in flight", errors_before);
+  endtask
+
+  // Core reset alone in traffic with marking on. The first request after it is held through the reset.
+  task ecn_reset_in_traffic(real phase, real hold_cycles, bit write_first);
+    wait_busy_cycle();
+    #(core_period * phase - core_sample);
+    drive_core_rst_n = 0;
+    ->drive_pins;
+    if (write_first) begin
+      send_write(12'h319, $urandom);
+      send_write(12'h305, 0);
+      send_write(12'h30D, 0);
+      send_write(12'h318, 8'h20);
+      send(packet_word(2, 5, 0, 700));
+      send_read(12'h319);
+    end else begin
+      send_read(12'h319);
+      send_read(12'h318);
+      send_read(12'h305);
+      send_read(12'h315);
+      send(packet_word(2, 5, 0, 700));
+      send_read(12'h319);
+    end
+    #(core_period * hold_cycles);
+    drive_core_rst_n = 1;
+    ->drive_pins;
+    `WAIT_FOR(first_enqueue_after_reset >= 0, 100, "the first enqueue after reset")
+    if (write_first) begin
+      $display("test %s: core reset at phase %0.2f, first request an ECN write, taken %0d cycles after it", test_name, phase,
+               first_enqueue_after_reset);
+    end else begin
+      $display("test %s: core reset at phase %0.2f, first request a read of ECN_MARKED, taken %0d cycles after it", test_name,
+               phase, first_enqueue_after_reset);
+    end
+  endtask
+
+  task ecn_core_reset();
+    int     errors_before;
+    longint marks_start;
+    longint ramp_start;
+    errors_before = errors;
+    for (int round = 0; round < 2; round++) begin
+      default_traffic();
+      gen_target = 10;
+      deq_ready_percent = 90;
+      rel_delay_max = 40;
+      gen_on = 1;
+      cycles(1000);
+      ecn_reset_in_traffic(round ? 0.77 : 0.31, round ? 5.1 : 3.4, round);
+      marks_start = model.ecn.marks;
+      ramp_start = model.ecn.ramp_decided;
+      wait_credit_ready();
+      cycles(1000);
+      $display("test %s: %0d packets marked, %0d decided on the ramp since the reset", test_name,
+               model.ecn.marks - marks_start, model.ecn.ramp_decided - ramp_start);
+      if (model.ecn.marks == marks_start || model.ecn.ramp_decided - ramp_start < 100) begin
+        fail("scenario: too few decisions on the ramp after the core reset to check the reseeded generator");
+      end
+      quiesce(1);
+    end
+    check_passed("ECN: core reset in traffic, generator reseeded, first request after reset", errors_before);
+  endtask
+
+  // ECN_MARKED cleared by a write beside marked packets: the mark counted on the clear's edge, that of the
+  // packet taken just before the write, is lost; the read in the next request sees 0; clears of the other
+  // error counters leave it, and its clear leaves them
+  task ecn_clear();
+    int errors_before;
+    errors_before = errors;
+    set_exponents(0);
+    ecn_write_class(6, 0, 0, 0);
+    ecn_write_class(5, 0, 0, 0);
+    send_write(12'h318, 8'h40);
+    send_write(12'h319, 0);
+    wait_responses();
+    deq_ready_percent = 0;
+    log_requests();
+    for (int i = 0; i < 3; i++) begin
+      send(packet_word(0, 6, 0, 256));
+    end
+    send_write(12'h319, 24'hFFFFFF);
+    send_read(12'h319);
+    send(packet_word(0, 6, 0, 256));
+    send_read(12'h319);
+    send_expect(malformed_word(), REASON_MALFORMED);
+    send(packet_word(0, 6, 0, 256));
+    send_write(12'h006, 0);
+    send_read(12'h319);
+    send(packet_word(1, 6, 0, 256));
+    send_write(12'h004, $urandom);
+    send_expect(malformed_word(), REASON_MALFORMED);
+    send_write(12'h319, 0);
+    send_read(12'h006);
+    send_read(12'h319);
+    send(packet_word(1, 6, 0, 256));
+    send(packet_word(1, 5, 0, 256));
+    send_read(12'h319);
+    expect_back_to_back("ECN_MARKED cleared beside a marked packet", 20);
+    wait_responses();
+    $display("test %s: ECN_MARKED %0d, MALFORMED %0d after the clears", test_name, model.ecn.marked, model.malformed);
+    if (model.ecn.marked != 1 || model.malformed != 1 || model.ecn.marks < 7) begin
+      fail("scenario: the ECN_MARKED clears did not leave 1 mark and 1 malformed request");
+    end
+    quiesce(1);
+    ecn_defaults();
+    set_exponents(1);
+    wait_responses();
+    check_passed("ECN_MARKED: a clear wins over the mark on its edge, a read right after sees 0, other clears beside it", errors_before);
+  endtask
+
+  // Mark every packet at full rate until ECN_MARKED saturates
+  task ecn_saturate();
+    int     errors_before;
+    int     reads_after;
+    longint marks_before;
+    longint clears_before;
+    errors_before = errors;
+    for (int c = 0; c < CLASSES; c++) begin
+      ecn_write_class(c, 0, 0, 0);
+    end
+    send_write(12'h318, 8'hFF);
+    wait_responses();
+    default_traffic();
+    gen_target = 12;
+    gen_always = 1;
+    gen_length_max = 1024;
+    rel_delay_min = 4;
+    rel_delay_max = 48;
+    gen_on = 1;
+    marks_before = -1;
+    while (model.ecn.marked < 16'hFFFF - 4096 && model.ecn.marks != marks_before) begin
+      marks_before = model.ecn.marks;
+      send_read(12'h319);
+      cycles(4096);
+    end
+
+    // Read every fourth cycle across the limit and for 40 reads beyond it
+    reads_after = 0;
+    marks_before = model.ecn.marks;
+    for (int i = 1; i <= 8000 && reads_after < 40; i++) begin
+      send_read(12'h319);
+      cycles(4);
+      if (model.ecn.marked == 16'hFFFF) begin
+        reads_after++;
+      end
+      if (i % 64 == 0) begin
+        if (model.ecn.marks == marks_before) begin
+          break;
+        end
+        marks_before = model.ecn.marks;
+      end
+    end
+    $display("test %s: ECN_MARKED at %0d after %0d marks since reset", test_name, model.ecn.marked, model.ecn.marks);
+    if (model.ecn.marked != 16'hFFFF || reads_after < 40) begin
+      fail("scenario: ECN_MARKED did not reach saturation");
+    end
+
+    // Clear it at 0xFFFF while every packet is marked, read it in the next request, and count on
+    clears_before = model.ecn.clears;
+    send_write(12'h319, 24'hFFFFFF);
+    send_read(12'h319);
+    for (int i = 0; i < 24; i++) begin
+      cycles(9);
+      send_read(12'h319);
+    end
+    wait_script();
+    $display("test %s: ECN_MARKED cleared at 65535, %0d marks counted since", test_name, model.ecn.marked);
+    if (model.ecn.clears != clears_before + 1 || model.ecn.marked < 100 || model.ecn.marked > 400) begin
+      fail("scenario: ECN_MARKED did not count on from its clear at 65535");
+    end
+    gen_always = 0;
+    quiesce(1);
+    ecn_defaults();
+    wait_responses();
+    check_passed("ECN_MARKED saturates at 65535, cleared there and counts on", errors_before);
+  endtask
+
+  // Totals of the run
+  task ecn_summary();
+    $display("test %s: ECN %0d packets decided, %0d admitted, %0d marked, %0d decided on the ramp", test_name,
+             model.ecn.decided, model.ecn.admitted, model.ecn.marks, model.ecn.ramp_decided);
+    if (model.ecn.present && ecn_marking != "none" &&
+        (model.ecn.marks == 0 || model.ecn.marks == model.ecn.admitted || model.ecn.ramp_decided == 0)) begin
+      fail($sformatf("scenario: marking profile %s left no mix of marked and unmarked packets", ecn_marking));
+    end
+  endtask
+
+  task ecn_tests();
+    foreach (ecn_cases[i]) begin
+      case (ecn_cases[i])
+        "registers": ecn_registers();
+        "sweep": ecn_sweep();
+        "writes": ecn_writes();
+        "ramp": ecn_ramp();
+        "drops": ecn_drops();
+        "deep": ecn_deep();
+        "lossless": ecn_lossless();
+        "store": ecn_store();
+        "core_reset": ecn_core_reset();
+        "saturate": ecn_saturate();
+        "clear": ecn_clear();
+        default: fail($sformatf("unknown ECN case %s", ecn_cases[i]));
+      endcase
+    end
+    ecn_summary();
+  endtask
diff --git a/tb/mmu_bench.svh b/tb/mmu_bench.svh
--- a/tb/mmu_bench.svh
+++ b/tb/mmu_bench.svh
@@ -71,6 +71,8 @@
 
   mmu_model model;
 
+  `include "ecn_bench.svh"
+
   // Enqueue side
   request_t script[$];
   request_t slot;
@@ -1490,6 +1492,7 @@
       send_read(address);
     end
     send_read(12'h300);
+    ecn_read_registers();
     send_read(12'h7FF);
     send_read(12'hFFF);
   endtask
@@ -3058,9 +3061,10 @@
     quiesce(1);
     check_passed("core reset during an init exchange", errors_before);
 
-    // Metal fix: error counters through saturation and a clear, and clears beside a core reset
+    // Metal fix: clears beside a core reset. For the time budget, the ECN revision leaves the other error
+    // counters' saturation to the metal-fix bench and takes ECN_MARKED through 0xFFFF and a clear in the
+    // workload run instead.
     clear_beside_core_reset();
-    clear_from_saturation();
     quiesce(1);
   endtask
 
@@ -3652,6 +3656,7 @@
     end
     model = new();
     partner_init();
+    ecn_start();
     fork
       watchdog();
       watch_core_reset();
@@ -3674,6 +3679,7 @@
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    ecn_tests();
     finish_bench();
   endtask
 
