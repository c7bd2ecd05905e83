// Balingen-MMU bench environment

`define WAIT_FOR(condition, limit, what) \
  begin \
    int waited_cycles; \
    waited_cycles = 0; \
    while (!(condition)) begin \
      @(core_tick); \
      waited_cycles++; \
      if (waited_cycles > (limit)) begin \
        fail($sformatf("timed out after %0d cycles waiting for %s", waited_cycles, what)); \
        dump_state(); \
        finish_bench(); \
      end \
    end \
  end

class mmu_bench;

  // Request waiting for the enqueue port
  typedef struct {
    bit [95:0] word;
    bit        wait_credit;
    bit        generated;
    int        release_port;
    bit        dequeue_same_edge;
    int        expect_reason;
  } request_t;

  // Init acknowledge the partner owes
  typedef struct {
    int        port;
    bit [15:0] number;
    longint    due;
  } ack_t;

  // Dequeued descriptor held by egress until its release
  typedef struct {
    bit [31:0] word;
    longint    due;
  } egress_t;

  // Run settings
  real     core_sample;
  real     mac_sample;
  string   test_name = "workload";
  int      seed = 1;
  bit      trace_credit = 0;
  bit      trace_requests = 0;
  bit      started = 0;
  event    core_tick;
  event    mac_tick;

  // Results
  int     errors = 0;
  int     max_latency = 0;
  longint edge_count = 0;
  longint mac_edge_count = 0;
  longint enq_transfers = 0;
  longint deq_transfers = 0;
  longint rel_transfers = 0;
  longint ready_low_cycles = 0;
  longint ready_high_edge = 0;
  longint crd_in_messages = 0;
  longint crd_out_messages = 0;
  longint reason_count[8];
  longint deq_count_queue[QUEUES];
  longint deq_bytes_queue[QUEUES];
  int     last_index[QUEUES];

  mmu_model model;

  // Enqueue side
  request_t script[$];
  request_t slot;
  bit       slot_valid = 0;
  outcome_t expected[$];
  bit       pend_enq = 0;
  bit [15:0] next_pointer = 0;
  bit [15:0] next_request_id = 0;
  int       force_release_port = -1;
  bit       force_dequeue = 0;
  bit       drove_enq_valid = 0;
  int       limit_before[PORTS];
  longint   limit_change_edge[PORTS] = '{-100, -100, -100, -100};
  longint   presented[$];
  int       first_enqueue_after_reset = -1;

  // Generator settings
  bit        gen_on = 0;
  bit [31:0] gen_queue_mask = '1;
  int        gen_target = 0;
  bit        gen_always = 0;
  int        gen_length_min = 64;
  int        gen_length_max = 1500;
  int        gen_lossless_percent = 30;
  bit        gen_respect_credit = 1;
  bit        gen_random_source = 0;
  int        gen_read_percent = 0;
  int        gen_malformed_percent = 0;
  int        gen_valid_percent = 100;

  // Egress side
  int        deq_ready_percent = 100;
  bit        deq_pulse = 0;
  bit        pend_deq = 0;
  bit [63:0] pend_deq_word;
  bit        last_deq_waiting = 0;
  bit [63:0] last_deq_word;
  bit        drove_deq_ready = 0;
  int        rel_delay_min = 2;
  int        rel_delay_max = 30;
  bit [3:0]  rel_slow_ports = 0;
  int        rel_slow_delay = 300;
  bit [3:0]  rel_hold_ports = 0;
  bit        rel_hold_shared = 0;
  bit        rel_hold_lossless = 0;
  bit        rel_hold_all = 0;
  int        rel_bank_only = -1;
  int        rel_bank_kept = -1;
  bit        rel_flush = 0;
  int        rel_percent = 100;
  egress_t   egress[$];
  bit [31:0] rel_script[$];
  bit        index_out[int];
  bit        pend_rel = 0;
  bit        pend_rel_script = 0;
  bit [31:0] pend_rel_word;

  // Core reset tracking
  bit core_in_reset = 1;
  bit core_reset_fell = 0;
  bit core_rst_at_edge = 0;
  int cycles_since_reset = 0;
  longint core_reset_mac_edge = -100;
  int core_resets = 0;

  // Statistics read checks
  bit [22:0] latched_high[2];
  bit        latched_valid[2];
  longint    last_counter_value[2][QUEUES];
  bit        quiet = 0;
  bit        quiet_drained = 0;

  // Link partner, upstream direction (packets to the block, U from the block)
  bit [15:0] up_known[PORTS][LOSSLESS_VCS];
  bit        up_valid[PORTS][LOSSLESS_VCS];
  bit [15:0] up_sent[PORTS][LOSSLESS_VCS];
  int        admitted_epoch[PORTS][LOSSLESS_VCS];
  bit        await_init[PORTS];
  bit        maybe_init[PORTS];
  bit        init_window[PORTS];
  int        acks_pending[PORTS];
  ack_t      acks[$];
  bit [15:0] exchange_number[PORTS];
  bit        number_may_skip[PORTS];
  longint    core_reset_end_edge = 0;
  bit        first_after_core_reset[PORTS];
  int        init_count[PORTS];
  longint    settled_edge[PORTS];
  int        ack_delay_min = 2;
  int        ack_delay_max = 6;

  // Link partner, downstream direction (G to the block, cells from egress)
  int        buffer_cells[PORTS][LOSSLESS_VCS];
  int        capacity[PORTS][LOSSLESS_VCS];
  int        default_capacity = 256;
  int        grant_total[PORTS][LOSSLESS_VCS];
  int        grant_sent[PORTS][LOSSLESS_VCS];
  bit        grant_pending[PORTS][LOSSLESS_VCS];
  bit        grant_valid[PORTS];
  int        received[PORTS][LOSSLESS_VCS];
  bit        drain_hold[PORTS][LOSSLESS_VCS];
  int        drain_percent = 50;
  int        drain_max = 4;
  bit        hold_totals[PORTS];
  bit [31:0] inject[$];
  int        grant_turn = 0;

  // Credit error accounting
  int     credit_errors_known = 0;
  longint credit_error_edges[$];
  int     credit_errors_ambiguous = 0;

  // MAC side tracking
  bit        mac_in_reset = 1;
  bit        mac_reset_fell = 0;
  bit        mac_rst_at_edge = 0;
  bit        pend_out = 0;
  bit [31:0] pend_out_word;
  bit        drove_crd_in = 0;
  int        mac_resets = 0;

  // Report a failed check
  function void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL [%s] edge %0d, %0t: %s", test_name, edge_count, $realtime, message);
    end
  endfunction

  // Print what the bench holds, after a time-out
  function void dump_state();
    $display("state: enq_ready %b enq_valid %b slot %b script %0d expected %0d, deq_valid %b deq_ready %b, queued %0d, egress %0d",
             enq_ready, enq_valid, slot_valid, script.size(), expected.size(), deq_valid, deq_ready, model.queued_packets(), egress.size());
    $display("state: shared cells %0d descriptors %0d, outstanding per port %0d %0d %0d %0d, enq_ready last high at edge %0d",
             model.shared_cells_used, model.shared_descriptors_used, model.outstanding(0), model.outstanding(1),
             model.outstanding(2), model.outstanding(3), ready_high_edge);
    $display("state: deq_data %h (port %0d class %0d)", deq_data, deq_data[62:61], deq_data[60:58]);
    for (int p = 0; p < PORTS; p++) begin
      $display("state: port %0d maybe_init %b init_window %b acks %0d await %b up_valid %b%b", p, maybe_init[p], init_window[p],
               acks_pending[p], await_init[p], up_valid[p][0], up_valid[p][1]);
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        $display("state: port %0d VC %0d buffer %0d of %0d, granted %0d, received %0d, queued %0d", p, v, buffer_cells[p][v],
                 capacity[p][v], grant_sent[p][v], received[p][v], model.fifo[queue_of(p, v)].size());
      end
    end
  endfunction

  // Close the run with its verdict
  task finish_bench();
    $display("summary: %0d enqueue, %0d dequeue, %0d release transfers, %0d credit messages in, %0d out, %0d core and %0d MAC resets",
             enq_transfers, deq_transfers, rel_transfers, crd_in_messages, crd_out_messages, core_resets, mac_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task watchdog();
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_bench();
  endtask

  // Handshake outputs must fall as soon as a reset asserts
  task watch_core_reset();
    forever begin
      @(negedge core_rst_n);
      core_reset_fell = 1;
      #0.002;
      if (enq_ready !== 1'b0 || rsp_valid !== 1'b0 || deq_valid !== 1'b0) begin
        fail($sformatf("enq_ready %b rsp_valid %b deq_valid %b not 0 just after core_rst_n fell", enq_ready, rsp_valid, deq_valid));
      end
    end
  endtask

  task watch_mac_reset();
    forever begin
      @(negedge mac_rst_n);
      mac_reset_fell = 1;
      #0.002;
      if (crd_out_valid !== 1'b0) begin
        fail("crd_out_valid not 0 just after mac_rst_n fell");
      end
    end
  endtask

  task check_power_up();
    #0.5;
    if (enq_ready !== 1'b0 || rsp_valid !== 1'b0 || deq_valid !== 1'b0 || crd_out_valid !== 1'b0) begin
      fail("handshake outputs not 0 while both resets are asserted at power-up");
    end
  endtask

  // Core-side engine, one step per core_clk edge
  task core_engine();
    forever begin
      @(posedge core_clk);
      edge_count++;
      core_rst_at_edge = core_rst_n;
      #(core_sample);
      core_step();
      ->drive_pins;
      if (errors > 200) begin
        finish_bench();
      end
      ->core_tick;
    end
  endtask

  // MAC-side engine, one step per mac_clk edge
  task mac_engine();
    forever begin
      @(posedge mac_clk);
      mac_edge_count++;
      mac_rst_at_edge = mac_rst_n;
      #(mac_sample);
      mac_step();
      ->drive_pins;
      ->mac_tick;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Request words

  function bit [95:0] random_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  function bit [95:0] packet_word(int port, int class_id, int source, int length);
    bit [95:0] word;
    word = random_word();
    word[95:94] = 2'b00;
    word[93:92] = 2'(port);
    word[91:89] = 3'(class_id);
    word[88:87] = 2'(source);
    word[86:73] = 14'(length);
    word[72:57] = next_pointer;
    word[39:24] = next_request_id;
    next_pointer++;
    next_request_id++;
    return word;
  endfunction

  function bit [95:0] read_word(int address);
    bit [95:0] word;
    word = random_word();
    word[95:94] = 2'b10;
    word[93:82] = 12'(address);
    return word;
  endfunction

  function bit [95:0] write_word(int address, int data);
    bit [95:0] word;
    word = random_word();
    word[95:94] = 2'b01;
    word[93:82] = 12'(address);
    word[81:58] = 24'(data);
    return word;
  endfunction

  function bit [95:0] malformed_word();
    bit [95:0] word;
    word = random_word();
    if ($urandom_range(1, 0) == 0) begin
      word[95:94] = 2'b11;
    end else begin
      word[95:94] = 2'b00;
      word[86:73] = 0;
    end
    word[39:24] = next_request_id;
    next_request_id++;
    return word;
  endfunction

  function request_t make_request(bit [95:0] word);
    request_t request;
    request.word = word;
    request.wait_credit = 0;
    request.generated = 0;
    request.release_port = -1;
    request.dequeue_same_edge = 0;
    request.expect_reason = -1;
    return request;
  endfunction

  function void send(bit [95:0] word);
    script.push_back(make_request(word));
  endfunction

  function void send_expect(bit [95:0] word, int reason);
    request_t request;
    request = make_request(word);
    request.expect_reason = reason;
    script.push_back(request);
  endfunction

  function void send_credit(bit [95:0] word, int reason);
    request_t request;
    request = make_request(word);
    request.wait_credit = 1;
    request.expect_reason = reason;
    script.push_back(request);
  endfunction

  function void send_read(int address);
    send(read_word(address));
  endfunction

  function void send_write(int address, int data);
    send(write_word(address, data));
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic generator

  function int random_read_address();
    int roll;
    int s;
    int v;
    roll = $urandom_range(99, 0);
    s = $urandom_range(3, 0);
    v = $urandom_range(3, 0);
    if (roll < 25) begin
      return 12'h100 + $urandom_range(127, 0);
    end else if (roll < 30) begin
      return (roll < 28) ? 12'h005 : 12'h007;
    end else if (roll < 35) begin
      return 12'h0C0 + ($urandom_range(1, 0) << 5) + 8 * s + v;
    end else if (roll < 55) begin
      return 12'h200 + $urandom_range(65, 0);
    end else if (roll < 70) begin
      return 12'h280 + ($urandom_range(1, 0) << 6) + 8 * s + v;
    end else if (roll < 80) begin
      return 12'h040 + ($urandom_range(1, 0) << 6) + 8 * s + $urandom_range(7, 0);
    end else if (roll < 95) begin
      return $urandom_range(12'h03F, 0);
    end
    return $urandom_range(12'hFFF, 0);
  endfunction

  function bit generate_request(output request_t request);
    int lossless_candidates[$];
    int shared_candidates[$];
    int pick;
    int q;
    int port;
    int class_id;
    int source;
    int length;
    bit want_lossless;
    request = make_request('0);
    request.generated = 1;
    if ($urandom_range(99, 0) < gen_malformed_percent) begin
      request.word = malformed_word();
      return 1;
    end
    if ($urandom_range(99, 0) < gen_read_percent) begin
      request.word = read_word(random_read_address());
      return 1;
    end
    for (q = 0; q < QUEUES; q++) begin
      if (gen_queue_mask[q] && (gen_target == 0 || model.fifo[q].size() < gen_target)) begin
        if ((q % CLASSES) < LOSSLESS_VCS) begin
          lossless_candidates.push_back(q);
        end else begin
          shared_candidates.push_back(q);
        end
      end
    end
    want_lossless = $urandom_range(99, 0) < gen_lossless_percent;
    repeat (4) begin
      if (want_lossless && lossless_candidates.size() > 0) begin
        pick = $urandom_range(lossless_candidates.size() - 1, 0);
        q = lossless_candidates[pick];
        port = q / CLASSES;
        class_id = q % CLASSES;
        source = gen_random_source ? $urandom_range(3, 0) : port;
        if (!gen_respect_credit) begin
          length = $urandom_range(gen_length_max, gen_length_min);
          request.word = packet_word(port, class_id, source, length);
          return 1;
        end
        if (partner_can_send(source, class_id, 1)) begin
          request.word = packet_word(port, class_id, source, $urandom_range(256, 1));
          return 1;
        end
      end else if (shared_candidates.size() > 0) begin
        pick = $urandom_range(shared_candidates.size() - 1, 0);
        q = shared_candidates[pick];
        request.word = packet_word(q / CLASSES, q % CLASSES, $urandom_range(3, 0), $urandom_range(gen_length_max, gen_length_min));
        return 1;
      end
      want_lossless = !want_lossless;
    end
    if (gen_always) begin
      for (q = 0; q < QUEUES; q++) begin
        if (gen_queue_mask[q] && (q % CLASSES) >= LOSSLESS_VCS) begin
          shared_candidates.push_back(q);
        end
      end
      if (shared_candidates.size() > 0) begin
        q = shared_candidates[$urandom_range(shared_candidates.size() - 1, 0)];
        request.word = packet_word(q / CLASSES, q % CLASSES, $urandom_range(3, 0), $urandom_range(gen_length_max, gen_length_min));
        return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side step

  task core_step();
    bit reset_pulse;
    reset_pulse = core_reset_fell;
    core_reset_fell = 0;
    if ((reset_pulse || !core_rst_at_edge) && !core_in_reset) begin
      enter_core_reset();
    end

    // Apply the transfers of this edge: releases before dequeues before later decisions
    if (core_rst_at_edge) begin
      // The release channel has no ready, so a release still valid when a short reset ends is taken
      if (pend_rel) begin
        apply_release(reset_pulse);
      end
      if (pend_deq && !reset_pulse) begin
        apply_dequeue();
      end
      if (pend_enq && !reset_pulse) begin
        enq_transfers++;
        if (first_enqueue_after_reset < 0) begin
          first_enqueue_after_reset = cycles_since_reset;
        end
      end
    end
    watch_displaced(core_rst_at_edge && !reset_pulse);
    pend_rel = 0;
    pend_deq = 0;
    pend_enq = 0;

    // Reset: handshake outputs low, state lost
    if (!core_rst_n) begin
      if (enq_ready !== 1'b0 || rsp_valid !== 1'b0 || deq_valid !== 1'b0) begin
        fail("handshake output high while core_rst_n is asserted");
      end
      drive_in_reset();
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      cycles_since_reset = 0;
      core_reset_end_edge = edge_count;
      first_enqueue_after_reset = -1;
    end
    cycles_since_reset++;
    if (cycles_since_reset <= 8 && (enq_ready !== 1'b0 || rsp_valid !== 1'b0 || deq_valid !== 1'b0)) begin
      fail($sformatf("handshake output high in cycle %0d after core reset (enq_ready %b rsp_valid %b deq_valid %b)",
                     cycles_since_reset, enq_ready, rsp_valid, deq_valid));
    end

    check_response();

    // Dequeue word must hold until its transfer
    if (last_deq_waiting) begin
      if (deq_valid !== 1'b1) begin
        fail("deq_valid fell before the transfer");
      end else if (deq_data !== last_deq_word) begin
        fail($sformatf("deq_data changed before the transfer: %h then %h", last_deq_word, deq_data));
      end
    end

    if (enq_ready !== 1'b1) begin
      ready_low_cycles++;
    end else begin
      ready_high_edge = edge_count;
    end
    drive_enqueue();
    drive_dequeue();
    drive_release();
  endtask

  task enter_core_reset();
    core_in_reset = 1;
    core_resets++;
    first_enqueue_after_reset = -1;
    core_reset_mac_edge = mac_edge_count;
    model.reset();
    expected.delete();
    egress.delete();
    index_out.delete();
    latched_valid[0] = 0;
    latched_valid[1] = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int q = 0; q < QUEUES; q++) begin
        last_counter_value[kind][q] = 0;
      end
    end
    last_deq_waiting = 0;
    presented.delete();
    if (slot_valid && slot.generated) begin
      slot_valid = 0;
    end
    partner_core_reset();
  endtask

  // Hold the request and a scripted release valid through the reset
  task drive_in_reset();
    if (!slot_valid && script.size() > 0) begin
      slot = script.pop_front();
      slot_valid = 1;
    end
    drive_enq_valid = slot_valid;
    if (slot_valid) begin
      drive_enq_data = slot.word;
    end
    drive_deq_ready = 1;
    last_deq_waiting = 0;
    drive_rel_valid = 0;
    if (rel_script.size() > 0) begin
      drive_rel_valid = 1;
      drive_rel_data = rel_script[0];
      pend_rel = 1;
      pend_rel_script = 1;
      pend_rel_word = rel_script[0];
    end
    drove_enq_valid = enq_valid;
    drove_deq_ready = 1;
  endtask

  task check_response();
    outcome_t head;
    bit [23:0] wanted;
    int latency;
    if (rsp_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("response %h with no request outstanding", rsp_data));
        return;
      end
      head = expected.pop_front();
      latency = int'(edge_count - head.at_edge);
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency != 3) begin
        fail($sformatf("response latency %0d edges, not 3 (request_id %h)", latency, head.request_id));
      end
      if (!head.is_config) begin
        wanted = {1'b0, head.admit, head.reason, head.charge, 1'b0, head.request_id};
        if (rsp_data !== wanted) begin
          fail($sformatf("packet response %h, expected %h (admit %0d reason %0d charge %0d id %h, queue %0d, %0d cells)",
                         rsp_data, wanted, head.admit, head.reason, head.charge, head.request_id, head.queue, head.cells));
        end else begin
          reason_count[head.reason]++;
        end
      end else if (head.is_write) begin
        if (rsp_data !== 24'h800000) begin
          fail($sformatf("configuration write to %h answered %h, expected 800000", head.address, rsp_data));
        end
      end else if (rsp_data[23] !== 1'b1) begin
        fail($sformatf("configuration read of %h answered %h without bit 23", head.address, rsp_data));
      end else begin
        check_read(head, rsp_data[22:0]);
      end
    end else if (expected.size() > 0 && edge_count - expected[0].at_edge >= 3) begin
      if (!expected[0].reported) begin
        fail($sformatf("no response 3 edges after the request taken at edge %0d", expected[0].at_edge));
        expected[0].reported = 1;
      end
      if (edge_count - expected[0].at_edge > 8) begin
        void'(expected.pop_front());
      end
    end
  endtask

  // Judge a configuration read
  task check_read(outcome_t head, bit [22:0] value);
    int kind;
    int q;
    int s;
    int v;
    longint low_bound;
    longint high_bound;
    longint full;
    bit [15:0] u_reference;
    s = (head.address >> 3) & 3;
    v = head.address & 7;
    case (head.check)
      CHECK_EXACT: begin
        if (value !== head.data) begin
          fail($sformatf("read of %h returned %h, expected %h", head.address, value, head.data));
        end
      end
      CHECK_COUNTER_LOW: begin
        kind = (head.address >= 12'h140) ? 1 : 0;
        q = (head.address >> 1) & 31;
        low_bound = model.counter_at(kind, q, head.at_edge - COUNTER_LAG);
        high_bound = model.counter_at(kind, q, head.at_edge + 3);
        full = low_bound + ((longint'(value) - (low_bound & 23'h7FFFFF)) & 23'h7FFFFF);
        if (full > high_bound) begin
          fail($sformatf("%s[%0d] low half %h fits no value between %0d and %0d",
                         kind ? "TRANSMIT_BYTES" : "DROP_BYTES", q, value, low_bound, high_bound));
          full = high_bound;
        end
        if (full < last_counter_value[kind][q]) begin
          fail($sformatf("%s[%0d] went back from %0d to %0d", kind ? "TRANSMIT_BYTES" : "DROP_BYTES", q,
                         last_counter_value[kind][q], full));
        end
        last_counter_value[kind][q] = full;
        latched_high[kind] = 23'(full >> 23);
        latched_valid[kind] = 1;
      end
      CHECK_COUNTER_HIGH: begin
        kind = (head.address >= 12'h140) ? 1 : 0;
        if (latched_valid[kind] && value !== latched_high[kind]) begin
          fail($sformatf("high half read at %h returned %h, latched %h", head.address, value, latched_high[kind]));
        end
      end
      CHECK_STALE_RELEASES: begin
        if (trace_credit) begin
          $display("trace: edge %0d STALE_RELEASES read %0d (request at edge %0d)", edge_count, value, head.at_edge);
        end
        low_bound = model.stale_releases_at(head.at_edge - EAST_LAG);
        high_bound = model.stale_releases_at(head.at_edge + 3);
        if (value < low_bound || value > high_bound) begin
          fail($sformatf("STALE_RELEASES read %0d, expected %0d to %0d", value, low_bound, high_bound));
        end
      end
      CHECK_CREDIT_ERRORS: begin
        low_bound = 0;
        foreach (credit_error_edges[i]) begin
          if (credit_error_edges[i] <= head.at_edge - CREDIT_ERROR_LAG) begin
            low_bound++;
          end
        end
        high_bound = credit_errors_known + credit_errors_ambiguous;
        if (value < low_bound || value > high_bound) begin
          fail($sformatf("CREDIT_ERRORS read %0d, expected %0d to %0d", value, low_bound, high_bound));
        end
      end
      CHECK_DOWNSTREAM: begin
        if (value[22:16] != 0) begin
          fail($sformatf("DOWNSTREAM_CREDIT[%0d][%0d] read %h beyond 16 bits", s, v, value));
        end else if (quiet_drained && value[15:0] != 16'(grant_sent[s][v] - received[s][v])) begin
          fail($sformatf("DOWNSTREAM_CREDIT[%0d][%0d] read %0d, partner granted %0d and received %0d",
                         s, v, value, grant_sent[s][v], received[s][v]));
        end
      end
      CHECK_UPSTREAM: begin
        u_reference = upstream_reference(s, v);
        if (value[22:16] != 0) begin
          fail($sformatf("UPSTREAM_TOTAL[%0d][%0d] read %h beyond 16 bits", s, v, value));
        end else if (quiet) begin
          if (value[15:0] != u_reference || value[15:0] != up_known[s][v]) begin
            fail($sformatf("UPSTREAM_TOTAL[%0d][%0d] read %0d, last message %0d, allowance - used + admitted is %0d",
                           s, v, value, up_known[s][v], u_reference));
          end
        end else if (head.aux == init_total() && !maybe_init[s] && !init_window[s] && head.at_edge > settled_edge[s] + 16 &&
                     16'(u_reference - value[15:0]) > 16'h7FFF) begin
          fail($sformatf("UPSTREAM_TOTAL[%0d][%0d] read %0d above allowance - used + admitted %0d", s, v, value, u_reference));
        end
      end
      default: ;
    endcase
  endtask

  task drive_enqueue();
    bit        send_ok;
    bit [95:0] word;
    bit        is_packet;
    bit        lossless;
    bit        respecting;
    int        source;
    int        class_id;
    int        cells;
    outcome_t  outcome;
    drive_enq_valid = 0;
    drove_enq_valid = 0;
    force_release_port = -1;
    force_dequeue = 0;
    if (!slot_valid) begin
      if (script.size() > 0) begin
        slot = script.pop_front();
        slot_valid = 1;
      end else if (gen_on) begin
        slot_valid = generate_request(slot);
      end
    end
    if (!slot_valid) begin
      return;
    end
    word = slot.word;
    is_packet = word[95:94] == 2'b00 && word[86:73] != 0;
    class_id = int'(word[91:89]);
    source = int'(word[88:87]);
    lossless = is_packet && class_id < LOSSLESS_VCS;
    cells = (int'(word[86:73]) + 255) / 256;
    respecting = lossless && (slot.wait_credit || (slot.generated && gen_respect_credit));
    send_ok = 1;
    if (respecting) begin
      if (!partner_can_send(source, class_id, cells)) begin
        send_ok = 0;
        if (slot.generated) begin
          slot_valid = 0;
        end
      end else if (enq_ready !== 1'b1) begin
        send_ok = 0;
      end
    end
    // The partner sends no lossless cell from taking an init until the VC's next total
    if (lossless && !up_valid[source][class_id]) begin
      send_ok = 0;
      if (slot.generated) begin
        slot_valid = 0;
      end
    end
    if (is_packet && !lossless && model.ambiguous(word, edge_count + 1)) begin
      send_ok = 0;
    end
    if ((slot.release_port >= 0 || slot.dequeue_same_edge) && enq_ready !== 1'b1) begin
      send_ok = 0;
    end
    if (slot.generated && $urandom_range(99, 0) >= gen_valid_percent) begin
      send_ok = 0;
    end
    if (!send_ok) begin
      return;
    end
    drive_enq_valid = 1;
    drive_enq_data = word;
    drove_enq_valid = 1;
    if (enq_ready !== 1'b1) begin
      return;
    end

    // Keep the higher of the old and new PORT_LIMIT for descriptors picked around the write
    if (word[95:94] == 2'b01 && word[93:82] >= 12'h020 && word[93:82] < 12'h024) begin
      int port;
      port = int'(word[83:82]);
      if (edge_count + 1 - limit_change_edge[port] > 64 || model.port_limit[port] > limit_before[port]) begin
        limit_before[port] = model.port_limit[port];
      end
      limit_change_edge[port] = edge_count + 1;
    end

    // Decide now: the request is taken at the next edge
    if (trace_requests && is_packet && !lossless) begin
      $display("trace: edge %0d request %h queue %0d depth %0d packets %0d free cells %0d descriptors %0d exponent %0d window %0d",
               edge_count + 1, word[39:24], word[93:89], model.depth[word[93:89]], model.packets[word[93:89]],
               model.shared_free_cells(), model.shared_free_descriptors(), model.class_exponent[class_id],
               model.in_allowance_window(edge_count + 1));
    end
    if (trace_requests && word[95:94] == 2'b01) begin
      $display("trace: edge %0d write %h to %h", edge_count + 1, word[81:58], word[93:82]);
    end
    outcome = model.decide(word, edge_count + 1);
    outcome.aux = init_total();
    expected.push_back(outcome);
    pend_enq = 1;
    slot_valid = 0;
    if (slot.expect_reason >= 0 && int'(outcome.reason) != slot.expect_reason) begin
      fail($sformatf("scenario: request %h should get reason %0d, the model gives %0d", word[39:24], slot.expect_reason, outcome.reason));
    end
    if (lossless) begin
      note_lossless_sent(source, class_id, cells, outcome.admit);
      if (respecting && outcome.reason == REASON_LOSSLESS_OVERRUN) begin
        fail($sformatf("lossless packet sent within credit dropped (source %0d VC %0d)", source, class_id));
      end
    end
    if (outcome.is_config && outcome.is_write) begin
      if (outcome.address >= 12'h020 && outcome.address < 12'h024) begin
      end
      for (int p = 0; p < PORTS; p++) begin
        if (outcome.credit_init[p]) begin
          partner_trigger(p);
        end
      end
    end
    force_release_port = slot.release_port;
    force_dequeue = slot.dequeue_same_edge;
  endtask

  task drive_dequeue();
    bit ready;
    if (deq_on_reads) begin
      ready = pend_enq && transmit_low_read(drive_enq_data) && script.size() > 0 && transmit_low_read(script[0].word);
    end else if (force_dequeue) begin
      ready = 1;
    end else if (deq_pulse && deq_valid === 1'b1) begin
      ready = 1;
      deq_pulse = 0;
    end else begin
      ready = $urandom_range(99, 0) < deq_ready_percent;
    end
    drive_deq_ready = ready;
    if (deq_valid === 1'b1 && !last_deq_waiting) begin
      presented.push_back(edge_count);
      if (presented.size() > 3) begin
        void'(presented.pop_front());
      end
    end
    drove_deq_ready = ready;
    pend_deq = (deq_valid === 1'b1) && ready;
    pend_deq_word = deq_data;
    last_deq_waiting = (deq_valid === 1'b1) && !ready;
    last_deq_word = deq_data;
  endtask

  function bit release_held(bit [31:0] word);
    if (rel_hold_all || rel_hold_ports[word[31:30]] || (rel_bank_only >= 0 && word[14:12] != rel_bank_only) ||
        int'(word[14:12]) == rel_bank_kept) begin
      return 1;
    end
    if (word[24:23] == CHARGE_SHARED) begin
      return rel_hold_shared;
    end
    return rel_hold_lossless;
  endfunction

  task drive_release();
    int        candidates[$];
    int        pick;
    bit        sending;
    bit [31:0] word;
    drive_rel_valid = 0;
    pend_rel = 0;
    pend_rel_script = 0;
    sending = 0;
    if (force_release_port >= 0) begin
      foreach (egress[i]) begin
        if (!sending && egress[i].word[31:30] == force_release_port) begin
          word = egress[i].word;
          egress.delete(i);
          sending = 1;
        end
      end
      if (!sending) begin
        fail($sformatf("scenario: no descriptor of port %0d outstanding for a same-edge release", force_release_port));
      end
    end else if (rel_script.size() > 0 && model.outstanding(rel_script[0][31:30]) != 0) begin
      $display("test %s: stale release for port %0d dropped, the port has a descriptor outstanding", test_name, rel_script[0][31:30]);
      void'(rel_script.pop_front());
    end else if (rel_script.size() > 0) begin
      word = rel_script[0];
      pend_rel_script = 1;
      sending = 1;
    end else if (egress.size() > 0 && $urandom_range(99, 0) < rel_percent) begin
      for (int i = 0; i < egress.size() && candidates.size() < 64; i++) begin
        if ((rel_flush || egress[i].due <= edge_count + 1) && !release_held(egress[i].word)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        pick = candidates[$urandom_range(candidates.size() - 1, 0)];
        word = egress[pick].word;
        egress.delete(pick);
        sending = 1;
      end
    end
    if (!sending) begin
      return;
    end
    if (!pend_rel_script) begin
      index_out.delete(int'(word[22:12]));
    end
    drive_rel_valid = 1;
    drive_rel_data = word;
    pend_rel = 1;
    pend_rel_word = word;
  endtask

  task apply_release(bit after_reset);
    bit valid;
    valid = model.release_descriptor(pend_rel_word, edge_count);
    rel_transfers++;
    if (trace_credit && (pend_rel_script || pend_rel_word[24:23] != CHARGE_SHARED)) begin
      $display("trace: edge %0d release source %0d vc %0d cells %0d valid %0d", edge_count, pend_rel_word[26:25],
               pend_rel_word[29:27], pend_rel_word[11:5], valid);
    end
    if (pend_rel_script) begin
      void'(rel_script.pop_front());
    end else if (!valid && !after_reset) begin
      fail($sformatf("bench: a release of a dequeued descriptor counted as stale (%h)", pend_rel_word));
    end
  endtask

  task apply_dequeue();
    bit [63:0] word;
    string     message;
    int        port;
    int        class_id;
    int        q;
    int        index;
    int        cells;
    int        delay;
    egress_t   entry;
    int        limit;
    word = pend_deq_word;
    port = int'(word[62:61]);
    class_id = int'(word[60:58]);
    q = int'(word[62:58]);
    index = int'(word[53:43]);
    cells = (int'(word[42:29]) + 255) / 256;
    // A descriptor may have been picked before the PORT_LIMIT write that lowered the limit
    limit = model.port_limit[port];
    if (presented.size() > 0 && presented[0] - 8 <= limit_change_edge[port] + 16 && limit_before[port] > limit) begin
      limit = limit_before[port];
    end
    if (model.outstanding(port) >= limit) begin
      fail($sformatf("port %0d dequeued with %0d outstanding, PORT_LIMIT %0d (last written at edge %0d)", port,
                     model.outstanding(port), model.port_limit[port], limit_change_edge[port]));
    end
    message = model.dequeue(word, edge_count);
    if (message != "") begin
      fail(message);
    end
    if (index >= DESCRIPTORS) begin
      fail($sformatf("descriptor index %0d out of range", index));
    end
    if (index_out.exists(index)) begin
      fail($sformatf("descriptor index %0d handed out twice while outstanding", index));
    end
    index_out[index] = 1;
    if (class_id < LOSSLESS_VCS) begin
      note_downstream(port, class_id, cells);
    end
    delay = $urandom_range(rel_delay_max, rel_delay_min);
    if (rel_slow_ports[port]) begin
      delay += rel_slow_delay;
    end
    entry.word = {word[62:61], word[60:58], word[57:56], word[55:54], word[53:43], 7'(cells), 5'($urandom)};
    entry.due = edge_count + delay;
    egress.push_back(entry);
    deq_transfers++;
    deq_count_queue[q]++;
    deq_bytes_queue[q] += word[42:29];
    last_index[q] = index;
  endtask

  // ---------------------------------------------------------------------------
  // Link partners

  function void partner_init();
    for (int p = 0; p < PORTS; p++) begin
      await_init[p] = 1;
      maybe_init[p] = 1;
      init_window[p] = 0;
      acks_pending[p] = 0;
      exchange_number[p] = 0;
      number_may_skip[p] = 0;
      first_after_core_reset[p] = 1;
      init_count[p] = 0;
      settled_edge[p] = UNSETTLED;
      grant_valid[p] = 0;
      hold_totals[p] = 0;
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        up_known[p][v] = 0;
        up_valid[p][v] = 0;
        up_sent[p][v] = 0;
        admitted_epoch[p][v] = 0;
        buffer_cells[p][v] = 0;
        capacity[p][v] = default_capacity;
        grant_total[p][v] = 0;
        grant_sent[p][v] = 0;
        grant_pending[p][v] = 0;
        received[p][v] = 0;
        drain_hold[p][v] = 0;
      end
    end
  endfunction

  function int init_total();
    return init_count[0] + init_count[1] + init_count[2] + init_count[3];
  endfunction

  function bit init_in_progress();
    for (int p = 0; p < PORTS; p++) begin
      if (maybe_init[p] || init_window[p]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // U that the block may have sent: allowance - used + cells admitted since the partner's init
  function bit [15:0] upstream_reference(int s, int v);
    return 16'(model.allowance(s, v) - model.lossless_used(s, v) + admitted_epoch[s][v]);
  endfunction

  function bit partner_can_send(int s, int v, int cells);
    bit [15:0] room;
    room = up_known[s][v] - up_sent[s][v];
    return up_valid[s][v] && !init_window[s] && room >= 16'(cells) && room < 16'h8000;
  endfunction

  function void note_lossless_sent(int s, int v, int cells, bit admitted);
    up_sent[s][v] += 16'(cells);
    if (admitted) begin
      admitted_epoch[s][v] += cells;
    end
  endfunction

  function void note_downstream(int p, int v, int cells);
    buffer_cells[p][v] += cells;
    received[p][v] += cells;
    if (buffer_cells[p][v] > capacity[p][v]) begin
      fail($sformatf("partner buffer of port %0d VC %0d overrun: %0d cells, capacity %0d", p, v, buffer_cells[p][v], capacity[p][v]));
    end
    if (received[p][v] > grant_sent[p][v]) begin
      fail($sformatf("port %0d VC %0d: %0d lossless cells dequeued since init, partner granted %0d", p, v, received[p][v], grant_sent[p][v]));
    end
  endfunction

  // An init may now come for this port
  function void partner_trigger(int p);
    maybe_init[p] = 1;
  endfunction

  function void partner_core_reset();
    credit_errors_known = 0;
    credit_error_edges.delete();
    credit_errors_ambiguous = 0;
    for (int p = 0; p < PORTS; p++) begin
      partner_trigger(p);
      await_init[p] = 1;
      exchange_number[p] = 0;
      number_may_skip[p] = 0;
      first_after_core_reset[p] = 1;
      grant_valid[p] = 0;
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        received[p][v] = 0;
        grant_sent[p][v] = 0;
      end
    end
  endfunction

  function void partner_mac_reset();
    mac_resets++;
    for (int p = 0; p < PORTS; p++) begin
      partner_trigger(p);
      await_init[p] = 1;
      number_may_skip[p] = 1;
    end
  endfunction

  function void partner_drain();
    int amount;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        if (buffer_cells[p][v] > 0 && !drain_hold[p][v] && $urandom_range(99, 0) < drain_percent) begin
          amount = $urandom_range(drain_max, 1);
          if (amount > buffer_cells[p][v]) begin
            amount = buffer_cells[p][v];
          end
          buffer_cells[p][v] -= amount;
          grant_total[p][v] += amount;
          grant_pending[p][v] = 1;
        end
      end
    end
  endfunction

  // Judge a message from crd_out
  function void receive_credit(bit [31:0] word);
    int        kind;
    int        p;
    int        v;
    bit [15:0] total;
    bit [15:0] u_reference;
    kind = int'(word[31:30]);
    p = int'(word[29:28]);
    v = int'(word[27:25]);
    total = word[15:0];
    crd_out_messages++;
    if (trace_credit) begin
      $display("trace: edge %0d crd_out %h", edge_count, word);
    end
    if (word[24:16] != 0) begin
      fail($sformatf("crd_out message %h has nonzero spare bits", word));
    end
    if (kind == 1) begin
      ack_t ack;
      bit   late;
      late = await_init[p] && first_after_core_reset[p] && mac_edge_count - core_reset_mac_edge <= 4;
      if (late) begin
        $display("test %s: init %h left within 4 MAC cycles of a core reset", test_name, word);
      end
      if (v != 0) begin
        fail($sformatf("init message %h has a nonzero vc", word));
      end
      if (!late && total != 16'(exchange_number[p] + 1) && !(number_may_skip[p] && 16'(total - exchange_number[p]) < 16'd8)) begin
        fail($sformatf("init for port %0d carries exchange number %0d after %0d", p, total, exchange_number[p]));
      end
      if (!late && !maybe_init[p]) begin
        fail($sformatf("init for port %0d without a reset or CREDIT_INIT write", p));
      end
      if (!late && first_after_core_reset[p] && edge_count - core_reset_end_edge < 1024) begin
        fail($sformatf("init for port %0d %0d cycles after the core reset ended, before 1024", p, edge_count - core_reset_end_edge));
      end
      foreach (egress[i]) begin
        if (egress[i].word[31:30] == p && egress[i].word[29:27] < LOSSLESS_VCS) begin
          fail($sformatf("init for port %0d while its lossless descriptor %h is not released", p, egress[i].word));
          break;
        end
      end
      if (!late) begin
        first_after_core_reset[p] = 0;
        exchange_number[p] = total;
        number_may_skip[p] = 0;
        await_init[p] = 0;
        maybe_init[p] = 0;
      end
      settled_edge[p] = UNSETTLED;
      init_window[p] = 1;
      init_count[p]++;
      acks_pending[p]++;
      ack.port = p;
      ack.number = total;
      ack.due = mac_edge_count + $urandom_range(ack_delay_max, ack_delay_min);
      if (acks.size() > 0 && acks[$].due >= ack.due) begin
        ack.due = acks[$].due + 1;
      end
      acks.push_back(ack);
      for (int c = 0; c < LOSSLESS_VCS; c++) begin
        up_valid[p][c] = 0;
        up_sent[p][c] = 0;
        admitted_epoch[p][c] = 0;
      end
    end else if (kind == 0) begin
      if (v >= LOSSLESS_VCS) begin
        fail($sformatf("credit total %h for vc %0d", word, v));
        return;
      end
      if (await_init[p] && mac_edge_count - core_reset_mac_edge <= 4) begin
        $display("test %s: total %h left within 4 MAC cycles of a core reset", test_name, word);
        return;
      end else if (await_init[p]) begin
        fail($sformatf("credit total %h for port %0d after a reset, before its init", word, p));
      end else if (init_window[p]) begin
        fail($sformatf("credit total %h for port %0d during its initialization", word, p));
      end
      u_reference = upstream_reference(p, v);
      if (16'(u_reference - total) > 16'h7FFF) begin
        fail($sformatf("U[%0d][%0d] message %0d above allowance - used + admitted %0d", p, v, total, u_reference));
      end
      if (up_valid[p][v] && 16'(total - up_known[p][v]) > 16'h7FFF) begin
        fail($sformatf("U[%0d][%0d] went back from %0d to %0d", p, v, up_known[p][v], total));
      end
      up_known[p][v] = total;
      up_valid[p][v] = 1;
      if (settled_edge[p] == UNSETTLED) begin
        settled_edge[p] = edge_count;
        for (int c = 0; c < LOSSLESS_VCS; c++) begin
          if (!up_valid[p][c]) begin
            settled_edge[p] = UNSETTLED;
          end
        end
      end
    end else begin
      fail($sformatf("crd_out message %h of kind %0d", word, kind));
    end
  endfunction

  // Choose the crd_in message of the next at_edge
  function void drive_crd_in();
    bit [31:0] word;
    bit        sending;
    int        p;
    int        v;
    sending = 0;
    drive_crd_in_valid = 0;
    if (acks.size() > 0 && acks[0].due <= mac_edge_count) begin
      ack_t ack;
      int   port;
      ack = acks.pop_front();
      port = ack.port;
      word = {CREDIT_INIT_ACK, 2'(port), 3'd0, 9'd0, ack.number};
      acks_pending[port]--;
      if (acks_pending[port] == 0) begin
        init_window[port] = 0;
      end
      grant_valid[port] = 1;
      for (int c = 0; c < LOSSLESS_VCS; c++) begin
        grant_total[port][c] = capacity[port][c] - buffer_cells[port][c];
        grant_sent[port][c] = 0;
        received[port][c] = 0;
        grant_pending[port][c] = 1;
      end
      sending = 1;
    end
    if (!sending && inject.size() > 0 && !mac_in_reset) begin
      word = inject.pop_front();
      sending = 1;
    end
    for (int turn = 0; turn < PORTS * LOSSLESS_VCS && !sending; turn++) begin
      p = ((grant_turn + turn) / LOSSLESS_VCS) % PORTS;
      v = (grant_turn + turn) % LOSSLESS_VCS;
      if (grant_pending[p][v] && !hold_totals[p] && !init_window[p]) begin
        word = {CREDIT_TOTAL, 2'(p), 3'(v), 9'd0, 16'(grant_total[p][v])};
        grant_pending[p][v] = 0;
        if (grant_valid[p]) begin
          grant_sent[p][v] = grant_total[p][v];
        end
        grant_turn = (grant_turn + turn + 1) % (PORTS * LOSSLESS_VCS);
        sending = 1;
      end
    end
    // Keep a message on crd_in through a MAC reset, so one lands in the first cycle after it
    if (!sending && mac_in_reset) begin
      p = int'(mac_edge_count % PORTS);
      word = {CREDIT_TOTAL, 2'(p), 3'd0, 9'd0, 16'(grant_sent[p][0])};
      sending = 1;
    end
    drove_crd_in = sending;
    if (sending) begin
      if (trace_credit) begin
        $display("trace: edge %0d crd_in %h", edge_count, word);
      end
      drive_crd_in_valid = 1;
      drive_crd_in_data = word;
      crd_in_messages++;
    end
  endfunction

  task mac_step();
    bit cancelled;
    cancelled = !mac_rst_at_edge || mac_reset_fell;
    mac_reset_fell = 0;
    if (pend_out && !cancelled) begin
      receive_credit(pend_out_word);
    end
    pend_out = 0;
    if (!mac_rst_n || cancelled) begin
      if (!mac_in_reset) begin
        mac_in_reset = 1;
        partner_mac_reset();
      end
      if (!mac_rst_n) begin
        if (crd_out_valid !== 1'b0) begin
          fail("crd_out_valid high while mac_rst_n is asserted");
        end
        partner_drain();
        drive_crd_in();
        return;
      end
    end
    mac_in_reset = 0;
    pend_out = crd_out_valid === 1'b1;
    pend_out_word = crd_out_data;
    partner_drain();
    drive_crd_in();
  endtask

  // Every exchange done and every VC holding a total from the block
  function bit credit_settled();
    if (inject.size() > 0) begin
      return 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (maybe_init[p] || init_window[p] || acks_pending[p] > 0 || await_init[p]) begin
        return 0;
      end
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        if (!up_valid[p][v]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // Settled, and every grant sent
  function bit partner_idle();
    if (!credit_settled()) begin
      return 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        if (grant_pending[p][v] && !hold_totals[p]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function void inject_credit_error(bit [31:0] word);
    inject.push_back(word);
    credit_errors_known++;
    credit_error_edges.push_back(edge_count);
  endfunction

  // ---------------------------------------------------------------------------
  // Test steps

  task cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task wait_script(int limit = 20000);
    `WAIT_FOR(script.size() == 0 && !slot_valid, limit, "the scripted requests to be taken")
  endtask

  task wait_responses(int limit = 20000);
    wait_script(limit);
    `WAIT_FOR(expected.size() == 0, 50, "the responses")
  endtask

  task wait_credit_ready(int limit = 4000);
    `WAIT_FOR(credit_settled(), limit, "the credit initialization of every port")
    cycles(20);
  endtask

  task wait_drained(int limit = 30000);
    `WAIT_FOR(model.queued_packets() == 0 && egress.size() == 0 && !pend_deq && deq_valid !== 1'b1, limit,
              "every queue to drain and every descriptor to be released")
  endtask

  function int queue_of(int port, int class_id);
    return port * CLASSES + class_id;
  endfunction

  function int allowance_total();
    return model.allowance_sum();
  endfunction

  // Power up with both resets, MAC domain first, each released mid-cycle
  task power_up();
    `WAIT_FOR(started, 10, "the engine")
    cycles(12);
    #(core_period * 0.37);
    drive_mac_rst_n = 1;
    ->drive_pins;
    cycles(6);
    #(core_period * 0.53);
    drive_core_rst_n = 1;
    ->drive_pins;
    wait_credit_ready();
    $display("test %s: power-up and credit initialization done at edge %0d", test_name, edge_count);
  endtask

  // Read every register and compare at a quiet point
  task read_all_registers(bit drained);
    for (int address = 0; address < 12'h009; address++) begin
      send_read(address);
    end
    for (int address = 12'h010; address < 12'h025; address++) begin
      send_read(address);
    end
    send_read(12'h03F);
    for (int s = 0; s < PORTS; s++) begin
      for (int v = 0; v < CLASSES; v += (v < LOSSLESS_VCS - 1) ? 1 : 8 - LOSSLESS_VCS) begin
        send_read(12'h040 + 8 * s + v);
        send_read(12'h080 + 8 * s + v);
        if (drained || v >= LOSSLESS_VCS) begin
          send_read(12'h0C0 + 8 * s + v);
        end
        send_read(12'h0E0 + 8 * s + v);
        send_read(12'h280 + 8 * s + v);
        send_read(12'h2C0 + 8 * s + v);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      send_read(12'h100 + 2 * q);
      send_read(12'h100 + 2 * q + 1);
      send_read(12'h140 + 2 * q);
      send_read(12'h140 + 2 * q + 1);
    end
    for (int address = 12'h180; address < 12'h184; address++) begin
      send_read(address);
    end
    for (int address = 12'h200; address < 12'h243; address++) begin
      send_read(address);
    end
    send_read(12'h300);
    send_read(12'h7FF);
    send_read(12'hFFF);
  endtask

  // Stop traffic, let every path settle, and compare the whole state
  task quiesce(bit drain);
    int saved_drain;
    int saved_deq;
    gen_on = 0;
    saved_deq = deq_ready_percent;
    wait_script();
    wait_credit_ready();
    if (drain) begin
      deq_ready_percent = 100;
      rel_hold_ports = 0;
      rel_hold_shared = 0;
      rel_hold_lossless = 0;
      rel_slow_ports = 0;
      rel_flush = 1;
      wait_drained();
      rel_flush = 0;
    end else begin
      deq_ready_percent = 0;
      rel_hold_all = 1;
    end
    saved_drain = drain_percent;
    drain_percent = 0;
    `WAIT_FOR(partner_idle(), 2000, "the last grants")
    wait_responses();
    cycles(100);
    quiet = 1;
    quiet_drained = drain;
    for (int s = 0; s < PORTS; s++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        if (!up_valid[s][v]) begin
          fail($sformatf("no upstream total for port %0d VC %0d since its init", s, v));
        end else if (up_known[s][v] != upstream_reference(s, v)) begin
          fail($sformatf("U[%0d][%0d] is %0d, allowance %0d - used %0d + admitted since init %0d = %0d", s, v, up_known[s][v],
                         model.allowance(s, v), model.lossless_used(s, v), admitted_epoch[s][v], upstream_reference(s, v)));
        end
      end
    end
    read_all_registers(drain);
    wait_responses();
    quiet = 0;
    quiet_drained = 0;
    rel_hold_all = 0;
    drain_percent = saved_drain;
    deq_ready_percent = saved_deq;
    $display("test %s: quiet-point register and counter check at edge %0d (%0d errors so far)", test_name, edge_count, errors);
  endtask

  task set_exponents(int value);
    for (int c = LOSSLESS_VCS; c < CLASSES; c++) begin
      send_write(12'h010 + c, value);
    end
  endtask

  task set_port_limits(int value);
    for (int p = 0; p < PORTS; p++) begin
      send_write(12'h020 + p, value);
    end
  endtask

  task credit_init(int mask);
    send_write(12'h003, mask);
    wait_script();
    wait_credit_ready();
  endtask

  task default_traffic();
    gen_queue_mask = '1;
    gen_target = 0;
    gen_always = 0;
    gen_length_min = 64;
    gen_length_max = 1500;
    gen_lossless_percent = 30;
    gen_respect_credit = 1;
    gen_random_source = 0;
    gen_read_percent = 0;
    gen_malformed_percent = 0;
    gen_valid_percent = 100;
    deq_ready_percent = 100;
    rel_delay_min = 2;
    rel_delay_max = 30;
    rel_percent = 100;
  endtask

  task check_passed(string what, int errors_before);
    if (errors == errors_before) begin
      $display("test %s: %s passed", test_name, what);
    end else begin
      $display("test %s: %s FAILED with %0d errors", test_name, what, errors - errors_before);
    end
  endtask

  // Wait for a cycle with enq_valid, enq_ready, deq_valid and deq_ready all high
  task wait_busy_cycle();
    `WAIT_FOR(drove_enq_valid && enq_ready === 1'b1 && deq_valid === 1'b1 && drove_deq_ready, 5000,
              "a cycle with valid and ready high on both sides")
  endtask

  // ---------------------------------------------------------------------------
  // Workload: one enqueue and one dequeue per cycle on all ports

  task test_workload();
    longint enq_start;
    longint deq_start;
    longint ready_low_start;
    int     window;
    int     thin_cycles;
    int     backlogged;
    int     enqueue_rate;
    int     dequeue_rate;
    int     errors_before;
    errors_before = errors;
    power_up();
    set_port_limits(512);
    set_exponents(0);
    wait_responses();
    default_traffic();
    gen_target = 12;
    gen_always = 1;
    gen_length_min = 64;
    gen_length_max = 1024;
    drain_percent = 60;
    drain_max = 6;
    rel_delay_min = 4;
    rel_delay_max = 48;

    // Prefill the queues
    deq_ready_percent = 0;
    gen_on = 1;
    `WAIT_FOR(model.queued_packets() >= 300, 2000, "the prefill")
    deq_ready_percent = 100;
    cycles(2500);

    // Measure the steady window
    window = 6000;
    enq_start = enq_transfers;
    deq_start = deq_transfers;
    ready_low_start = ready_low_cycles;
    thin_cycles = 0;
    for (int i = 0; i < window; i++) begin
      if (i % 64 == 0) begin
        int q;
        q = $urandom_range(QUEUES - 1, 0);
        send_read(12'h140 + 2 * q);
        send_read(12'h140 + 2 * q + 1);
      end
      cycles(1);
      backlogged = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (model.fifo[q].size() > 1) begin
          backlogged++;
        end
      end
      if (backlogged < 4) begin
        thin_cycles++;
      end
    end
    enqueue_rate = int'((enq_transfers - enq_start) * 1000 / window);
    dequeue_rate = int'((deq_transfers - deq_start) * 1000 / window);
    $display("FIGURE enqueue_per_kcycle %0d", enqueue_rate);
    $display("FIGURE dequeue_per_kcycle %0d", dequeue_rate);
    $display("FIGURE rsp_latency_max %0d", max_latency);
    $display("test workload: window of %0d cycles, enq_ready low in %0d, fewer than four backlogged queues in %0d",
             window, ready_low_cycles - ready_low_start, thin_cycles);
    if (thin_cycles == 0 && dequeue_rate < 1000) begin
      fail($sformatf("%0d dequeues per 1000 cycles with four or more queues backlogged throughout", dequeue_rate));
    end
    gen_always = 0;
    quiesce(1);
    check_passed("sustained workload", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Admission rules, registers and same-edge visibility

  task test_admission();
    int errors_before;
    int q;
    int r;
    longint reasons_start[8];
    errors_before = errors;
    power_up();
    quiesce(1);
    check_passed("register defaults after reset", errors_before);

    // Write every writable register, read-only and unlisted ones too
    errors_before = errors;
    send_write(12'h001, $urandom_range(8191, 0));
    send_write(12'h002, $urandom);
    for (int c = 0; c < CLASSES; c++) begin
      send_write(12'h010 + c, $urandom);
      send_write(12'h018 + c, $urandom);
    end
    for (int p = 0; p < PORTS; p++) begin
      send_write(12'h020 + p, $urandom);
    end
    for (int address = 0; address < 12'h300; address += $urandom_range(9, 1)) begin
      if (address != 12'h003 && address != 12'h001 && !(address >= 12'h010 && address < 12'h024) &&
          !(address >= 12'h040 && address < 12'h0C0)) begin
        send_write(address, $urandom);
      end
    end
    for (int s = 0; s < PORTS; s++) begin
      for (int v = 4; v < CLASSES; v++) begin
        send_write(12'h040 + 8 * s + v, $urandom);
        send_write(12'h080 + 8 * s + v, $urandom);
      end
    end
    send_write(12'hFFF, $urandom);
    for (int s = 0; s < PORTS; s++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        send_write(12'h040 + 8 * s + v, $urandom);
        send_write(12'h080 + 8 * s + v, $urandom);
      end
    end
    wait_responses();
    read_all_registers(1);
    wait_responses();
    for (int s = 0; s < PORTS; s++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        send_write(12'h040 + 8 * s + v, 32);
        send_write(12'h080 + 8 * s + v, 32);
      end
    end
    wait_responses();
    credit_init(4'b1111);
    check_passed("register writes and read-back", errors_before);

    // Restore defaults, with a changed allowance taking effect through an init
    errors_before = errors;
    send_write(12'h001, 4096);
    send_write(12'h002, 0);
    for (int c = 0; c < CLASSES; c++) begin
      send_write(12'h010 + c, 1);
      send_write(12'h018 + c, 2048);
    end
    set_port_limits(64);
    send_write(12'h040 + 8 * 2 + 1, 20);
    send_write(12'h080 + 8 * 2 + 1, 12);
    wait_responses();
    credit_init(4'b0100);
    if (up_known[2][1] != 32) begin
      fail($sformatf("U[2][1] after init with allowance 20 + 12 is %0d", up_known[2][1]));
    end
    send_write(12'h040 + 8 * 2 + 1, 32);
    send_write(12'h080 + 8 * 2 + 1, 32);
    wait_responses();
    credit_init(4'b0100);
    quiesce(1);
    check_passed("allowance write and init", errors_before);

    // Malformed requests
    errors_before = errors;
    for (int i = 0; i < 6; i++) begin
      send_expect(malformed_word(), REASON_MALFORMED);
    end
    wait_responses();
    check_passed("malformed requests", errors_before);

    // Reasons 1, 2 and 4 with egress stalled
    errors_before = errors;
    deq_ready_percent = 0;
    send_write(12'h015, 7);
    send_write(12'h016, 7);
    for (int r = 0; r < 8; r++) begin
      reasons_start[r] = reason_count[r];
    end
    for (int i = 0; i < 10; i++) begin
      send(packet_word(0, 5, 1, 2048));
    end
    for (int i = 0; i < 16; i++) begin
      send(packet_word(1, 6, 2, 100));
    end
    for (int i = 0; i < 9; i++) begin
      send_expect(packet_word(3, LOSSLESS_VCS - 1, 1, 8 * 256), i < 8 ? REASON_ADMIT : REASON_LOSSLESS_OVERRUN);
    end
    wait_responses();
    if (reason_count[REASON_CELL_THRESHOLD] == reasons_start[REASON_CELL_THRESHOLD] ||
        reason_count[REASON_DESCRIPTOR_THRESHOLD] == reasons_start[REASON_DESCRIPTOR_THRESHOLD] ||
        reason_count[REASON_LOSSLESS_OVERRUN] != reasons_start[REASON_LOSSLESS_OVERRUN] + 1) begin
      fail("scenario: reasons 1, 2 and 4 were not all produced");
    end
    quiesce(1);
    send_write(12'h015, 1);
    send_write(12'h016, 1);
    check_passed("reasons 1, 2 and 4", errors_before);

    // Headroom beyond 2047 cells: the allowance sum is then 2,558, over the store's 2,016
    // descriptors. The exchange of port 2 completes, no upstream total for port 2 follows while the
    // sum stays there (specification, Admission), and drop-eligible packets find no shared descriptor.
    errors_before = errors;
    send_write(12'h040 + 8 * 2 + 0, 10);
    send_write(12'h080 + 8 * 2 + 0, 2100);
    wait_responses();
    send_write(12'h003, 4'b0100);
    wait_script();
    `WAIT_FOR(!maybe_init[2] && !await_init[2] && !init_window[2] && acks_pending[2] == 0, 4000, "the exchange of port 2")
    cycles(2000);
    if (up_valid[2][0] || up_valid[2][1]) begin
      fail($sformatf("upstream totals %0d and %0d for port 2 with the allowance sum at %0d, over the store's 2016 descriptors",
                     up_known[2][0], up_known[2][1], allowance_total()));
    end
    send_expect(packet_word(0, 4, 2, 256), REASON_DESCRIPTOR_THRESHOLD);
    wait_responses();
    send_write(12'h040 + 8 * 2 + 0, 32);
    send_write(12'h080 + 8 * 2 + 0, 32);
    wait_responses();
    credit_init(4'b0100);
    if (up_known[2][0] != 64) begin
      fail($sformatf("U[2][0] after init with allowance 32 + 32 is %0d", up_known[2][0]));
    end
    quiesce(1);
    check_passed("headroom beyond 2047 cells", errors_before);

    // Case a: two shared cells left, 40-cell packet to an empty queue
    errors_before = errors;
    send_write(12'h001, allowance_total() + 2);
    send_write(12'h017, 0);
    wait_responses();
    cycles(6);
    send_expect(packet_word(2, 7, 0, 40 * 256), REASON_SHARED_CELLS);
    send_expect(packet_word(2, 7, 0, 2 * 256), REASON_ADMIT);
    send_expect(packet_word(2, 6, 0, 256), REASON_CELL_THRESHOLD);
    wait_responses();
    quiesce(1);
    check_passed("case a", errors_before);

    // Release, dequeue and decision on one counter in one cycle
    errors_before = errors;
    send_write(12'h001, allowance_total() + 3);
    send_write(12'h015, 0);
    wait_responses();
    cycles(6);
    deq_ready_percent = 0;
    rel_hold_ports = 4'hF;
    q = queue_of(0, 5);
    send_expect(packet_word(0, 5, 3, 256), REASON_ADMIT);
    send_expect(packet_word(0, 5, 3, 256), REASON_ADMIT);
    send_write(12'h015, 1);
    wait_responses();
    `WAIT_FOR(deq_valid === 1'b1, 200, "the first packet on deq_valid")
    deq_pulse = 1;
    `WAIT_FOR(model.fifo[q].size() == 1, 200, "the first dequeue")
    cycles(8);
    `WAIT_FOR(deq_valid === 1'b1, 200, "the second packet on deq_valid")
    begin
      request_t request;
      request = make_request(packet_word(0, 5, 3, 256));
      request.release_port = 0;
      request.dequeue_same_edge = 1;
      request.expect_reason = REASON_CELL_THRESHOLD;
      script.push_back(request);
    end
    send_expect(packet_word(0, 5, 3, 256), REASON_ADMIT);
    wait_responses();
    quiesce(1);

    // The same on a lossless VC at its allowance
    deq_ready_percent = 0;
    rel_hold_ports = 4'hF;
    q = queue_of(3, LOSSLESS_VCS - 1);
    for (int i = 0; i < 64; i++) begin
      send_expect(packet_word(3, LOSSLESS_VCS - 1, 3, 256), REASON_ADMIT);
    end
    wait_responses();
    `WAIT_FOR(deq_valid === 1'b1, 200, "a lossless packet on deq_valid")
    deq_pulse = 1;
    `WAIT_FOR(model.fifo[q].size() == 63, 200, "the lossless dequeue")
    cycles(4);
    begin
      request_t request;
      request = make_request(packet_word(3, LOSSLESS_VCS - 1, 3, 256));
      request.release_port = 3;
      request.expect_reason = REASON_LOSSLESS_OVERRUN;
      script.push_back(request);
    end
    send_expect(packet_word(3, LOSSLESS_VCS - 1, 3, 256), REASON_ADMIT);
    wait_responses();
    quiesce(1);
    send_write(12'h001, 4096);
    check_passed("release, dequeue and decision on one counter in one cycle", errors_before);

    // Threshold and pool writes while traffic flows
    errors_before = errors;
    default_traffic();
    gen_length_max = 4096;
    deq_ready_percent = 70;
    rel_delay_max = 40;
    gen_on = 1;
    for (int i = 0; i < 3000; i++) begin
      if (i % 16 == 5) begin
        send_write(12'h010 + $urandom_range(7, 4), $urandom_range(7, 0));
      end
      if (i % 250 == 100) begin
        send_write(12'h001, allowance_total() + $urandom_range(3000, 50));
      end
      if (i % 97 == 11) begin
        send_read(12'h240);
        send_read(12'h200 + $urandom_range(31, 0));
      end
      cycles(1);
    end
    send_write(12'h001, 4096);
    quiesce(1);
    check_passed("threshold and pool writes in traffic", errors_before);

    // Releases with nothing outstanding
    errors_before = errors;
    for (int i = 0; i < 3; i++) begin
      bit [31:0] word;
      word = $urandom;
      word[31:30] = 2;
      rel_script.push_back(word);
    end
    `WAIT_FOR(rel_script.size() == 0, 100, "the stale releases")
    deq_ready_percent = 0;
    rel_hold_ports = 4'hF;
    send_expect(packet_word(1, 4, 0, 300), REASON_ADMIT);
    wait_responses();
    `WAIT_FOR(deq_valid === 1'b1, 200, "a packet of port 1")
    deq_pulse = 1;
    `WAIT_FOR(egress.size() == 1, 200, "the dequeue of port 1")
    begin
      bit [31:0] word;
      word = $urandom;
      word[31:30] = 3;
      rel_script.push_back(word);
    end
    `WAIT_FOR(rel_script.size() == 0, 100, "the stale release of port 3")
    if (model.stale_releases != 4) begin
      fail($sformatf("scenario: model counts %0d stale releases, expected 4", model.stale_releases));
    end
    quiesce(1);
    check_passed("releases with nothing outstanding", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor store: exhaustion, free list and write-queue pressure

  // Fill every lossless VC to its allowance, then take every shared descriptor queue by queue
  function void fill_store(bit leave_vc);
    int free_descriptors;
    int queue_packets;
    int q;
    for (int s = 0; s < PORTS; s++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        if (!(leave_vc && s == 3 && v == LOSSLESS_VCS - 1)) begin
          for (int i = 0; i < 64; i++) begin
            send_expect(packet_word(s, v, s, $urandom_range(256, 1)), REASON_ADMIT);
          end
        end
      end
    end
    free_descriptors = USABLE_DESCRIPTORS - allowance_total();
    for (int k = 0; k < 16 && free_descriptors > 0; k++) begin
      q = queue_of(k % PORTS, LOSSLESS_VCS + k / PORTS);
      queue_packets = 0;
      while (queue_packets < free_descriptors) begin
        send_expect(packet_word(q / CLASSES, q % CLASSES, $urandom_range(3, 0), $urandom_range(256, 1)), REASON_ADMIT);
        queue_packets++;
        free_descriptors--;
      end
      send_expect(packet_word(q / CLASSES, q % CLASSES, $urandom_range(3, 0), $urandom_range(256, 1)), REASON_DESCRIPTOR_THRESHOLD);
    end
  endfunction

  // Classes 5 to 7 of every port have their tails in one bank, which moves on by
  // one with each burst. The refills of class 7 then meet the posts of classes
  // 6 and 5 in that bank, so its write queue fills and the posts wait. From the
  // second lap, descriptors of the bank kept from the first are released during
  // the burst and link onto its free list in the same cycles.
  task bank_bursts();
    int bank;
    int link_delay[4] = '{0, 1, 3, 6};
    bank = 7;
    rel_hold_ports = 4'hF;
    rel_delay_min = 1;
    rel_delay_max = 1;
    deq_ready_percent = 100;
    for (int burst = 0; burst < 32; burst++) begin
      // Send class 7, then classes 6 and 5 behind its refills
      for (int p = 0; p < PORTS; p++) begin
        send_expect(packet_word(p, 7, 0, 64), REASON_ADMIT);
      end
      wait_script();
      cycles(1);
      for (int c = 6; c >= 5; c--) begin
        for (int p = 0; p < PORTS; p++) begin
          send_expect(packet_word(p, c, 0, 64), REASON_ADMIT);
        end
      end

      // Release the bank's own descriptors, at a later point in each lap
      cycles(link_delay[burst / 8]);
      if (burst >= 8) begin
        rel_hold_ports = 0;
        rel_bank_only = bank;
        rel_flush = 1;
      end
      cycles(8);
      rel_hold_ports = 4'hF;
      rel_bank_only = -1;
      rel_flush = 0;
      wait_script();
      cycles(25);
      bank = (bank + 1) % BANKS;
      if (bank == 7) begin
        $display("test store: bank bursts, lap %0d done at edge %0d", burst / 8, edge_count);
      end
    end
    rel_hold_ports = 0;
  endtask

  function int held_in_bank(int bank);
    int count;
    count = 0;
    foreach (egress[i]) begin
      if (int'(egress[i].word[14:12]) == bank) begin
        count++;
      end
    end
    return count;
  endfunction

  // A queue's next packet takes the bank after that of its last one while
  // that bank has a prefetched index, so a queue whose last packet left from
  // bank b - 1 has its tail in bank b
  function int steps_to_bank(int q, int bank);
    return (bank + BANKS - 1 - last_index[q] % BANKS) % BANKS;
  endfunction

  // Case h: the tails of every drop-eligible queue are moved into one bank,
  // and egress then releases that bank's descriptors one per cycle. With its
  // prefetch full, each release is linked onto the free list, so the bank's
  // write queue stays at its high-water mark. A burst of one packet for each
  // of those queues posts to that bank only, so the posts wait in order while
  // requests are still taken. Every request taken with enq_ready at 1 must be
  // queued and leave.
  task posts_behind_full_bank();
    int     errors_before;
    int     bank;
    int     queues[$];
    int     stock;
    int     missed;
    longint ready_low_start;
    longint release_start;
    longint burst_start;
    errors_before = errors;
    bank = 3;
    default_traffic();
    rel_delay_min = 1;
    rel_delay_max = 3;
    for (int c = LOSSLESS_VCS; c < CLASSES; c++) begin
      for (int p = 0; p < PORTS; p++) begin
        queues.push_back(queue_of(p, c));
      end
    end

    // Keep the bank's descriptors at egress, two of each queue
    rel_bank_kept = bank;
    repeat (2 * BANKS) begin
      foreach (queues[i]) begin
        send_expect(packet_word(queues[i] / CLASSES, queues[i] % CLASSES, 0, 64), REASON_ADMIT);
      end
    end
    wait_responses();
    `WAIT_FOR(model.queued_packets() == 0, 2000, "the packets that leave the held descriptors")

    // Move every tail into the bank. Space the packets, so that each bank has
    // a prefetched index at every allocation and no tail skips a bank.
    foreach (queues[i]) begin
      repeat (steps_to_bank(queues[i], bank)) begin
        send_expect(packet_word(queues[i] / CLASSES, queues[i] % CLASSES, 0, 64), REASON_ADMIT);
        wait_script();
        cycles(3);
      end
    end
    wait_responses();
    `WAIT_FOR(model.queued_packets() == 0, 2000, "the packets that move the tails")
    missed = 0;
    foreach (queues[i]) begin
      if (steps_to_bank(queues[i], bank) != 0) begin
        missed++;
      end
    end
    `WAIT_FOR(egress.size() == held_in_bank(bank), 500, "the releases of the other banks")
    cycles(20);
    stock = held_in_bank(bank);
    $display("test store: %0d descriptors of bank %0d held, %0d of %0d tails in the bank", stock, bank,
             queues.size() - missed, queues.size());
    if (missed != 0 || stock < 40) begin
      fail("scenario: case h could not hold the bank's write queue at its high-water mark");
    end

    // Release the bank's descriptors, then send the burst behind the first links
    ready_low_start = ready_low_cycles;
    release_start = rel_transfers;
    burst_start = edge_count;
    rel_bank_kept = -1;
    rel_bank_only = bank;
    rel_flush = 1;
    cycles(8);
    foreach (queues[i]) begin
      send_expect(packet_word(queues[i] / CLASSES, queues[i] % CLASSES, 0, 64), REASON_ADMIT);
    end
    wait_script(200);
    `WAIT_FOR(model.queued_packets() == 0, 500, "every packet of the burst to leave")
    `WAIT_FOR(held_in_bank(bank) == 0, 500, "the releases of the bank")
    $display("test store: %0d releases of bank %0d in %0d cycles, enq_ready low in %0d", rel_transfers - release_start,
             bank, edge_count - burst_start, ready_low_cycles - ready_low_start);
    if (ready_low_cycles == ready_low_start) begin
      fail("scenario: enq_ready never fell in case h, so the bank's write queue was not held");
    end
    foreach (queues[i]) begin
      if (last_index[queues[i]] % BANKS != bank) begin
        fail($sformatf("scenario: case h packet of queue %0d left from bank %0d", queues[i], last_index[queues[i]] % BANKS));
      end
    end
    rel_bank_only = -1;
    rel_flush = 0;
    quiesce(1);
    check_passed("case h: posts waiting for a bank held at its high-water mark", errors_before);
  endtask

  task test_store();
    int errors_before;
    int q;
    int last_dequeue;
    int worst_gap;
    longint window_start;
    longint deq_start;
    errors_before = errors;
    power_up();
    set_port_limits(2047);
    set_exponents(0);
    wait_responses();
    default_traffic();

    // Bank bursts: move the tails of classes 5 and 6 into bank 7, beside those of class 7
    errors_before = errors;
    for (int p = 0; p < PORTS; p++) begin
      send_expect(packet_word(p, 6, 0, 64), REASON_ADMIT);
      send_expect(packet_word(p, 5, 0, 64), REASON_ADMIT);
      send_expect(packet_word(p, 5, 0, 64), REASON_ADMIT);
    end
    wait_responses();
    wait_drained();
    cycles(20);
    bank_bursts();
    quiesce(1);
    check_passed("bank bursts: write queue full with a link, posts waiting for a busy bank", errors_before);

    // R6: descriptors run out first, a lossless VC inside its reserve still gets in
    deq_ready_percent = 0;
    fill_store(1);
    wait_responses(8000);
    for (int i = 0; i < 65; i++) begin
      send_expect(packet_word(3, LOSSLESS_VCS - 1, 3, 256), i < 64 ? REASON_ADMIT : REASON_LOSSLESS_OVERRUN);
    end
    wait_responses();
    $display("test store: %0d packets queued, all %0d descriptors in use", model.queued_packets(), USABLE_DESCRIPTORS);
    quiesce(0);
    check_passed("descriptors exhausted before cells, lossless VC within its reserve (R6), free list empty", errors_before);

    // Case b: lossless released while shared descriptors stay exhausted, then full upstream credit
    errors_before = errors;
    rel_hold_shared = 1;
    deq_ready_percent = 100;
    `WAIT_FOR(model.queued_packets() == 0, 20000, "every queue to drain")
    `WAIT_FOR(egress.size() == model.shared_descriptors_used, 20000, "the lossless releases")
    wait_credit_ready();
    cycles(60);
    for (int s = 0; s < PORTS; s++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        int room;
        room = int'(16'(up_known[s][v] - up_sent[s][v]));
        for (int i = 0; i < room; i++) begin
          send_credit(packet_word($urandom_range(3, 0), v, s, $urandom_range(256, 1)), REASON_ADMIT);
        end
      end
    end
    wait_responses(20000);
    if (model.shared_descriptors_used != USABLE_DESCRIPTORS - allowance_total()) begin
      fail("scenario: shared descriptors no longer exhausted in case b");
    end
    check_passed("case b", errors_before);

    // Every descriptor free again
    rel_hold_shared = 0;
    quiesce(1);

    // Enqueues into one queue whose head refill is in flight
    errors_before = errors;
    q = queue_of(1, 6);
    default_traffic();
    gen_queue_mask = 32'(1) << q;
    gen_valid_percent = 35;
    rel_delay_min = 1;
    rel_delay_max = 6;
    gen_length_max = 800;
    gen_on = 1;
    cycles(1500);
    gen_valid_percent = 100;
    cycles(800);
    quiesce(1);
    check_passed("enqueue to a queue with its refill in flight, refill read of a queued write", errors_before);

    // One backlogged queue is served at least once every five cycles
    errors_before = errors;
    deq_ready_percent = 0;
    for (int i = 0; i < 150; i++) begin
      send_expect(packet_word(1, 6, 0, $urandom_range(600, 60)), REASON_ADMIT);
    end
    wait_responses();
    cycles(20);
    deq_ready_percent = 100;
    last_dequeue = -1;
    worst_gap = 0;
    for (int i = 0; i < 400 && model.fifo[q].size() > 2; i++) begin
      deq_start = deq_count_queue[q];
      cycles(1);
      if (deq_count_queue[q] != deq_start) begin
        if (last_dequeue >= 0 && i - last_dequeue > worst_gap) begin
          worst_gap = i - last_dequeue;
        end
        last_dequeue = i;
      end
    end
    $display("test store: single backlogged queue, longest gap between dequeues %0d cycles", worst_gap);
    if (worst_gap > 5 || worst_gap == 0) begin
      fail($sformatf("a single backlogged queue waited %0d cycles between dequeues", worst_gap));
    end
    quiesce(1);
    check_passed("single queue served every five cycles", errors_before);

    // Refill the whole store from the free lists, then releases race pops
    errors_before = errors;
    deq_ready_percent = 0;
    fill_store(0);
    wait_responses(8000);
    rel_hold_ports = 4'hF;
    deq_ready_percent = 100;
    `WAIT_FOR(model.queued_packets() == 0, 20000, "every queue to drain")
    $display("test store: %0d descriptors outstanding at egress", egress.size());

    // Return every descriptor with no traffic, so most of them go to the free lists
    rel_hold_ports = 0;
    rel_flush = 1;
    `WAIT_FOR(egress.size() == 0, 5000, "the releases of every descriptor")
    rel_flush = 0;
    cycles(20);

    // Allocate from the free lists at full rate with releases held
    default_traffic();
    gen_always = 1;
    gen_target = 8;
    gen_length_max = 512;
    rel_hold_ports = 4'hF;
    deq_start = ready_low_cycles;
    gen_on = 1;
    cycles(1200);
    $display("test store: enq_ready low in %0d cycles of allocation from the free lists", ready_low_cycles - deq_start);

    // Releases race free-list pops
    rel_hold_ports = 0;
    rel_flush = 1;
    deq_start = ready_low_cycles;
    cycles(2500);
    rel_flush = 0;
    $display("test store: enq_ready low in %0d cycles of release and enqueue pressure", ready_low_cycles - deq_start);
    gen_always = 0;
    quiesce(1);
    check_passed("free-list allocation, write queues under release pressure, pops racing releases (R2)", errors_before);

    // Keep every other descriptor at egress, so all traffic runs through the descriptors of one bank
    errors_before = errors;
    deq_ready_percent = 0;
    fill_store(0);
    wait_responses(8000);
    rel_hold_ports = 4'hF;
    deq_ready_percent = 100;
    `WAIT_FOR(model.queued_packets() == 0, 20000, "every queue to drain")
    rel_hold_ports = 0;
    rel_bank_only = 7;
    rel_flush = 1;
    cycles(300);
    rel_flush = 0;
    default_traffic();
    gen_queue_mask = 32'h3030_B030;
    gen_target = 3;
    gen_length_max = 256;
    rel_delay_min = 1;
    rel_delay_max = 3;
    for (int round = 0; round < 3; round++) begin
      deq_ready_percent = (round == 1) ? 40 : 100;
      gen_valid_percent = (round == 2) ? 50 : 100;
      deq_start = ready_low_cycles;
      window_start = deq_transfers;
      gen_on = 1;
      cycles(1200);
      $display("test store: one bank carrying the traffic, enq_ready low in %0d of 1200 cycles, %0d dequeues",
               ready_low_cycles - deq_start, deq_transfers - window_start);
    end
    gen_always = 0;
    rel_bank_only = -1;
    quiesce(1);
    check_passed("one bank under full load, write queue at its high-water mark", errors_before);

    posts_behind_full_bank();

  endtask

  // ---------------------------------------------------------------------------
  // Scheduler: port limit, strict priority, DWRR

  task test_scheduler();
    int     errors_before;
    longint port_start[PORTS];
    longint start_count;
    longint class_start[CLASSES];
    longint bytes_start[2];
    longint bytes[2];
    longint total;
    int     rate;
    int     busy_lower;
    int     last_seen[PORTS];
    int     worst_gap[PORTS];
    longint seen[PORTS];
    longint window_start;
    errors_before = errors;
    power_up();
    set_exponents(0);
    set_port_limits(512);
    send_write(12'h020, 4);
    wait_responses();

    // R1: port 0 at its outstanding limit, the others keep their rate
    default_traffic();
    gen_target = 10;
    gen_always = 1;
    gen_length_max = 1024;
    rel_slow_ports = 4'b0001;
    rel_slow_delay = 300;
    deq_ready_percent = 0;
    gen_on = 1;
    `WAIT_FOR(model.queued_packets() >= 250, 2000, "the prefill")
    deq_ready_percent = 100;
    cycles(400);
    for (int p = 0; p < PORTS; p++) begin
      port_start[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        port_start[p] += deq_count_queue[queue_of(p, c)];
      end
    end
    cycles(2000);
    total = 0;
    for (int p = 1; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        total += deq_count_queue[queue_of(p, c)];
      end
      total -= port_start[p];
    end
    rate = int'(total * 1000 / 2000);
    $display("test scheduler: ports 1 to 3 dequeue %0d per 1000 cycles with port 0 at its limit", rate);
    if (rate < 950) begin
      fail($sformatf("ports 1 to 3 reach %0d dequeues per 1000 cycles while port 0 waits at PORT_LIMIT", rate));
    end
    gen_always = 0;
    quiesce(1);
    set_port_limits(512);
    wait_responses();
    check_passed("port at its outstanding limit, others keep their rate (R1)", errors_before);

    // Case c: one strict class at line rate over backlogged lower classes
    errors_before = errors;
    send_write(12'h002, 8'h80);
    wait_responses();
    deq_ready_percent = 0;
    for (int i = 0; i < 48; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (q % CLASSES != 7) begin
          send_expect(packet_word(q / CLASSES, q % CLASSES, q / CLASSES, $urandom_range((q % CLASSES) < LOSSLESS_VCS ? 256 : 512, 64)),
                      REASON_ADMIT);
        end
      end
    end
    wait_responses(8000);
    default_traffic();
    gen_queue_mask = 32'h8080_8080;
    gen_target = 16;
    gen_length_max = 256;
    rel_delay_max = 20;
    deq_ready_percent = 100;
    gen_on = 1;
    cycles(300);
    start_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      start_count += deq_count_queue[queue_of(p, 7)];
      last_seen[p] = 0;
      worst_gap[p] = 0;
      seen[p] = deq_count_queue[queue_of(p, 7)];
    end
    window_start = deq_transfers;
    for (int i = 1; i <= 1000; i++) begin
      cycles(1);
      for (int p = 0; p < PORTS; p++) begin
        if (deq_count_queue[queue_of(p, 7)] != seen[p]) begin
          seen[p] = deq_count_queue[queue_of(p, 7)];
          if (i - last_seen[p] > worst_gap[p]) begin
            worst_gap[p] = i - last_seen[p];
          end
          last_seen[p] = i;
        end
      end
    end
    $display("test scheduler: %0d dequeues in the window, longest gaps between class-7 dequeues per port %0d %0d %0d %0d cycles",
             deq_transfers - window_start, worst_gap[0], worst_gap[1], worst_gap[2], worst_gap[3]);
    total = -start_count;
    for (int p = 0; p < PORTS; p++) begin
      total += deq_count_queue[queue_of(p, 7)];
    end
    busy_lower = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (q % CLASSES != 7 && model.fifo[q].size() > 0) begin
        busy_lower++;
      end
    end
    $display("test scheduler: strict class 7 dequeues %0d per 1000 cycles, %0d lower queues still backlogged, class 7 backlog %0d %0d %0d %0d",
             total, busy_lower, model.fifo[7].size(), model.fifo[15].size(), model.fifo[23].size(), model.fifo[31].size());
    if (total <= 660) begin
      fail($sformatf("strict class 7 reaches only %0d dequeues per 1000 cycles", total));
    end
    if (busy_lower < 20) begin
      fail("scenario: lower classes drained during the strict-priority window");
    end
    quiesce(1);
    send_write(12'h002, 0);
    check_passed("case c", errors_before);

    // DWRR shares of two queues of one port
    errors_before = errors;
    send_write(12'h018 + 4, 1024);
    send_write(12'h018 + 5, 3072);
    wait_responses();
    deq_ready_percent = 0;
    for (int i = 0; i < 60; i++) begin
      send_expect(packet_word(2, 4, 0, $urandom_range(2048, 64)), REASON_ADMIT);
      send_expect(packet_word(2, 5, 0, $urandom_range(2048, 64)), REASON_ADMIT);
    end
    wait_responses();
    default_traffic();
    gen_queue_mask = (32'(1) << queue_of(2, 4)) | (32'(1) << queue_of(2, 5));
    gen_target = 40;
    gen_length_max = 2048;
    deq_ready_percent = 15;
    gen_on = 1;
    cycles(200);
    bytes_start[0] = deq_bytes_queue[queue_of(2, 4)];
    bytes_start[1] = deq_bytes_queue[queue_of(2, 5)];
    for (int i = 0; i < 4000; i++) begin
      cycles(1);
      if (model.fifo[queue_of(2, 4)].size() < 3 || model.fifo[queue_of(2, 5)].size() < 3) begin
        fail("scenario: a DWRR queue ran dry during the share window");
        break;
      end
    end
    bytes[0] = deq_bytes_queue[queue_of(2, 4)] - bytes_start[0];
    bytes[1] = deq_bytes_queue[queue_of(2, 5)] - bytes_start[1];
    total = bytes[0] + bytes[1];
    $display("test scheduler: DWRR bytes %0d and %0d for quanta 1024 and 3072", bytes[0], bytes[1]);
    if (bytes[0] - total / 4 > 2048 + 3072 || total / 4 - bytes[0] > 2048 + 3072) begin
      fail($sformatf("DWRR share of class 4 is %0d of %0d bytes, quantum share %0d", bytes[0], total, total / 4));
    end
    quiesce(1);
    send_write(12'h018 + 4, 2048);
    send_write(12'h018 + 5, 2048);
    check_passed("DWRR shares", errors_before);

    // Scheduler settings rewritten in traffic
    errors_before = errors;
    default_traffic();
    gen_target = 12;
    gen_on = 1;
    for (int i = 0; i < 1500; i++) begin
      if (i % 40 == 3) begin
        send_write(12'h002, $urandom);
      end
      if (i % 40 == 23) begin
        send_write(12'h018 + $urandom_range(7, 0), $urandom_range(4096, 64));
      end
      if (i % 150 == 77) begin
        send_write(12'h020 + $urandom_range(3, 0), $urandom_range(64, 2));
      end
      cycles(1);
    end
    quiesce(1);
    check_passed("strict, quantum and port-limit writes in traffic", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Credits

  task test_credit();
    int        errors_before;
    bit [15:0] u_source;
    bit [15:0] u_egress;
    int        q;
    errors_before = errors;
    power_up();
    default_traffic();

    // Case d: credit of a lossless packet returns to its source port
    u_source = up_known[0][1];
    u_egress = up_known[2][1];
    rel_delay_min = 10;
    rel_delay_max = 20;
    send_credit(packet_word(2, 1, 0, 700), REASON_ADMIT);
    wait_responses();
    wait_drained();
    cycles(100);
    if (up_known[0][1] != u_source + 3 || up_known[2][1] != u_egress) begin
      fail($sformatf("case d: U[0][1] %0d -> %0d, U[2][1] %0d -> %0d, expected +3 on source port 0 only",
                     u_source, up_known[0][1], u_egress, up_known[2][1]));
    end
    quiesce(1);
    check_passed("case d", errors_before);

    // Reserve 30 of 32 and headroom 31 of 32 used, a 3-cell packet still fits the allowance
    errors_before = errors;
    deq_ready_percent = 0;
    for (int i = 0; i < 30; i++) begin
      send_credit(packet_word(1, 1, 1, $urandom_range(256, 1)), REASON_ADMIT);
    end
    for (int i = 0; i < 9; i++) begin
      send_credit(packet_word(1, 1, 1, 3 * 256), REASON_ADMIT);
    end
    send_credit(packet_word(1, 1, 1, 4 * 256), REASON_ADMIT);
    send_read(12'h280 + 8 * 1 + 1);
    send_read(12'h2C0 + 8 * 1 + 1);
    send_credit(packet_word(1, 1, 1, 2 * 256 + 1), REASON_ADMIT);
    send_read(12'h280 + 8 * 1 + 1);
    send_read(12'h2C0 + 8 * 1 + 1);
    wait_responses();
    if (model.reserve_used[1][1] != 30 || model.headroom_used[1][1] != 34) begin
      fail($sformatf("scenario: reserve %0d and headroom %0d used, expected 30 and 34",
                     model.reserve_used[1][1], model.headroom_used[1][1]));
    end
    deq_ready_percent = 100;
    quiesce(1);
    check_passed("multi-cell lossless packet charged to headroom", errors_before);

    // Downstream credit gates a lossless queue
    errors_before = errors;
    q = queue_of(1, 0);
    capacity[1][0] = 5;
    drain_hold[1][0] = 1;
    credit_init(4'b0010);
    for (int i = 0; i < 9; i++) begin
      send_expect(packet_word(1, 0, 1, 256), REASON_ADMIT);
    end
    wait_responses();
    cycles(300);
    if (model.fifo[q].size() != 4) begin
      fail($sformatf("with 5 cells of downstream credit %0d of 9 packets left", 9 - model.fifo[q].size()));
    end
    buffer_cells[1][0] -= 3;
    grant_total[1][0] += 3;
    grant_pending[1][0] = 1;
    cycles(300);
    if (model.fifo[q].size() != 1) begin
      fail($sformatf("after 3 more cells of credit %0d packets still queued, expected 1", model.fifo[q].size()));
    end
    buffer_cells[1][0] -= 2;
    grant_total[1][0] += 2;
    grant_pending[1][0] = 1;
    send_expect(packet_word(1, 0, 1, 1000), REASON_ADMIT);
    wait_responses();
    cycles(300);
    if (model.fifo[q].size() != 1 || model.fifo[q][0].cells != 4) begin
      fail("a 4-cell lossless packet left with less than 4 cells of credit, or the 1-cell one did not");
    end
    buffer_cells[1][0] -= 3;
    grant_total[1][0] += 3;
    grant_pending[1][0] = 1;
    cycles(300);
    if (model.fifo[q].size() != 0) begin
      fail("a 4-cell lossless packet did not leave with 4 cells of credit");
    end
    drain_hold[1][0] = 0;
    capacity[1][0] = default_capacity;
    wait_drained();
    credit_init(4'b0010);
    quiesce(1);
    check_passed("downstream credit gating", errors_before);

    // A total that would put G - S above 32767 is ignored
    errors_before = errors;
    cycles(50);
    inject.push_back({CREDIT_TOTAL, 2'd0, 3'd0, 9'd0, 16'(grant_sent[0][0] + 40000)});
    cycles(100);
    default_traffic();
    gen_queue_mask = 32'h0000_000F;
    gen_lossless_percent = 100;
    gen_on = 1;
    cycles(800);
    quiesce(1);
    check_passed("oversized total ignored", errors_before);

    // Credit errors, counted exactly
    errors_before = errors;
    for (int p = 0; p < PORTS; p++) begin
      hold_totals[p] = 1;
    end
    cycles(100);
    inject.push_back({CREDIT_INIT_ACK, 2'd2, 3'd0, 9'd0, 16'(exchange_number[2])});
    credit_errors_ambiguous++;
    inject_credit_error({CREDIT_TOTAL, 2'd1, 3'd5, 9'd0, 16'd77});
    inject_credit_error({CREDIT_TOTAL, 2'd2, 3'(LOSSLESS_VCS), 9'd0, 16'd9});
    inject_credit_error({2'b11, 2'd0, 3'd1, 9'd0, 16'd5});
    cycles(50);
    ack_delay_min = 40;
    ack_delay_max = 40;
    send_write(12'h003, 4'b1000);
    wait_script();
    `WAIT_FOR(init_window[3], 500, "the init of port 3")
    inject.push_back({CREDIT_TOTAL, 2'd3, 3'd0, 9'd0, 16'(grant_total[3][0])});
    inject.push_back({CREDIT_INIT_ACK, 2'd3, 3'd0, 9'd0, 16'(exchange_number[3] - 1)});
    `WAIT_FOR(!init_window[3], 500, "the acknowledge of port 3")
    ack_delay_min = 2;
    ack_delay_max = 6;
    for (int p = 0; p < PORTS; p++) begin
      hold_totals[p] = 0;
    end
    quiesce(1);
    check_passed("credit errors", errors_before);

    // Smaller allowance after an init, partner sends against credit only
    errors_before = errors;
    send_write(12'h040 + 8 * 1 + 1, 10);
    send_write(12'h080 + 8 * 1 + 1, 6);
    wait_responses();
    credit_init(4'b0010);
    if (up_known[1][1] != 16) begin
      fail($sformatf("U[1][1] after init with allowance 16 is %0d", up_known[1][1]));
    end
    default_traffic();
    gen_queue_mask = 32'(1) << queue_of(1, 1);
    gen_lossless_percent = 100;
    rel_delay_max = 60;
    gen_on = 1;
    cycles(1500);
    quiesce(1);
    send_write(12'h040 + 8 * 1 + 1, 32);
    send_write(12'h080 + 8 * 1 + 1, 32);
    wait_responses();
    credit_init(4'b0010);
    check_passed("allowance change and credit-respecting sender", errors_before);

    // Init exchanges while traffic flows
    errors_before = errors;
    default_traffic();
    gen_lossless_percent = 60;
    gen_random_source = 1;
    deq_ready_percent = 80;
    drain_percent = 30;
    gen_on = 1;
    for (int i = 0; i < 6; i++) begin
      cycles(400);
      `WAIT_FOR(!init_in_progress(), 2000, "the previous init")
      send_write(12'h003, $urandom_range(15, 1));
    end
    cycles(400);
    quiesce(1);
    check_passed("init exchanges in traffic, U equals allowance plus released cells", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Statistics

  task test_statistics();
    int     errors_before;
    longint sent_bytes;
    int     q;
    int     length;
    errors_before = errors;
    power_up();

    // Case e: transmit counter exact after reset
    q = queue_of(1, 5);
    sent_bytes = 0;
    for (int i = 0; i < 25; i++) begin
      length = $urandom_range(9000, 1);
      sent_bytes += length;
      send_expect(packet_word(1, 5, 2, length), REASON_ADMIT);
    end
    wait_responses();
    quiesce(1);
    if (model.transmit_bytes[q] != sent_bytes) begin
      fail("scenario: model transmit count differs from the bytes sent");
    end
    $display("test statistics: TRANSMIT_BYTES[%0d] read as %0d", q, sent_bytes);
    check_passed("case e", errors_before);

    // Drop counter across a carry, read at full rate
    errors_before = errors;
    q = queue_of(3, 6);
    send_write(12'h001, allowance_total() + 8);
    send_write(12'h016, 0);
    wait_responses();
    cycles(6);
    for (int i = 0; i < 600; i++) begin
      send_expect(packet_word(3, 6, 0, 16383), REASON_SHARED_CELLS);
      if (i % 2 == 1) begin
        send_read(12'h100 + 2 * q);
        send_read(12'h100 + 2 * q + 1);
      end
      if (i % 7 == 3) begin
        send_read(12'h100 + 2 * q);
      end
    end
    wait_responses();
    if (model.drop_bytes[q] < (longint'(1) << 23)) begin
      fail("scenario: drop counter did not cross bit 23");
    end
    send_write(12'h001, 4096);
    wait_responses();

    // Latch of the high half
    send_read(12'h100 + 2 * q);
    send_read(12'h100 + 2 * 5 + 1);
    send_read(12'h140 + 2 * 9);
    send_read(12'h100 + 2 * 0 + 1);
    wait_responses();
    if (latched_high[0] != 23'(model.drop_bytes[q] >> 23)) begin
      fail("scenario: the drop latch does not hold the carried counter");
    end
    check_passed("drop counter read across a carry at full rate, high-half latch (R3)", errors_before);

    // Transmit counter across a carry while its queue dequeues at full rate
    errors_before = errors;
    q = queue_of(0, 7);
    send_write(12'h017, 0);
    wait_responses();
    default_traffic();
    gen_queue_mask = 32'(1) << q;
    gen_target = 4;
    gen_length_min = 16383;
    gen_length_max = 16383;
    rel_delay_min = 1;
    rel_delay_max = 8;
    gen_on = 1;
    for (int i = 0; i < 6000 && model.transmit_bytes[q] < (longint'(1) << 23) + 3 * 16383; i++) begin
      if (i % 6 == 0) begin
        send_read(12'h140 + 2 * q);
        send_read(12'h140 + 2 * q + 1);
      end
      cycles(1);
    end
    if (model.transmit_bytes[q] < (longint'(1) << 23)) begin
      fail("scenario: transmit counter did not cross bit 23");
    end
    quiesce(1);
    check_passed("transmit counter read across a carry during dequeues (R3)", errors_before);

    // Reads of every counter at full rate in mixed traffic
    errors_before = errors;
    default_traffic();
    gen_read_percent = 30;
    gen_malformed_percent = 3;
    gen_length_max = 9000;
    set_exponents(2);
    gen_on = 1;
    cycles(3000);
    quiesce(1);
    check_passed("counter reads in mixed traffic", errors_before);

    transmit_displaced_updates();
    drop_displaced_updates();
  endtask

  // ---------------------------------------------------------------------------
  // Statistics: dequeues that always meet a low-half read

  bit deq_on_reads = 0;
  bit deq_last_edge = 0;
  int displaced = 0;
  int undisplaced = 0;

  function bit transmit_low_read(bit [95:0] word);
    return word[95:94] == 2'b10 && word[93:88] == 6'h05 && !word[82];
  endfunction

  // Count the dequeues whose transmit update meets a low-half read taken at the next edge
  function void watch_displaced(bit transfers);
    bit read_taken;
    read_taken = transfers && pend_enq && transmit_low_read(drive_enq_data);
    if (deq_last_edge) begin
      if (read_taken) begin
        displaced++;
      end else begin
        undisplaced++;
      end
    end
    deq_last_edge = deq_on_reads && transfers && pend_deq;
  endfunction

  // Case g: the transmit counter of one queue is updated only in cycles that
  // also take a low-half read, more than 2^25 bytes in all. Each such update
  // waits beside the counter memory until a free cycle writes it back, and
  // every counter read must still include it.
  task transmit_displaced_updates();
    int        errors_before;
    int        q;
    longint    start_bytes;
    longint    goal;
    errors_before = errors;
    q = queue_of(2, 6);
    default_traffic();
    send_write(12'h010 + 6, 0);
    wait_responses();
    cycles(20);

    // Packets of 16,383 bytes, each followed by three reads of the queue's low half
    start_bytes = deq_bytes_queue[q];
    goal = (longint'(1) << 25) + 4 * 16383;
    displaced = 0;
    undisplaced = 0;
    deq_on_reads = 1;
    for (int i = 0; i < 20000 && (deq_bytes_queue[q] - start_bytes < goal || model.fifo[q].size() != 0); i++) begin
      if (script.size() < 4) begin
        if (model.fifo[q].size() < 6 && deq_bytes_queue[q] - start_bytes < goal) begin
          send(packet_word(2, 6, 1, 16383));
        end
        for (int k = 0; k < 3; k++) begin
          send_read(12'h140 + 2 * q);
        end
      end
      cycles(1);
    end
    deq_on_reads = 0;
    wait_responses();
    $display("test statistics: %0d dequeues of queue %0d met a low-half read, %0d did not, %0d bytes",
             displaced, q, undisplaced, deq_bytes_queue[q] - start_bytes);
    if (undisplaced != 0 || deq_bytes_queue[q] - start_bytes < goal) begin
      fail("scenario: a dequeue of case g met no low-half read");
    end

    // Both halves after an idle stretch
    cycles(40);
    send_read(12'h140 + 2 * q);
    send_read(12'h140 + 2 * q + 1);
    wait_responses();
    if (last_counter_value[1][q] != model.transmit_bytes[q] || latched_high[1] != 23'(model.transmit_bytes[q] >> 23)) begin
      fail("scenario: the case g read did not see the whole transmit count");
    end
    quiesce(1);
    check_passed("case g", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Statistics: drops that meet a low-half read

  function bit drop_low_read(bit [95:0] word);
    return word[95:94] == 2'b10 && word[93:88] == 6'h04 && !word[82];
  endfunction

  // Lossless queues drop from the last source port, whose VCs are kept full.
  // The length differs between passes, so that a lost drop of one pass and a
  // doubled drop of the other cannot cancel out.
  function void send_drop(int q, int pass);
    int port;
    int class_id;
    port = q / CLASSES;
    class_id = q % CLASSES;
    if (class_id < LOSSLESS_VCS) begin
      send_expect(packet_word(port, class_id, PORTS - 1, 64 + q + 32 * pass), REASON_LOSSLESS_OVERRUN);
    end else begin
      send_expect(packet_word(port, class_id, 0, 9000 + 211 * q + 100 * pass), REASON_SHARED_CELLS);
    end
  endfunction

  // Case i: every queue's drop counter takes updates that land in the same
  // cycle as a low-half read of the drop counters, so each waits in the
  // queue's pending entry. In the first pass the queue's next drop merges the
  // entry at the following edge, in the second the entry waits for a free
  // cycle to drain. Reads of the neighbouring queues land while entries are
  // set, and every counter is read in full after an idle stretch.
  task drop_displaced_updates();
    int        errors_before;
    int        q;
    int        met[QUEUES];
    int        merged[QUEUES];
    int        stray;
    int        total_met;
    int        total_merged;
    bit [95:0] taken[longint];
    errors_before = errors;
    default_traffic();
    deq_ready_percent = 0;

    // Fill the reserve and headroom of the last source port's VCs, and leave eight shared cells
    for (int v = 0; v < LOSSLESS_VCS; v++) begin
      send_expect(packet_word(0, v, PORTS - 1, 256 * model.vc_reserve[PORTS - 1][v]), REASON_ADMIT);
      send_expect(packet_word(0, v, PORTS - 1, 256 * model.vc_headroom[PORTS - 1][v]), REASON_ADMIT);
    end
    send_write(12'h001, allowance_total() + 8);
    wait_responses();
    cycles(6);
    for (int v = 0; v < LOSSLESS_VCS; v++) begin
      if (model.reserve_used[PORTS - 1][v] != model.vc_reserve[PORTS - 1][v] ||
          model.headroom_used[PORTS - 1][v] != model.vc_headroom[PORTS - 1][v]) begin
        fail($sformatf("scenario: VC %0d of source port %0d is not full for case i", v, PORTS - 1));
      end
    end

    // Merge pass: two drops of a queue, the first meeting a read of the next queue
    for (int i = 0; i < QUEUES; i++) begin
      send_drop(i, 0);
      send_drop(i, 0);
      send_read(12'h100 + 2 * ((i + QUEUES - 1) % QUEUES));
      send_read(12'h100 + 2 * ((i + 1) % QUEUES));
    end

    // Drain pass: one drop meeting a read of its own queue
    for (int i = 0; i < QUEUES; i++) begin
      send_drop(i, 1);
      send_read(12'h100 + 2 * ((i + QUEUES - 1) % QUEUES));
      send_read(12'h100 + 2 * ((i + QUEUES - 1) % QUEUES) + 1);
      send_read(12'h100 + 2 * i);
    end

    // Record each request by the edge that takes it
    while (script.size() > 0 || slot_valid) begin
      @(core_tick);
      if (pend_enq) begin
        taken[edge_count + 1] = drive_enq_data;
      end
    end
    wait_responses();

    // A drop lands with the request taken three edges after its packet
    stray = 0;
    foreach (taken[at]) begin
      if (taken[at][95:94] == 2'b00) begin
        q = int'(taken[at][93:89]);
        if (taken.exists(at + 3) && drop_low_read(taken[at + 3])) begin
          met[q]++;
        end else if (taken.exists(at - 1) && taken[at - 1][95:94] == 2'b00 && int'(taken[at - 1][93:89]) == q &&
                     taken.exists(at + 2) && drop_low_read(taken[at + 2])) begin
          merged[q]++;
        end else begin
          stray++;
        end
      end
    end
    total_met = 0;
    total_merged = 0;
    foreach (met[i]) begin
      total_met += met[i];
      total_merged += merged[i];
      if (met[i] != 2 || merged[i] != 1) begin
        fail($sformatf("scenario: queue %0d had %0d drops meet a low-half read and %0d merged, expected 2 and 1",
                       i, met[i], merged[i]));
      end
    end
    $display("test statistics: %0d drops met a low-half read, %0d were merged by the next drop, %0d landed elsewhere",
             total_met, total_merged, stray);
    if (stray != 0) begin
      fail("scenario: a drop of case i met no low-half read");
    end

    // Both halves of every drop counter after an idle stretch
    cycles(20);
    for (int i = 0; i < QUEUES; i++) begin
      send_read(12'h100 + 2 * i);
      send_read(12'h100 + 2 * i + 1);
    end
    wait_responses();
    for (int i = 0; i < QUEUES; i++) begin
      if (last_counter_value[0][i] != model.drop_bytes[i]) begin
        fail($sformatf("scenario: DROP_BYTES[%0d] read as %0d after case i, %0d dropped", i,
                       last_counter_value[0][i], model.drop_bytes[i]));
      end
    end

    // Release the lossless VCs
    send_write(12'h001, 4096);
    deq_ready_percent = 100;
    wait_drained();
    wait_responses();
    check_passed("case i", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic

  task core_reset_in_traffic(real phase, real hold_cycles);
    bit [31:0] word;
    wait_busy_cycle();
    #(core_period * phase - core_sample);
    drive_core_rst_n = 0;
    ->drive_pins;
    word = $urandom;
    word[31:30] = $urandom_range(3, 0);
    rel_script.push_back(word);
    send_read(12'h000);
    send(packet_word(1, 5, 1, 500));
    #(core_period * hold_cycles);
    drive_core_rst_n = 1;
    ->drive_pins;
    `WAIT_FOR(first_enqueue_after_reset >= 0, 100, "the first enqueue after reset")
    $display("test core_reset: reset asserted at phase %0.2f; first enqueue taken %0d cycles after reset, stale release counted %0d",
             phase, first_enqueue_after_reset, model.stale_releases);
    if (model.stale_releases != 1) begin
      fail("scenario: the release in the first cycle after reset was not taken");
    end
  endtask

  task test_core_reset();
    int errors_before;
    errors_before = errors;
    power_up();
    set_port_limits(256);
    set_exponents(0);
    wait_responses();
    default_traffic();
    gen_target = 10;
    deq_ready_percent = 90;
    rel_delay_max = 40;
    gen_on = 1;
    cycles(1500);

    // R8 and R5: assert mid-cycle with both handshakes high, stale release right after
    core_reset_in_traffic(0.43, 4.27);
    wait_credit_ready();
    cycles(1500);
    quiesce(1);
    check_passed("core reset mid-cycle in traffic (R8), stale release after reset (R5), init exchange (R4)", errors_before);

    // Again with the default settings, near the next at_edge, during an init exchange
    errors_before = errors;
    default_traffic();
    gen_target = 10;
    gen_on = 1;
    cycles(800);
    send_write(12'h003, 4'b0101);
    `WAIT_FOR(init_in_progress(), 100, "the CREDIT_INIT write")
    core_reset_in_traffic(0.86, 2.61);
    wait_credit_ready();
    cycles(1200);
    quiesce(1);
    check_passed("core reset during an init exchange", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // MAC reset alone in mid-traffic

  task mac_reset_pulse(real offset, real hold_cycles);
    drive_mac_rst_n = 0;
      ->drive_pins;
    #(mac_period * hold_cycles);
    drive_mac_rst_n = 1;
    ->drive_pins;
  endtask

  task test_mac_reset();
    int  errors_before;
    real until_edge;
    errors_before = errors;
    power_up();
    set_port_limits(256);
    set_exponents(0);
    wait_responses();
    default_traffic();
    gen_target = 10;
    gen_lossless_percent = 70;
    gen_random_source = 1;
    rel_delay_max = 20;
    drain_percent = 40;
    gen_on = 1;
    cycles(800);

    // R8: crd_out and crd_in busy at the assertion, mid-cycle
    begin
      int guard;
      guard = 0;
      while (!(pend_out && drove_crd_in)) begin
        @(mac_tick);
        guard++;
        if (guard > 5000) begin
          fail("timed out waiting for a MAC cycle with credit messages both ways");
          finish_bench();
        end
      end
    end
    #(mac_period * 0.42 - mac_sample);
    mac_reset_pulse(0.0, 5.3);
    $display("test mac_reset: MAC reset with messages both ways, released mid-cycle");
    wait_credit_ready();
    cycles(800);
    quiesce(0);
    check_passed("MAC reset mid-cycle in traffic (R8), init exchange and conservation (R4)", errors_before);

    // Case f: MAC reset just before a core_clk edge under credit traffic
    errors_before = errors;
    gen_on = 1;
    cycles(600);
    until_edge = last_core_edge + core_period - 0.015 - $realtime;
    #(until_edge);
    mac_reset_pulse(0.0, 3.0);
    wait_credit_ready();
    cycles(600);
    quiesce(0);
    check_passed("case f", errors_before);

    // Several more at random phases
    errors_before = errors;
    gen_on = 1;
    for (int i = 0; i < 6; i++) begin
      cycles($urandom_range(500, 200));
      #($urandom_range(1000, 0) * core_period / 1000.0);
      mac_reset_pulse(0.0, $urandom_range(600, 60) / 100.0);
      wait_credit_ready();
    end
    cycles(500);
    quiesce(1);
    check_passed("MAC resets at random phases", errors_before);
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic and settings

  task test_random();
    int errors_before;
    int phases;
    int reset_phase;
    phases = 5;
    reset_phase = $urandom_range(phases - 1, 1);
    default_capacity = $urandom_range(400, 64);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        capacity[p][v] = default_capacity;
      end
    end
    power_up();
    for (int phase = 0; phase < phases; phase++) begin
      errors_before = errors;
      default_traffic();
      gen_target = $urandom_range(1, 0) ? 0 : $urandom_range(20, 2);
      gen_length_min = $urandom_range(300, 1);
      gen_length_max = gen_length_min + $urandom_range(9000, 0);
      gen_lossless_percent = $urandom_range(80, 0);
      gen_random_source = $urandom_range(1, 0);
      gen_respect_credit = $urandom_range(3, 0) != 0;
      gen_read_percent = $urandom_range(20, 0);
      gen_malformed_percent = $urandom_range(3, 0);
      gen_valid_percent = $urandom_range(100, 30);
      deq_ready_percent = $urandom_range(100, 10);
      rel_percent = $urandom_range(100, 40);
      rel_delay_min = $urandom_range(10, 1);
      rel_delay_max = rel_delay_min + $urandom_range(200, 0);
      rel_percent = $urandom_range(100, 40);
      drain_percent = $urandom_range(90, 5);
      drain_max = $urandom_range(8, 1);
      for (int c = 0; c < CLASSES; c++) begin
        send_write(12'h010 + c, $urandom_range(7, 0));
        send_write(12'h018 + c, $urandom_range(9000, 1));
      end
      for (int p = 0; p < PORTS; p++) begin
        send_write(12'h020 + p, $urandom_range(300, 1));
      end
      send_write(12'h002, $urandom);
      gen_on = 1;
      for (int i = 0; i < 1600; i++) begin
        if ($urandom_range(299, 0) == 0) begin
          send_write(12'h001, allowance_total() + $urandom_range(4000, 0));
        end
        if ($urandom_range(199, 0) == 0) begin
          send_write(12'h010 + $urandom_range(7, 0), $urandom_range(7, 0));
        end
        if ($urandom_range(599, 0) == 0 && !init_in_progress()) begin
          send_write(12'h003, $urandom_range(15, 1));
        end
        if ($urandom_range(199, 0) == 0) begin
          int p;
          p = $urandom_range(3, 0);
          if (model.outstanding(p) == 0 && egress.size() == 0 && rel_script.size() == 0) begin
            bit [31:0] word;
            word = $urandom;
            word[31:30] = 2'(p);
            rel_script.push_back(word);
          end
        end
        if ($urandom_range(99, 0) == 0) begin
          deq_ready_percent = $urandom_range(100, 5);
        end
        if (phase == reset_phase && i == 800) begin
          if (seed % 2 == 1) begin
            #($urandom_range(900, 100) * core_period / 1000.0);
            drive_core_rst_n = 0;
            ->drive_pins;
            #($urandom_range(6000, 300) * core_period / 1000.0);
            drive_core_rst_n = 1;
            ->drive_pins;
          end else begin
            #($urandom_range(900, 100) * mac_period / 1000.0);
            mac_reset_pulse(0.0, $urandom_range(800, 50) / 100.0);
          end
          wait_credit_ready();
        end
        cycles(1);
      end
      send_write(12'h001, 4096);
      quiesce($urandom_range(3, 0) != 0);
      check_passed($sformatf("phase %0d", phase), errors_before);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  task run();
    string text;
    core_sample = core_period * 0.1;
    mac_sample = mac_period * 0.1;
    trace_credit = $test$plusargs("trace_credit");
    trace_requests = $test$plusargs("trace_requests");
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model = new();
    partner_init();
    fork
      watchdog();
      watch_core_reset();
      watch_mac_reset();
      check_power_up();
      core_engine();
      mac_engine();
    join_none
    started = 1;
    $display("test %s: start, core period %0.4f ns, MAC period %0.4f ns, seed %0d", test_name, core_period, mac_period, seed);
    case (test_name)
      "workload": test_workload();
      "admission": test_admission();
      "store": test_store();
      "scheduler": test_scheduler();
      "credit": test_credit();
      "statistics": test_statistics();
      "core_reset": test_core_reset();
      "mac_reset": test_mac_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  endtask

endclass
