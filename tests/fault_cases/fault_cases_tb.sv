// Fault cases of the scheduler, resets and admission

module fault_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mmu_pkg::*;

  localparam int MAX_PACKET = 16383;
  localparam int NONE = -1;

  // Pins
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        mac_clk = 0;
  logic        mac_rst_n = 0;
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [95:0] enq_data = '0;
  logic        rsp_valid;
  logic [23:0] rsp_data;
  logic        deq_valid;
  logic        deq_ready = 0;
  logic [63:0] deq_data;
  logic        rel_valid = 0;
  logic [31:0] rel_data = '0;
  logic        crd_in_valid = 0;
  logic [31:0] crd_in_data = '0;
  logic        crd_out_valid;
  logic [31:0] crd_out_data;
  logic        scan_en = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  balingen_mmu dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks

  real    core_period = 1.111;
  real    mac_period = 1.2412;
  real    core_drive;
  real    mac_drive;
  event   core_sample;
  event   mac_sample;
  longint edge_count = 0;
  longint mac_edge_count = 0;

  // Sample 5 ps before each rising edge: the values that edge takes
  initial begin
    string text;
    real   high;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period = text.atoreal();
    end
    core_drive = core_period * 0.1;
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    #1.0;
    forever begin
      core_clk = 1;
      #(high);
      core_clk = 0;
      #(core_period - high - 0.005);
      ->core_sample;
      #0.005;
    end
  end

  initial begin
    real high;
    mac_drive = mac_period * 0.1;
    high = $rtoi(mac_period * 500.0 + 0.5) / 1000.0;
    #1.37;
    forever begin
      mac_clk = 1;
      #(high);
      mac_clk = 0;
      #(mac_period - high - 0.005);
      ->mac_sample;
      #0.005;
    end
  end

  // ---------------------------------------------------------------------------
  // Case verdict

  string  case_name = "";
  string  problems[$];
  string  figures = "";
  real    watchdog_us = 400.0;

  function void fail(string message);
    problems.push_back(message);
    if (problems.size() <= 30) begin
      $display("case %s: check failed at edge %0d: %s", case_name, edge_count, message);
    end
  endfunction

  function void note(string message);
    $display("case %s: %s", case_name, message);
  endfunction

  function void add_figure(string text);
    figures = figures == "" ? text : {figures, "; ", text};
  endfunction

  task finish_case();
    string reasons;
    if (problems.size() == 0) begin
      $display("case %s: PASS %s", case_name, figures);
      $display("BENCH PASS");
    end else begin
      reasons = problems[0];
      for (int i = 1; i < problems.size() && i < 4; i++) begin
        reasons = {reasons, "; ", problems[i]};
      end
      if (problems.size() > 4) begin
        reasons = $sformatf("%s; and %0d more", reasons, problems.size() - 4);
      end
      $display("case %s: FAIL %s%s", case_name, reasons, figures == "" ? "" : {" (", figures, ")"});
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Requests, one record per request word made

  bit [95:0] request_word[$];
  longint    request_edge[$];
  bit [23:0] request_response[$];
  bit        request_answered[$];
  bit        request_credit[$];
  int        script[$];
  int        presented = NONE;
  bit        manual_enqueue = 0;
  longint    transfers = 0;
  longint    responses = 0;
  longint    lost_to_reset = 0;

  function automatic int new_request(bit [95:0] word, bit within_credit);
    int seq;
    seq = request_word.size();
    request_word.push_back(word);
    request_edge.push_back(-1);
    request_response.push_back('0);
    request_answered.push_back(0);
    request_credit.push_back(within_credit);
    return seq;
  endfunction

  // Take pointer, tag and request_id from the request number, so a dequeue names its request
  function automatic bit [95:0] packet_word(int port, int class_id, int source, int length, int seq);
    bit [95:0] word;
    word = {$urandom, $urandom, $urandom};
    word[95:94] = REQ_PACKET;
    word[93:92] = 2'(port);
    word[91:89] = 3'(class_id);
    word[88:87] = 2'(source);
    word[86:73] = 14'(length);
    word[72:57] = 16'(seq);
    word[56:44] = 13'(seq * 7 + 3);
    word[39:24] = 16'(seq);
    return word;
  endfunction

  function automatic int make_packet(int port, int class_id, int source, int length, bit within_credit = 0);
    return new_request(packet_word(port, class_id, source, length, request_word.size()), within_credit);
  endfunction

  function automatic int send_packet(int port, int class_id, int source, int length, bit within_credit = 0);
    int seq;
    seq = make_packet(port, class_id, source, length, within_credit);
    script.push_back(seq);
    return seq;
  endfunction

  function automatic int send_write(int address, int data);
    bit [95:0] word;
    int        seq;
    word = {$urandom, $urandom, $urandom};
    word[95:94] = REQ_CONFIG_WRITE;
    word[93:82] = 12'(address);
    word[81:58] = 24'(data);
    seq = new_request(word, 0);
    script.push_back(seq);
    return seq;
  endfunction

  function automatic int send_read(int address);
    bit [95:0] word;
    int        seq;
    word = {$urandom, $urandom, $urandom};
    word[95:94] = REQ_CONFIG_READ;
    word[93:82] = 12'(address);
    seq = new_request(word, 0);
    script.push_back(seq);
    return seq;
  endfunction

  function automatic bit is_packet(int seq);
    return request_word[seq][95:94] == REQ_PACKET && request_word[seq][86:73] != 0;
  endfunction

  function automatic int queue_of_request(int seq);
    return int'(request_word[seq][93:89]);
  endfunction

  function automatic int cells_of_length(int length);
    return (length + 255) / 256;
  endfunction

  function automatic int cells_of_request(int seq);
    return cells_of_length(int'(request_word[seq][86:73]));
  endfunction

  function automatic bit admitted(int seq);
    return request_answered[seq] && request_response[seq][23] == 1'b0 && request_response[seq][22] == 1'b1;
  endfunction

  function automatic int reason_of(int seq);
    return int'(request_response[seq][21:19]);
  endfunction

  function automatic int charge_of(int seq);
    return int'(request_response[seq][18:17]);
  endfunction

  // ---------------------------------------------------------------------------
  // Queue state as the bench sees it

  int     queue_fifo[QUEUES][$];
  int     held[QUEUES];
  int     admitted_count[QUEUES];
  bit     index_out[int];
  int     outstanding[PORTS];

  // Dequeue log
  longint deq_edge[$];
  int     deq_queue[$];
  int     deq_length[$];
  int     deq_seq[$];

  // Egress: dequeued descriptors until their release
  typedef struct {
    bit [31:0] word;
    longint    due;
    int        seq;
    bit        hold;
  } egress_t;

  egress_t egress[$];
  int      release_min = 1;
  int      release_max = 4;
  bit      release_hold = 0;
  longint  releases = 0;

  // Feeder: keeps chosen queues topped up
  bit [QUEUES-1:0] feed_mask = '0;
  int      feed_level = 0;
  int      feed_length_min = 64;
  int      feed_length_max = 1024;
  int      feed_turn = 0;

  // Stream: lossless packets sent within the partner's credit
  int      stream_left = 0;
  int      stream_port = 0;
  int      stream_class = 0;
  int      stream_source = 0;
  int      stream_length = 256;
  longint  stream_last_edge = 0;

  // ---------------------------------------------------------------------------
  // Credit partner

  typedef struct {
    int        port;
    bit [15:0] number;
    longint    due;
  } ack_t;

  bit [15:0] up_total[PORTS][LOSSLESS_VCS];
  bit        up_valid[PORTS][LOSSLESS_VCS];
  bit [15:0] up_sent[PORTS][LOSSLESS_VCS];
  bit        awaiting_ack[PORTS];
  int        init_count[PORTS];
  ack_t      acks[$];
  int        capacity[PORTS][LOSSLESS_VCS];
  bit        drains[PORTS][LOSSLESS_VCS];
  int        buffered[PORTS][LOSSLESS_VCS];
  int        grant[PORTS][LOSSLESS_VCS];
  int        grant_sent[PORTS][LOSSLESS_VCS];
  int        received[PORTS][LOSSLESS_VCS];
  bit        grant_open[PORTS];
  int        grant_turn = 0;

  function automatic void partner_clear();
    acks.delete();
    for (int p = 0; p < PORTS; p++) begin
      awaiting_ack[p] = 0;
      grant_open[p] = 0;
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        up_valid[p][v] = 0;
        up_sent[p][v] = 0;
        buffered[p][v] = 0;
        received[p][v] = 0;
      end
    end
  endfunction

  function automatic bit partner_can_send(int s, int v, int cells);
    bit [15:0] room;
    room = up_total[s][v] - up_sent[s][v];
    return up_valid[s][v] && !awaiting_ack[s] && room >= 16'(cells) && room < 16'h8000;
  endfunction

  function automatic int partner_credit(int s, int v);
    return up_valid[s][v] ? int'(16'(up_total[s][v] - up_sent[s][v])) : 0;
  endfunction

  function automatic void receive_credit(bit [31:0] word);
    int p;
    int v;
    p = int'(word[29:28]);
    v = int'(word[27:25]);
    case (word[31:30])
      CREDIT_INIT: begin
        ack_t ack;
        ack.port = p;
        ack.number = word[15:0];
        ack.due = mac_edge_count + 4;
        acks.push_back(ack);
        awaiting_ack[p] = 1;
        grant_open[p] = 0;
        init_count[p]++;
        for (int c = 0; c < LOSSLESS_VCS; c++) begin
          up_valid[p][c] = 0;
          up_sent[p][c] = 0;
        end
      end
      CREDIT_TOTAL: begin
        if (v >= LOSSLESS_VCS) begin
          fail($sformatf("crd_out total %h for vc %0d", word, v));
        end else if (awaiting_ack[p]) begin
          fail($sformatf("crd_out total %h for port %0d before its init acknowledge", word, p));
        end else begin
          up_total[p][v] = word[15:0];
          up_valid[p][v] = 1;
        end
      end
      default: fail($sformatf("crd_out message %h of kind %0d", word, word[31:30]));
    endcase
  endfunction

  // A lossless packet left for the partner's buffer
  function automatic void note_downstream(int p, int v, int cells);
    received[p][v] += cells;
    if (received[p][v] > grant_sent[p][v]) begin
      fail($sformatf("port %0d VC %0d: %0d cells dequeued since the exchange, %0d granted", p, v, received[p][v], grant_sent[p][v]));
    end
    if (drains[p][v]) begin
      grant[p][v] += cells;
    end else begin
      buffered[p][v] += cells;
    end
  endfunction

  function automatic void drive_credit();
    bit [31:0] word;
    bit        sending;
    sending = 0;
    crd_in_valid = 0;
    if (acks.size() > 0 && acks[0].due <= mac_edge_count) begin
      ack_t ack;
      ack = acks.pop_front();
      word = {CREDIT_INIT_ACK, 2'(ack.port), 3'd0, 9'd0, ack.number};
      awaiting_ack[ack.port] = 0;
      foreach (acks[i]) begin
        if (acks[i].port == ack.port) begin
          awaiting_ack[ack.port] = 1;
        end
      end
      grant_open[ack.port] = 1;
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        grant[ack.port][v] = capacity[ack.port][v] - buffered[ack.port][v];
        grant_sent[ack.port][v] = -1;
        received[ack.port][v] = 0;
      end
      sending = 1;
    end
    for (int turn = 0; turn < PORTS * LOSSLESS_VCS && !sending; turn++) begin
      int p;
      int v;
      p = ((grant_turn + turn) / LOSSLESS_VCS) % PORTS;
      v = (grant_turn + turn) % LOSSLESS_VCS;
      if (grant_open[p] && !awaiting_ack[p] && grant[p][v] != grant_sent[p][v]) begin
        word = {CREDIT_TOTAL, 2'(p), 3'(v), 9'd0, 16'(grant[p][v])};
        grant_sent[p][v] = grant[p][v];
        grant_turn = (grant_turn + turn + 1) % (PORTS * LOSSLESS_VCS);
        sending = 1;
      end
    end
    if (sending) begin
      crd_in_valid = 1;
      crd_in_data = word;
    end
  endfunction

  function automatic bit credit_settled();
    for (int p = 0; p < PORTS; p++) begin
      if (awaiting_ack[p] || init_count[p] == 0) begin
        return 0;
      end
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        if (!up_valid[p][v] || grant[p][v] != grant_sent[p][v]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  // MAC side: take the message of each edge, then drive the next one
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      init_count[p] = 0;
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        capacity[p][v] = 1024;
        drains[p][v] = 1;
        grant[p][v] = 0;
        grant_sent[p][v] = 0;
        up_total[p][v] = 0;
      end
    end
    partner_clear();
    forever begin
      bit taken;
      bit [31:0] word;
      @(mac_sample);
      taken = mac_rst_n && crd_out_valid === 1'b1;
      word = crd_out_data;
      @(posedge mac_clk);
      mac_edge_count++;
      if (taken) begin
        receive_credit(word);
      end
      #(mac_drive);
      drive_credit();
    end
  end

  // ---------------------------------------------------------------------------
  // Core side: judge the transfers of each edge, then drive the next one

  typedef struct {
    int     seq;
    longint at_edge;
  } waiting_t;

  waiting_t awaiting_response[$];

  function automatic void take_response(bit [23:0] word, longint at_edge);
    waiting_t head;
    int       q;
    if (awaiting_response.size() == 0) begin
      fail($sformatf("rsp_valid with response %h and no request outstanding", word));
      return;
    end
    head = awaiting_response.pop_front();
    if (at_edge - head.at_edge != 4) begin
      fail($sformatf("response to request %0d taken at edge %0d came %0d edges later, not in the cycle after 3",
                     head.seq, head.at_edge, at_edge - head.at_edge - 1));
    end
    request_response[head.seq] = word;
    request_answered[head.seq] = 1;
    responses++;
    if (is_packet(head.seq)) begin
      q = queue_of_request(head.seq);
      if (word[23] != 1'b0 || word[15:0] != request_word[head.seq][39:24]) begin
        fail($sformatf("response %h to packet request %0d carries another request_id", word, head.seq));
      end
      if (word[22]) begin
        admitted_count[q]++;
      end else begin
        for (int i = 0; i < queue_fifo[q].size(); i++) begin
          if (queue_fifo[q][i] == head.seq) begin
            queue_fifo[q].delete(i);
            held[q]--;
            break;
          end
        end
      end
    end else if (request_word[head.seq][95:94] == REQ_CONFIG_WRITE && word != 24'h800000) begin
      fail($sformatf("configuration write %0d answered %h", head.seq, word));
    end
  endfunction

  function automatic void take_dequeue(bit [63:0] word, longint at_edge);
    int seq;
    int q;
    int index;
    bit [95:0] request;
    q = int'(word[62:58]);
    index = int'(word[53:43]);
    deq_edge.push_back(at_edge);
    deq_queue.push_back(q);
    deq_length.push_back(int'(word[42:29]));
    if (queue_fifo[q].size() == 0) begin
      fail($sformatf("dequeue %h from queue %0d, which holds no admitted packet", word, q));
      deq_seq.push_back(NONE);
    end else begin
      seq = queue_fifo[q].pop_front();
      held[q]--;
      deq_seq.push_back(seq);
      request = request_word[seq];
      if (word[62:61] != request[93:92] || word[60:58] != request[91:89] || word[57:56] != request[88:87]
          || word[42:29] != request[86:73] || word[28:13] != request[72:57] || word[12:0] != request[56:44]) begin
        fail($sformatf("queue %0d dequeued %h (pointer %0d tag %0d length %0d), next admitted was request %0d (pointer %0d tag %0d length %0d)",
                       q, word, word[28:13], word[12:0], word[42:29], seq, request[72:57], request[56:44], request[86:73]));
      end
      if (request_answered[seq] && word[55:54] != request_response[seq][18:17]) begin
        fail($sformatf("dequeue of request %0d carries charge %0d, its response %0d", seq, word[55:54], request_response[seq][18:17]));
      end
    end
    if (index_out.exists(index)) begin
      fail($sformatf("descriptor index %0d dequeued again before its release", index));
    end
    index_out[index] = 1;
    outstanding[word[62:61]]++;
    if (int'(word[60:58]) < LOSSLESS_VCS) begin
      note_downstream(int'(word[62:61]), int'(word[60:58]), cells_of_length(int'(word[42:29])));
    end
    begin
      egress_t entry;
      entry.word = {word[62:61], word[60:58], word[57:56], word[55:54], word[53:43],
                    7'(cells_of_length(int'(word[42:29]))), 5'd0};
      entry.due = at_edge + $urandom_range(release_max, release_min);
      entry.seq = deq_seq[$];
      entry.hold = release_hold;
      egress.push_back(entry);
    end
  endfunction

  function automatic void take_request(int seq, longint at_edge);
    int q;
    request_edge[seq] = at_edge;
    transfers++;
    begin
      waiting_t entry;
      entry.seq = seq;
      entry.at_edge = at_edge;
      awaiting_response.push_back(entry);
    end
    if (is_packet(seq)) begin
      q = queue_of_request(seq);
      queue_fifo[q].push_back(seq);
      held[q]++;
    end
  endfunction

  // Choose the request to present, keeping a presented one until it transfers
  function automatic void drive_enqueue();
    if (manual_enqueue) begin
      if (presented == NONE) begin
        enq_valid = 0;
      end
      return;
    end
    if (presented == NONE) begin
      if (script.size() > 0) begin
        int seq;
        seq = script[0];
        if (request_credit[seq]) begin
          int s;
          int v;
          s = int'(request_word[seq][88:87]);
          v = int'(request_word[seq][91:89]);
          if (partner_can_send(s, v, cells_of_request(seq))) begin
            up_sent[s][v] += 16'(cells_of_request(seq));
            presented = script.pop_front();
          end
        end else begin
          presented = script.pop_front();
        end
      end else if (stream_left > 0 && partner_can_send(stream_source, stream_class, cells_of_length(stream_length))) begin
        presented = make_packet(stream_port, stream_class, stream_source, stream_length, 1);
        up_sent[stream_source][stream_class] += 16'(cells_of_length(stream_length));
        stream_left--;
        stream_last_edge = edge_count;
      end else if (feed_mask != '0) begin
        for (int turn = 0; turn < QUEUES && presented == NONE; turn++) begin
          int q;
          q = (feed_turn + turn) % QUEUES;
          if (feed_mask[q] && held[q] < feed_level) begin
            presented = make_packet(q / CLASSES, q % CLASSES, 0, $urandom_range(feed_length_max, feed_length_min));
            feed_turn = (q + 1) % QUEUES;
          end
        end
      end
    end
    enq_valid = presented != NONE;
    if (presented != NONE) begin
      enq_data = request_word[presented];
    end
  endfunction

  function automatic void drive_release();
    int pick;
    pick = NONE;
    rel_valid = 0;
    foreach (egress[i]) begin
      if (pick == NONE && !egress[i].hold && egress[i].due <= edge_count + 1) begin
        pick = i;
      end
    end
    if (pick != NONE) begin
      rel_valid = 1;
      rel_data = egress[pick].word;
      index_out.delete(int'(egress[pick].word[22:12]));
      outstanding[egress[pick].word[31:30]]--;
      egress.delete(pick);
      releases++;
    end
  endfunction

  bit  deq_hold = 1;
  // deq_ready at 1 on one edge in deq_every while deq_hold is clear
  int  deq_every = 1;
  // and then on that edge with this chance in percent
  int  deq_percent = 100;
  // With deq_off set, deq_ready at 0 for deq_off edges and then at 1 for deq_on, from edge deq_phase on
  int     deq_off = 0;
  int     deq_on = 0;
  longint deq_phase = 0;

  // Edges with deq_ready at 1 while watch_ready is set, each with its dequeue and the fewest packets
  // that a queue of watch_set held before that dequeue
  bit     watch_ready = 0;
  int     watch_set[$];
  longint watched_edge[$];
  bit     watched_taken[$];
  int     watched_depth[$];

  function automatic int least_held(int set_queue[$]);
    int least;
    least = held[set_queue[0]];
    foreach (set_queue[i]) begin
      if (held[set_queue[i]] < least) begin
        least = held[set_queue[i]];
      end
    end
    return least;
  endfunction

  initial begin
    forever begin
      bit        enq_taken;
      bit        deq_taken;
      bit        ready_seen;
      bit        rsp_seen;
      bit [23:0] rsp_word;
      bit [63:0] deq_word;
      @(core_sample);
      enq_taken = core_rst_n && enq_valid === 1'b1 && enq_ready === 1'b1;
      deq_taken = core_rst_n && deq_valid === 1'b1 && deq_ready === 1'b1;
      ready_seen = core_rst_n && deq_ready === 1'b1;
      rsp_seen = rsp_valid === 1'b1;
      rsp_word = rsp_data;
      deq_word = deq_data;
      if (enq_taken && presented == NONE) begin
        fail("enqueue transfer with no request presented");
      end
      @(posedge core_clk);
      edge_count++;
      if (rsp_seen) begin
        take_response(rsp_word, edge_count);
      end
      while (awaiting_response.size() > 0 && edge_count - awaiting_response[0].at_edge >= 4 && !rsp_seen) begin
        fail($sformatf("no response to request %0d (%h) taken at edge %0d", awaiting_response[0].seq,
                       request_word[awaiting_response[0].seq][95:24], awaiting_response[0].at_edge));
        void'(awaiting_response.pop_front());
      end
      if (enq_taken) begin
        take_request(presented, edge_count);
        presented = NONE;
      end
      if (watch_ready && ready_seen) begin
        watched_edge.push_back(edge_count);
        watched_taken.push_back(deq_taken);
        watched_depth.push_back(least_held(watch_set));
      end
      if (deq_taken) begin
        take_dequeue(deq_word, edge_count);
      end
      #(core_drive);
      if (core_rst_n) begin
        drive_enqueue();
        deq_ready = !deq_hold && (deq_every <= 1 || (edge_count + 1) % deq_every == 0)
                 && (deq_off == 0 || (edge_count + 1 - deq_phase) % (deq_off + deq_on) >= deq_off)
                 && (deq_percent >= 100 || $urandom_range(99, 0) < deq_percent);
        drive_release();
      end
    end
  end

  // A core reset loses the requests in flight, the queues and the partner's credit
  always @(negedge core_rst_n) begin
    if (edge_count > 0) begin
      lost_to_reset += awaiting_response.size();
      awaiting_response.delete();
      egress.delete();
      index_out.delete();
      for (int q = 0; q < QUEUES; q++) begin
        queue_fifo[q].delete();
        held[q] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        outstanding[p] = 0;
      end
      rel_valid = 0;
      partner_clear();
    end
  end

  // ---------------------------------------------------------------------------
  // Steps

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #(core_drive * 2.0);
  endtask

  task automatic wait_until_taken(int limit = 40000);
    int waited;
    waited = 0;
    while (script.size() > 0 || presented != NONE || awaiting_response.size() > 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests not taken after %0d cycles (%0d in the script, enq_ready %b)", limit, script.size(), enq_ready));
        finish_case();
      end
    end
  endtask

  task automatic wait_drained(int limit = 60000);
    int waited;
    waited = 0;
    while (egress.size() > 0 || deq_valid === 1'b1 || total_held() > 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("queues not drained after %0d cycles: %0d packets held, %0d descriptors not released",
                       limit, total_held(), egress.size()));
        finish_case();
      end
    end
    cycles(16);
  endtask

  task automatic wait_credit_settled(int limit = 4000);
    int waited;
    waited = 0;
    while (!credit_settled()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("credit exchange not settled after %0d cycles", limit));
        finish_case();
      end
    end
    cycles(20);
  endtask

  function automatic int total_held();
    int sum;
    sum = 0;
    for (int q = 0; q < QUEUES; q++) begin
      sum += held[q];
    end
    return sum;
  endfunction

  // Wait for the exchange that a CREDIT_INIT write starts on the ports of mask, up to the acknowledge,
  // and with need_totals until every VC holds a total again. The block may hold a total back.
  task automatic wait_exchange(int mask, int earlier[PORTS], bit need_totals, int limit = 4000);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = need_totals ? credit_settled() : 1;
      for (int p = 0; p < PORTS; p++) begin
        if (mask[p] && (init_count[p] == earlier[p] || awaiting_ack[p])) begin
          done = 0;
        end
      end
      if (!done) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("credit exchange for ports %b not done after %0d cycles%s", 4'(mask), limit,
                         need_totals ? " (acknowledged, and a total for every VC)" : ""));
          finish_case();
        end
      end
    end while (!done);
    cycles(50);
  endtask

  task automatic credit_init(int mask, bit need_totals);
    int earlier[PORTS];
    earlier = init_count;
    void'(send_write(12'h003, mask));
    wait_until_taken();
    wait_exchange(mask, earlier, need_totals);
  endtask

  function automatic string granted(int s, int v);
    return up_valid[s][v] ? $sformatf("total %0d", up_total[s][v]) : "no total yet";
  endfunction

  // Power up with both resets, MAC first, each released mid-cycle
  task automatic power_up();
    cycles(12);
    #(core_period * 0.37);
    mac_rst_n = 1;
    cycles(6);
    #(core_period * 0.53);
    core_rst_n = 1;
    wait_credit_settled();
    note($sformatf("power-up and credit exchange done at edge %0d", edge_count));
  endtask

  task automatic write_registers(int address, int data, int count = 1);
    for (int i = 0; i < count; i++) begin
      void'(send_write(address + i, data));
    end
  endtask

  task automatic expect_all_admitted(int first, string what);
    int sent;
    int dropped;
    int first_drop;
    sent = 0;
    dropped = 0;
    first_drop = NONE;
    for (int seq = first; seq < request_word.size(); seq++) begin
      if (is_packet(seq) && request_edge[seq] >= 0) begin
        sent++;
        if (!admitted(seq)) begin
          dropped++;
          if (first_drop == NONE) begin
            first_drop = seq;
          end
        end
      end
    end
    if (dropped > 0) begin
      fail($sformatf("%s: %0d of %0d packets dropped, the first (request %0d) with reason %0d",
                     what, dropped, sent, first_drop, reason_of(first_drop)));
    end
  endtask

  // Share of each queue of a set over the picks at which every listed queue still holds a packet
  task automatic check_share(string label, int port, int set_queue[$], int quantum[$], longint start_edge,
                             int listed[$], int total_admitted[QUEUES]);
    int     remaining[QUEUES];
    longint bytes[$];
    longint total;
    longint quanta;
    longint first_edge;
    longint end_edge;
    longint worst;
    int     picks;
    bit     ended;
    string  worst_text;
    remaining = total_admitted;
    for (int i = 0; i < deq_edge.size(); i++) begin
      if (deq_edge[i] < start_edge) begin
        remaining[deq_queue[i]]--;
      end
    end
    foreach (set_queue[j]) begin
      bytes.push_back(0);
    end
    total = 0;
    picks = 0;
    ended = 0;
    first_edge = -1;
    end_edge = -1;
    for (int i = 0; i < deq_edge.size() && !ended; i++) begin
      if (deq_edge[i] >= start_edge) begin
        if (deq_queue[i] / CLASSES == port) begin
          total += deq_length[i];
          picks++;
          if (first_edge < 0) begin
            first_edge = deq_edge[i];
          end
          foreach (set_queue[j]) begin
            if (set_queue[j] == deq_queue[i]) begin
              bytes[j] += deq_length[i];
            end
          end
        end
        remaining[deq_queue[i]]--;
        foreach (listed[j]) begin
          if (listed[j] == deq_queue[i] && remaining[listed[j]] == 0) begin
            ended = 1;
            end_edge = deq_edge[i];
          end
        end
      end
    end
    if (!ended) begin
      fail($sformatf("%s: no listed queue ran empty, the window has no end", label));
      return;
    end
    quanta = 0;
    foreach (quantum[j]) begin
      quanta += quantum[j];
    end
    worst = -1;
    worst_text = "";
    foreach (set_queue[j]) begin
      longint expected;
      longint deviation;
      string  text;
      expected = (total * quantum[j] + quanta / 2) / quanta;
      deviation = bytes[j] > expected ? bytes[j] - expected : expected - bytes[j];
      text = $sformatf("queue %0d (quantum %0d) got %0d of port %0d's %0d bytes in %0d picks, edges %0d to %0d, expected %0d, off by %0d",
                       set_queue[j], quantum[j], bytes[j], port, total, picks, first_edge, end_edge, expected, deviation);
      note({label, ": ", text});
      if (deviation > worst) begin
        worst = deviation;
        worst_text = text;
      end
    end
    add_figure($sformatf("%s: %s", label, worst_text));

    // Pairwise bound: |B_i/Q_i - B_j/Q_j| < 2 + 16,383/Q_i + 16,383/Q_j, a quantum of 0 counting as 1
    foreach (set_queue[i]) begin
      for (int j = i + 1; j < set_queue.size(); j++) begin
        real quantum_i;
        real quantum_j;
        real apart;
        real bound;
        quantum_i = quantum[i] == 0 ? 1.0 : real'(quantum[i]);
        quantum_j = quantum[j] == 0 ? 1.0 : real'(quantum[j]);
        apart = real'(bytes[i]) / quantum_i - real'(bytes[j]) / quantum_j;
        apart = apart < 0.0 ? -apart : apart;
        bound = 2.0 + MAX_PACKET / quantum_i + MAX_PACKET / quantum_j;
        note($sformatf("%s: queues %0d and %0d are %0.3f rounds apart, bound %0.3f", label, set_queue[i], set_queue[j], apart,
                       bound));
        if (apart >= bound) begin
          fail($sformatf("%s: queues %0d and %0d are %0.3f rounds apart, at or over the bound of %0.3f", label, set_queue[i],
                         set_queue[j], apart, bound));
        end
      end
    end
  endtask

  task automatic wait_queues_empty(int queues[$], int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      foreach (queues[i]) begin
        if (held[queues[i]] > 0) begin
          busy = 1;
        end
      end
      if (busy) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("queues not empty after %0d cycles", limit));
          finish_case();
        end
      end
    end while (busy);
  endtask

  // ---------------------------------------------------------------------------
  // DWRR share, every pick with both heads cached

  task automatic case_dwrr_cached();
    int first;
    int counts[QUEUES];
    write_registers(12'h001, 8191);
    write_registers(12'h012, 3, 2);
    void'(send_write(12'h01A, 2048));
    void'(send_write(12'h01B, 4096));
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < 22; i++) begin
      void'(send_packet(0, 2, 0, 8192));
      void'(send_packet(0, 3, 0, 8192));
    end
    wait_until_taken();
    expect_all_admitted(first, "enqueue of 44 packets");
    note($sformatf("44 packets of 8,192 bytes admitted to queues 2 and 3 by edge %0d", edge_count));
    release_min = 12;
    release_max = 12;
    deq_hold = 0;
    void'(send_write(12'h020, 1));
    wait_until_taken();
    wait_queues_empty('{2, 3}, 20000);
    counts = admitted_count;
    check_share("case A", 0, '{2, 3}, '{2048, 4096}, 0, '{2, 3}, counts);
  endtask

  // DWRR with every port busy (case B), and the same at default-size quanta with 16,383-byte packets
  task automatic dwrr_busy(int quantum_low, int quantum_high, int length, int per_queue, int per_other_queue,
                           string label);
    int first;
    int counts[QUEUES];
    int listed[$];
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 6);
    void'(send_write(12'h01A, quantum_low));
    void'(send_write(12'h01B, quantum_high));
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < per_queue; i++) begin
      void'(send_packet(0, 2, 0, length));
      void'(send_packet(0, 3, 0, length));
    end
    for (int i = 0; i < per_other_queue; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        for (int c = 4; c < CLASSES; c++) begin
          void'(send_packet(p, c, p, 200));
        end
      end
    end
    wait_until_taken();
    listed = '{2, 3};
    for (int p = 1; p < PORTS; p++) begin
      for (int c = 4; c < CLASSES; c++) begin
        listed.push_back(p * CLASSES + c);
      end
    end
    if (admitted_count[2] != per_queue || admitted_count[3] != per_queue) begin
      fail($sformatf("%s: queues 2 and 3 admitted %0d and %0d of %0d", label, admitted_count[2], admitted_count[3], per_queue));
    end
    note($sformatf("%s: admitted %0d and %0d to queues 2 and 3, %0d to queue 12 and %0d to queue 31", label,
                   admitted_count[2], admitted_count[3], admitted_count[12], admitted_count[31]));
    release_min = 1;
    release_max = 4;
    deq_hold = 0;
    write_registers(12'h020, 64, 4);
    wait_until_taken();
    wait_queues_empty('{2, 3}, 40000);
    counts = admitted_count;
    check_share(label, 0, '{2, 3}, '{quantum_low, quantum_high}, 0, listed, counts);
  endtask

  // A stretch of four queues at one dequeue a cycle, then a window like case A
  task automatic case_dwrr_after_gaps();
    int     first;
    int     counts[QUEUES];
    longint stretch_start;
    longint stretch_dequeues;
    longint switch_edge;
    longint start;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 4);
    void'(send_write(12'h01A, 2048));
    void'(send_write(12'h01B, 4096));
    write_registers(12'h040, 0, 2);
    write_registers(12'h048, 0, 2);
    write_registers(12'h050, 0, 2);
    write_registers(12'h058, 0, 2);
    write_registers(12'h080, 0, 2);
    write_registers(12'h088, 0, 2);
    write_registers(12'h090, 0, 2);
    write_registers(12'h098, 0, 2);
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < 360; i++) begin
      void'(send_packet(0, 2, 0, $urandom_range(1024, 64)));
      void'(send_packet(0, 3, 0, $urandom_range(1024, 64)));
      if (i < 120) begin
        void'(send_packet(0, 4, 0, $urandom_range(1024, 64)));
        void'(send_packet(0, 5, 0, $urandom_range(1024, 64)));
      end
    end
    for (int i = 0; i < 22; i++) begin
      void'(send_packet(0, 2, 0, 8192));
      void'(send_packet(0, 3, 0, 8192));
    end
    wait_until_taken();
    expect_all_admitted(first, "enqueue of the stretch and window packets");
    note($sformatf("queues 2 to 5 hold %0d %0d %0d %0d packets at edge %0d", held[2], held[3], held[4], held[5], edge_count));
    release_min = 1;
    release_max = 4;
    deq_hold = 0;
    stretch_start = edge_count;
    stretch_dequeues = deq_edge.size();
    void'(send_write(12'h020, 2047));
    wait_until_taken();
    wait_queues_empty('{4, 5}, 20000);
    stretch_dequeues = deq_edge.size() - stretch_dequeues;
    note($sformatf("stretch: %0d dequeues in %0d cycles with four queues backlogged; queues 2 and 3 hold %0d and %0d",
                   stretch_dequeues, edge_count - stretch_start, held[2], held[3]));
    add_figure($sformatf("stretch %0d dequeues in %0d cycles", stretch_dequeues, edge_count - stretch_start));
    if (held[2] <= 22 || held[3] <= 22) begin
      fail($sformatf("queue 2 or 3 left its stretch packets before queues 4 and 5 ran empty (%0d, %0d held)", held[2], held[3]));
    end
    release_min = 12;
    release_max = 12;
    void'(send_write(12'h020, 1));
    wait_until_taken();
    switch_edge = edge_count;
    while (outstanding[0] > 0 || edge_count < switch_edge + 16) begin
      cycles(1);
    end
    start = edge_count + 1;
    wait_queues_empty('{2, 3}, 60000);
    counts = admitted_count;
    check_share("window", 0, '{2, 3}, '{2048, 4096}, start, '{2, 3}, counts);
  endtask

  // Four backlogged queues of one port at one dequeue a cycle
  task automatic rate_run(int quantum, int length_min, int length_max, int per_queue, int window,
                          output int got, output string text);
    int     first;
    longint start;
    int     start_index;
    longint window_end;
    int     dequeued_before[QUEUES];
    bit     dry;
    write_registers(12'h01A, quantum, 4);
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < per_queue; i++) begin
      for (int c = 2; c < 6; c++) begin
        void'(send_packet(0, c, 0, $urandom_range(length_max, length_min)));
      end
    end
    wait_until_taken();
    expect_all_admitted(first, $sformatf("enqueue of %0d packets", 4 * per_queue));
    start_index = deq_edge.size();
    release_min = 1;
    release_max = 4;
    deq_hold = 0;
    void'(send_write(12'h020, 2047));
    wait_until_taken();
    while (deq_edge.size() < start_index + 64) begin
      cycles(1);
    end
    start = deq_edge[start_index + 63];
    window_end = start + window - 1;
    while (edge_count < window_end + 1) begin
      cycles(1);
    end
    got = 0;
    for (int q = 0; q < QUEUES; q++) begin
      dequeued_before[q] = 0;
    end
    for (int i = start_index; i < deq_edge.size(); i++) begin
      if (deq_edge[i] <= window_end) begin
        dequeued_before[deq_queue[i]]++;
        if (deq_edge[i] >= start) begin
          got++;
        end
      end
    end
    dry = 0;
    for (int c = 2; c < 6; c++) begin
      if (dequeued_before[c] >= per_queue) begin
        dry = 1;
      end
    end
    text = $sformatf("%0d dequeues in %0d cycles (quanta %0d, %0d to %0d bytes)", got, window, quantum, length_min, length_max);
    if (dry) begin
      fail($sformatf("a queue ran empty within the window: %0d %0d %0d %0d of %0d dequeued", dequeued_before[2],
                     dequeued_before[3], dequeued_before[4], dequeued_before[5], per_queue));
    end
    deq_hold = 0;
    wait_drained();
  endtask

  task automatic case_four_queues_rate();
    int    got;
    string text;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 4);
    write_registers(12'h040, 0, 2);
    write_registers(12'h048, 0, 2);
    write_registers(12'h050, 0, 2);
    write_registers(12'h058, 0, 2);
    write_registers(12'h080, 0, 2);
    write_registers(12'h088, 0, 2);
    write_registers(12'h090, 0, 2);
    write_registers(12'h098, 0, 2);
    wait_until_taken();
    deq_hold = 0;
    wait_drained();
    rate_run(2048, 1, 1024, 380, 1000, got, text);
    note(text);
    add_figure(text);
    if (got < 1000) begin
      fail(text);
    end
    // Report only: quanta far below the packet length, where a mend may trade rate for share
    rate_run(64, 2000, 2000, 180, 600, got, text);
    note({"probe: ", text});
    add_figure({"probe ", text});
  endtask

  // One backlogged queue, served at least every five cycles
  task automatic case_single_queue_gap();
    int     first;
    int     start_index;
    longint longest;
    longint at;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 1);
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < 300; i++) begin
      void'(send_packet(0, 2, 0, $urandom_range(4096, 64)));
    end
    wait_until_taken();
    expect_all_admitted(first, "enqueue of 300 packets");
    start_index = deq_edge.size();
    release_min = 1;
    release_max = 4;
    deq_hold = 0;
    void'(send_write(12'h020, 2047));
    wait_until_taken();
    wait_queues_empty('{2}, 20000);
    longest = 0;
    at = 0;
    for (int i = start_index + 1; i < deq_edge.size(); i++) begin
      if (deq_edge[i] - deq_edge[i - 1] > longest) begin
        longest = deq_edge[i] - deq_edge[i - 1];
        at = deq_edge[i];
      end
    end
    add_figure($sformatf("%0d dequeues of queue 2, longest gap %0d cycles (at edge %0d)", deq_edge.size() - start_index, longest, at));
    if (longest > 5) begin
      fail($sformatf("queue 2 waited %0d cycles between dequeues at edge %0d, more than 5", longest, at));
    end
  endtask

  // A queue of quantum 0 beside a backlogged one
  task automatic case_zero_quantum();
    int     first;
    int     zero_seen;
    longint start;
    longint last;
    longint longest;
    int     limit;
    int     next_index;
    limit = 200000;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 3, 2);
    void'(send_write(12'h01A, 0));
    void'(send_write(12'h01B, 4096));
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < 4; i++) begin
      void'(send_packet(0, 2, 0, 8192));
    end
    for (int i = 0; i < 16; i++) begin
      void'(send_packet(0, 3, 0, 8192));
    end
    wait_until_taken();
    expect_all_admitted(first, "enqueue of 20 packets");
    feed_mask = 32'h8;
    feed_level = 16;
    feed_length_min = 8192;
    feed_length_max = 8192;
    release_min = 12;
    release_max = 12;
    deq_hold = 0;
    void'(send_write(12'h020, 1));
    start = edge_count;
    last = start;
    longest = 0;
    zero_seen = 0;
    next_index = deq_edge.size();
    while (zero_seen < 4) begin
      cycles(1);
      while (next_index < deq_edge.size()) begin
        if (deq_queue[next_index] == 2) begin
          zero_seen++;
          if (deq_edge[next_index] - last > longest) begin
            longest = deq_edge[next_index] - last;
          end
          note($sformatf("queue 2 (quantum 0) served at edge %0d, %0d cycles after the limit was opened",
                         deq_edge[next_index], deq_edge[next_index] - start));
          last = deq_edge[next_index];
        end
        next_index++;
      end
      if (held[3] == 0) begin
        fail("queue 3 ran empty, the feeder fell behind");
        finish_case();
      end
      if (edge_count - last > limit) begin
        fail($sformatf("queue 2 (quantum 0) not served for %0d cycles while queue 3 was served %0d times",
                       edge_count - last, deq_edge.size() - next_index));
        break;
      end
    end
    add_figure($sformatf("queue 2 served %0d times, longest wait %0d cycles", zero_seen, longest));
    feed_mask = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Four queues a port after a stall, 16,383-byte packets

  localparam int GAP_BOUND = 20000;
  localparam int QUANTUM_SEED = 36;

  function automatic bit set_backlogged(int set_queue[$], int depth);
    foreach (set_queue[i]) begin
      if (held[set_queue[i]] < depth) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int outstanding_on(int ports);
    int sum;
    sum = 0;
    for (int p = 0; p < ports; p++) begin
      sum += outstanding[p];
    end
    return sum;
  endfunction

  function automatic string gap_text(longint gap);
    return gap > GAP_BOUND ? $sformatf("more than %0d", GAP_BOUND) : $sformatf("%0d", gap);
  endfunction

  // Dequeues from start_edge on, for 24 edges and then while every queue of the set holds depth or more.
  // A gap is the distance in edges from the previous dequeue, or from start_edge - 1 for the first.
  task automatic dequeue_stretch(longint start_edge, int first_index, int set_queue[$], output longint longest,
                                 output longint longest_start, output int dequeues, output longint stretch_end,
                                 input int depth = 4);
    int     next;
    longint previous;
    next = first_index;
    previous = start_edge - 1;
    longest = 0;
    longest_start = previous;
    dequeues = 0;
    forever begin
      for (; next < deq_edge.size(); next++) begin
        if (deq_edge[next] >= start_edge) begin
          if (deq_edge[next] - previous > longest) begin
            longest = deq_edge[next] - previous;
            longest_start = previous;
          end
          previous = deq_edge[next];
          dequeues++;
        end
      end
      if (edge_count >= start_edge + 23 && !set_backlogged(set_queue, depth)) begin
        break;
      end
      if (edge_count - previous >= GAP_BOUND) begin
        break;
      end
      cycles(1);
    end

    stretch_end = edge_count;

    // Follow a gap still open at the end of the stretch to its next dequeue
    if (edge_count > previous) begin
      while (deq_edge.size() == next && edge_count - previous < GAP_BOUND) begin
        cycles(1);
      end
      if ((deq_edge.size() > next ? deq_edge[next] : edge_count + 1) - previous > longest) begin
        longest = (deq_edge.size() > next ? deq_edge[next] : edge_count + 1) - previous;
        longest_start = previous;
      end
    end
  endtask

  // Classes 2 to 5 of the first ports backlogged with maximum packets, then a stall of deq_ready or of
  // PORT_LIMIT after some dequeues, after which one dequeue an edge is due again
  task automatic stall_run(string label, int ports, int quantum[4], int per_queue, int before_stall, bit limit_stall);
    int     first;
    int     start_index;
    int     first_index;
    int     start_write;
    int     raise_write;
    int     set_queue[$];
    int     dequeues;
    int     before_gap;
    longint start;
    longint longest;
    longint longest_start;
    longint stretch_end;
    longint waited;
    string  depths;
    string  text;

    // Configuration
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 4);
    for (int i = 0; i < 4; i++) begin
      void'(send_write(12'h01A + i, quantum[i]));
    end
    write_registers(12'h020, 0, 4);
    wait_until_taken();

    // Backlog
    first = request_word.size();
    for (int i = 0; i < per_queue; i++) begin
      for (int p = 0; p < ports; p++) begin
        for (int c = 2; c < 6; c++) begin
          void'(send_packet(p, c, 0, MAX_PACKET));
        end
      end
    end
    wait_until_taken();
    expect_all_admitted(first, $sformatf("%s: enqueue of %0d packets", label, 4 * ports * per_queue));
    for (int p = 0; p < ports; p++) begin
      for (int c = 2; c < 6; c++) begin
        set_queue.push_back(p * CLASSES + c);
      end
    end
    note($sformatf("%s: quanta %0d %0d %0d %0d, %0d packets of %0d bytes in each of %0d queues on %0d port%s by edge %0d",
                   label, quantum[0], quantum[1], quantum[2], quantum[3], per_queue, MAX_PACKET, set_queue.size(), ports,
                   ports == 1 ? "" : "s", edge_count));

    // Full rate up to the stall
    start_index = deq_edge.size();
    release_min = 1;
    release_max = 3;
    deq_hold = 0;
    start_write = send_write(12'h020, 64);
    write_registers(12'h021, 64, 3);
    wait_until_taken();
    waited = 0;
    while (deq_edge.size() < start_index + before_stall && waited < GAP_BOUND) begin
      cycles(1);
      waited++;
    end
    if (deq_edge.size() < start_index + before_stall) begin
      fail($sformatf("%s: %0d of %0d dequeues before the stall in %0d cycles", label, deq_edge.size() - start_index,
                     before_stall, GAP_BOUND));
      wait_drained();
      return;
    end
    note($sformatf("%s: %0d dequeues in edges %0d to %0d before the stall", label, before_stall, deq_edge[start_index],
                   deq_edge[start_index + before_stall - 1]));

    // Stall
    if (limit_stall) begin
      write_registers(12'h020, 0, ports);
      wait_until_taken();
      while (outstanding_on(ports) > 0 || edge_count - deq_edge[$] < 16) begin
        cycles(1);
      end
      first_index = deq_edge.size();
      note($sformatf("%s: PORT_LIMIT at 0, last dequeue at edge %0d, no descriptor out at edge %0d", label, deq_edge[$],
                     edge_count));
      raise_write = send_write(12'h020, 64);
      write_registers(12'h021, 64, ports - 1);
      wait_until_taken();
      waited = 0;
      while (deq_edge.size() == first_index && waited < GAP_BOUND) begin
        cycles(1);
        waited++;
      end
      if (deq_edge.size() == first_index) begin
        fail($sformatf("%s: no dequeue in %0d cycles after PORT_LIMIT was raised to 64", label, GAP_BOUND));
        wait_drained();
        return;
      end
      start = deq_edge[first_index];
      text = $sformatf("%s: first dequeue %0d edges after PORT_LIMIT 64 was taken, against %0d at the run's start", label,
                       start - request_edge[raise_write], deq_edge[start_index] - request_edge[start_write]);
      note(text);
      add_figure(text);
      // The heads are all cached as at the start, so the restart may take no longer
      if (start - request_edge[raise_write] > deq_edge[start_index] - request_edge[start_write]) begin
        fail(text);
      end
    end else begin
      deq_hold = 1;
      cycles(4);
      deq_hold = 0;
      // deq_ready follows deq_hold after the next edge, so the edge after that is the first to see it at 1
      start = edge_count + 2;
      first_index = deq_edge.size();
    end
    depths = "";
    foreach (set_queue[i]) begin
      depths = {depths, $sformatf(" %0d", held[set_queue[i]])};
    end
    note($sformatf("%s: restart at edge %0d, %0d dequeues before it, queues hold%s", label, start,
                   deq_edge.size() - start_index, depths));
    if (!set_backlogged(set_queue, 4)) begin
      fail($sformatf("%s: a queue holds fewer than 4 packets at the restart (%s )", label, depths));
    end

    // One dequeue an edge from the restart
    dequeue_stretch(start, first_index, set_queue, longest, longest_start, dequeues, stretch_end);
    before_gap = 0;
    for (int i = first_index; i < deq_edge.size(); i++) begin
      before_gap += deq_edge[i] >= start && deq_edge[i] <= longest_start;
    end
    text = $sformatf("%s: longest gap %s edges, from edge %0d after %0d dequeues, %0d dequeues in edges %0d to %0d", label,
                     gap_text(longest), longest_start, before_gap, dequeues, start, stretch_end);
    note(text);
    add_figure(text);
    if (longest > 1) begin
      fail($sformatf("%s: a gap of %s edges between dequeues from edge %0d, with the queues backlogged", label,
                     gap_text(longest), longest_start));
    end

    deq_hold = 0;
    wait_drained();
  endtask

  // Report only: picks one at a time under PORT_LIMIT 1 and slow releases, then the limit raised
  task automatic limit_one_probe(output string text);
    int     first;
    int     start_index;
    int     raise_index;
    int     raise_write;
    longint waited;
    longint longest;
    longint longest_end;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 4);
    write_registers(12'h01A, 256, 4);
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < 18; i++) begin
      for (int c = 2; c < 6; c++) begin
        void'(send_packet(0, c, 0, MAX_PACKET));
      end
    end
    wait_until_taken();
    expect_all_admitted(first, "probe: enqueue of 72 packets");

    // Limit 1
    start_index = deq_edge.size();
    release_min = 10;
    release_max = 25;
    deq_hold = 0;
    void'(send_write(12'h020, 1));
    wait_until_taken();
    waited = 0;
    while (deq_edge.size() < start_index + 20 && waited < GAP_BOUND) begin
      cycles(1);
      waited++;
    end

    // Limit 64
    release_min = 1;
    release_max = 3;
    raise_index = deq_edge.size();
    raise_write = send_write(12'h020, 64);
    wait_until_taken();
    waited = 0;
    while (deq_edge.size() < raise_index + 40 && waited < 4 * GAP_BOUND) begin
      cycles(1);
      waited++;
    end
    longest = 0;
    longest_end = 0;
    for (int i = raise_index + 1; i < deq_edge.size() && i < raise_index + 40; i++) begin
      if (deq_edge[i] - deq_edge[i - 1] > longest) begin
        longest = deq_edge[i] - deq_edge[i - 1];
        longest_end = deq_edge[i];
      end
    end
    text = $sformatf("%0d dequeues under PORT_LIMIT 1 in edges %0d to %0d; PORT_LIMIT 64 taken at edge %0d", raise_index - start_index,
                     deq_edge[start_index], deq_edge[raise_index - 1], request_edge[raise_write]);
    if (deq_edge.size() == raise_index) begin
      text = {text, $sformatf(", no dequeue in %0d cycles after it", 4 * GAP_BOUND)};
    end else begin
      text = {text, $sformatf(", first dequeue at edge %0d, longest gap %0d edges (to edge %0d) in the first %0d dequeues",
                              deq_edge[raise_index], longest, longest_end,
                              deq_edge.size() - raise_index < 40 ? deq_edge.size() - raise_index : 40)};
    end
    deq_hold = 0;
    wait_drained();
  endtask

  task automatic case_dwrr_after_stall();
    int    random_quanta[4];
    int    seed;
    bit    repeated;
    string text;

    // Fixed random quanta, all different
    seed = QUANTUM_SEED;
    do begin
      repeated = 0;
      foreach (random_quanta[i]) begin
        random_quanta[i] = $dist_uniform(seed, 1, MAX_PACKET);
        for (int j = 0; j < i; j++) begin
          repeated |= random_quanta[i] == random_quanta[j];
        end
      end
    end while (repeated);
    note($sformatf("quanta of run c drawn with seed %0d: %0d %0d %0d %0d", QUANTUM_SEED, random_quanta[0], random_quanta[1],
                   random_quanta[2], random_quanta[3]));

    // One port takes 20 packets a queue, so that some 49 are left at the restart: 24 edges of a dequeue
    // each, with every queue still holding 4 or more, need 40. PORT_LIMIT at 0 stops the picks about
    // 7 edges after its write is queued, so run d queues it after 22 dequeues.
    stall_run("a quanta 256", 1, '{256, 256, 256, 256}, 20, 30, 0);
    stall_run("b quanta 1", 1, '{1, 1, 1, 1}, 20, 30, 0);
    stall_run("c random quanta", 1, random_quanta, 20, 30, 0);
    stall_run("d PORT_LIMIT stall", 1, '{256, 256, 256, 256}, 20, 22, 1);

    // Four ports take 7 packets a queue, 7,168 of the 7,679 cells that the default lossless allowance
    // leaves shared, and stall after 16 dequeues to keep each queue at 4 or more through the stretch
    stall_run("e two ports", 2, '{256, 256, 256, 256}, 12, 30, 0);
    stall_run("e four ports", 4, '{256, 256, 256, 256}, 7, 16, 0);

    limit_one_probe(text);
    note({"probe: ", text});
    add_figure({"probe ", text});
  endtask

  // ---------------------------------------------------------------------------
  // Four queues a port after picks that came apart: a slow egress, or a tight PORT_LIMIT

  // Classes 2 to 5 of port 0 with 20 packets of 16,383 bytes each, then picks apart, then one
  // dequeue an edge is due from the first edge of deq_ready held at 1, or from the first dequeue
  // after PORT_LIMIT is raised
  task automatic apart_run(string label, int quantum, int slow_every, int slow_edges, int limit_picks);
    int     first;
    int     start_index;
    int     first_index;
    int     raise_write;
    int     set_queue[$];
    int     dequeues;
    int     depth;
    int     early;
    longint start;
    longint longest;
    longint longest_start;
    longint stretch_end;
    longint waited;
    string  depths;
    string  text;

    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 4);
    write_registers(12'h01A, quantum, 4);
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < 20; i++) begin
      for (int c = 2; c < 6; c++) begin
        void'(send_packet(0, c, 0, MAX_PACKET));
      end
    end
    wait_until_taken();
    expect_all_admitted(first, $sformatf("%s: enqueue of 80 packets", label));
    set_queue = '{2, 3, 4, 5};
    start_index = deq_edge.size();

    if (slow_every > 1) begin
      // A slow egress: deq_ready at 1 on one edge in slow_every for 260 edges, then held at 1
      release_min = 1;
      release_max = 3;
      deq_every = slow_every;
      deq_hold = 0;
      void'(send_write(12'h020, 64));
      wait_until_taken();
      cycles(slow_edges);
      note($sformatf("%s: %0d dequeues with deq_ready at 1 on one edge in %0d, to edge %0d", label,
                     deq_edge.size() - start_index, slow_every, edge_count));
      deq_every = 1;
      // deq_ready follows after the next edge, which may still be a slow one at 1. The block had the
      // slow stretch to pick ahead, so the rate is due from the first edge held at 1, with no ramp
      // (interface, section Dequeue, Scheduling).
      start = (edge_count + 1) % slow_every == 0 ? edge_count + 1 : edge_count + 2;
      first_index = deq_edge.size();
      depth = 3;
    end else begin
      // A tight PORT_LIMIT: one packet out at a time, each released 10 to 15 edges after its transfer
      release_min = 10;
      release_max = 15;
      deq_hold = 0;
      void'(send_write(12'h020, 1));
      wait_until_taken();
      waited = 0;
      while (deq_edge.size() < start_index + limit_picks && waited < GAP_BOUND) begin
        cycles(1);
        waited++;
      end
      note($sformatf("%s: %0d dequeues under PORT_LIMIT 1 by edge %0d", label, deq_edge.size() - start_index, edge_count));
      release_min = 1;
      release_max = 3;
      first_index = deq_edge.size();
      raise_write = send_write(12'h020, 64);
      wait_until_taken();
      waited = 0;
      while (deq_edge.size() == first_index && waited < GAP_BOUND) begin
        cycles(1);
        waited++;
      end
      if (deq_edge.size() == first_index) begin
        fail($sformatf("%s: no dequeue in %0d cycles after PORT_LIMIT 64 was taken", label, GAP_BOUND));
        deq_hold = 0;
        wait_drained();
        return;
      end
      // The write governs the picks from edge k+4; a pick there reaches the port two edges later
      start = deq_edge[first_index];
      text = $sformatf("%s: PORT_LIMIT 64 taken at edge %0d, first dequeue at edge %0d", label, request_edge[raise_write], start);
      note(text);
      add_figure(text);
      if (start > request_edge[raise_write] + 8) begin
        fail($sformatf("%s: first dequeue %0d edges after PORT_LIMIT 64 was taken, more than 8", label,
                       start - request_edge[raise_write]));
      end
      depth = 4;
    end

    depths = "";
    foreach (set_queue[i]) begin
      depths = {depths, $sformatf(" %0d", held[set_queue[i]])};
    end
    note($sformatf("%s: one dequeue an edge due from edge %0d, queues hold%s", label, start, depths));
    if (!set_backlogged(set_queue, 4)) begin
      fail($sformatf("%s: a queue holds fewer than 4 packets at the restart (%s )", label, depths));
    end
    dequeue_stretch(start, first_index, set_queue, longest, longest_start, dequeues, stretch_end, depth);
    early = 0;
    for (int i = first_index; i < deq_edge.size(); i++) begin
      early += deq_edge[i] >= start && deq_edge[i] < start + 16;
    end
    text = $sformatf("%s: longest gap %s edges, from edge %0d, %0d dequeues in edges %0d to %0d, %0d in the first 16", label,
                     gap_text(longest), longest_start, dequeues, start, stretch_end, early);
    note(text);
    add_figure(text);
    if (longest > 1) begin
      fail($sformatf("%s: a gap of %s edges between dequeues from edge %0d, with the queues backlogged", label,
                     gap_text(longest), longest_start));
    end
    deq_hold = 0;
    deq_every = 1;
    wait_drained();
  endtask

  task automatic case_dwrr_apart();
    apart_run("slow egress, one edge in 8, quanta 256", 256, 8, 260, 0);
    apart_run("slow egress, one edge in 4, quanta 256", 256, 4, 130, 0);
    apart_run("slow egress, one edge in 8, quanta 1", 1, 8, 260, 0);
    apart_run("PORT_LIMIT 1, quanta 256", 256, 1, 0, 8);
    apart_run("PORT_LIMIT 1, quanta 1", 1, 1, 0, 4);
  endtask

  // ---------------------------------------------------------------------------
  // Shares within a set of a port's DWRR queues while other queues of the port are served

  // The pairwise bound over every window of port-0 picks at each of which both queues of the pair
  // are eligible. From the ports a queue counts as not eligible at a dequeue within three edges of
  // its own last one, since its next head is read for that long after its pick (interface, Dequeue,
  // Scheduling); the dequeues follow the picks by a fixed number of edges while deq_ready stays at 1.
  task automatic check_pair_windows(string label, int queue_i, int queue_j, int quantum_i, int quantum_j,
                                    int start_index, int total_admitted[QUEUES]);
    int     remaining[QUEUES];
    longint last_i;
    longint last_j;
    real    sum;
    real    low;
    real    high;
    real    worst;
    real    bound;
    int     picks;
    int     worst_picks;
    int     windows;
    longint window_first;
    longint worst_first;
    longint worst_last;
    longint bytes_i;
    longint bytes_j;
    longint worst_bytes_i;
    longint worst_bytes_j;
    bit     open;
    string  text_figure;
    remaining = total_admitted;
    for (int i = 0; i < start_index; i++) begin
      remaining[deq_queue[i]]--;
    end
    last_i = -100;
    last_j = -100;
    open = 0;
    worst = 0.0;
    worst_picks = 0;
    windows = 0;
    bound = 2.0 + MAX_PACKET / real'(quantum_i) + MAX_PACKET / real'(quantum_j);
    for (int i = start_index; i < deq_edge.size(); i++) begin
      bit eligible;
      if (deq_queue[i] / CLASSES != 0) begin
        continue;
      end
      eligible = deq_edge[i] - last_i > 3 && deq_edge[i] - last_j > 3 && remaining[queue_i] > 0 && remaining[queue_j] > 0;
      if (!eligible) begin
        open = 0;
      end else begin
        if (!open) begin
          open = 1;
          windows++;
          sum = 0.0;
          low = 0.0;
          high = 0.0;
          picks = 0;
          window_first = deq_edge[i];
          bytes_i = 0;
          bytes_j = 0;
        end
        picks++;
        if (deq_queue[i] == queue_i) begin
          sum += real'(deq_length[i]) / real'(quantum_i);
          bytes_i += deq_length[i];
        end else if (deq_queue[i] == queue_j) begin
          sum -= real'(deq_length[i]) / real'(quantum_j);
          bytes_j += deq_length[i];
        end
        if (sum < low) begin
          low = sum;
        end
        if (sum > high) begin
          high = sum;
        end
        if (high - low > worst) begin
          worst = high - low;
          worst_picks = picks;
          worst_first = window_first;
          worst_last = deq_edge[i];
          worst_bytes_i = bytes_i;
          worst_bytes_j = bytes_j;
        end
      end
      if (deq_queue[i] == queue_i) begin
        last_i = deq_edge[i];
      end
      if (deq_queue[i] == queue_j) begin
        last_j = deq_edge[i];
      end
      remaining[deq_queue[i]]--;
    end
    text_figure = $sformatf("%s: %0d windows; worst %0.3f rounds apart in the window of edges %0d to %0d (%0d picks, queue %0d %0d bytes, queue %0d %0d bytes), bound %0.3f",
                            label, windows, worst, worst_first, worst_last, worst_picks, queue_i, worst_bytes_i, queue_j,
                            worst_bytes_j, bound);
    note(text_figure);
    add_figure(text_figure);
    if (windows == 0) begin
      fail($sformatf("%s: no window in which both queues were eligible", label));
    end
    if (worst >= bound) begin
      fail($sformatf("%s: queues %0d and %0d are %0.3f rounds apart within a window, at or over the bound of %0.3f", label,
                     queue_i, queue_j, worst, bound));
    end
  endtask

  localparam int ALLOWANCE_REGISTERS[8] = '{12'h040, 12'h048, 12'h050, 12'h058, 12'h080, 12'h088, 12'h090, 12'h098};

  // Classes 2 and 3 with 1,500-byte packets beside classes from 4 on with 64-byte packets, all of
  // port 0, drained under a PORT_LIMIT with slow releases
  // A queue is admitted while it holds fewer packets than the shared descriptors left, so the fill
  // stops where every packet still finds its place (specification, Admission).
  task automatic subset_run(string label, int quantum[$], int others, int steps, int limit, int release_low, int release_high);
    int first;
    int start_index;
    int counts[QUEUES];
    int count;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 2 + others);
    void'(send_write(12'h002, 0));
    for (int c = 0; c < quantum.size(); c++) begin
      void'(send_write(12'h01A + c, quantum[c]));
    end
    // No lossless allowance, so that every descriptor is shared
    foreach (ALLOWANCE_REGISTERS[i]) begin
      write_registers(ALLOWANCE_REGISTERS[i], 0, 2);
    end
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    count = 0;
    for (int i = 0; i < steps; i++) begin
      if (i % 3 == 0) begin
        void'(send_packet(0, 2, 0, 1500));
        count++;
      end
      if (i % 25 == 0) begin
        void'(send_packet(0, 3, 0, 1500));
        count++;
      end
      for (int c = 4; c < 4 + others; c++) begin
        void'(send_packet(0, c, 0, 64));
        count++;
      end
    end
    wait_until_taken();
    expect_all_admitted(first, $sformatf("%s: enqueue of %0d packets", label, count));
    counts = admitted_count;
    start_index = deq_edge.size();
    release_min = release_low;
    release_max = release_high;
    deq_hold = 0;
    void'(send_write(12'h020, limit));
    wait_until_taken();
    wait_queues_empty('{2, 3}, 200000);
    check_pair_windows(label, 2, 3, quantum[0], quantum[1], start_index, counts);
    wait_drained();
    release_min = 1;
    release_max = 4;
  endtask

  task automatic case_dwrr_subset();
    subset_run("limit 2", '{4096, 256, 16383}, 1, 600, 2, 4, 8);
    subset_run("limit 3, two others", '{2048, 512, 16383, 8192}, 2, 450, 3, 5, 10);
  endtask

  // ---------------------------------------------------------------------------
  // DWRR shares of two queues with deq_ready at 1 on 15% of the edges

  task automatic case_dwrr_slow_link();
    int first;
    int counts[QUEUES];
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 2);
    void'(send_write(12'h01A, 1024));
    void'(send_write(12'h01B, 3072));
    foreach (ALLOWANCE_REGISTERS[i]) begin
      write_registers(ALLOWANCE_REGISTERS[i], 0, 2);
    end
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < 400; i++) begin
      void'(send_packet(0, 2, 0, $urandom_range(2048, 64)));
      void'(send_packet(0, 3, 0, $urandom_range(2048, 64)));
    end
    wait_until_taken();
    expect_all_admitted(first, "enqueue of 800 packets");
    counts = admitted_count;
    release_min = 1;
    release_max = 4;
    deq_percent = 15;
    deq_hold = 0;
    write_registers(12'h020, 64, 4);
    wait_until_taken();
    wait_queues_empty('{2, 3}, 400000);
    deq_percent = 100;
    check_share("slow link", 0, '{2, 3}, '{1024, 3072}, 0, '{2, 3}, counts);
  endtask

  // ---------------------------------------------------------------------------
  // DWRR shares of one port's two queues with every port busy

  localparam int FULL_LOAD_RUNS = 12;

  // Trickle to port 1 during the drain
  bit trickle_on = 0;
  bit trickle_running = 0;

  // Classes 2 and 3 of port 0 with 2,000-byte packets beside classes 4 to 7 of the other ports with
  // 1 to 256 bytes each. The stretch is the run of port-0 dequeues before each of which both queues
  // hold three or more packets, so that both stay backlogged while either reads its next head.
  // During the drain a trickle of single packets, one every period edges (K on the run's line), goes
  // to classes 2 and 3 of port 1 in turn, queues that are otherwise empty. It is there for the first
  // refills it brings, which delay a picked queue's next head: a queue that was empty and takes a
  // packet needs its head read, after 8 lost offers that read takes the read slot from a pick's
  // refill, and the queue so robbed waits for its head as a first refill itself while rounds go on.
  // A backlog enqueued before the drain brings almost none.
  task automatic full_load_run(int run, int period, output bit passed);
    int     first;
    int     trickle_first;
    int     trickle_count;
    int     start_index;
    int     remaining[QUEUES];
    longint bytes_low;
    longint bytes_high;
    longint first_edge;
    longint last_edge;
    int     picks;
    real    apart;
    real    bound;
    real    share;
    string  text;

    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 6);
    void'(send_write(12'h01A, 200));
    void'(send_write(12'h01B, 400));
    write_registers(12'h020, 0, 4);
    wait_until_taken();

    // Backlog
    first = request_word.size();
    for (int i = 0; i < 150; i++) begin
      void'(send_packet(0, 2, 0, 2000));
      void'(send_packet(0, 3, 0, 2000));
    end
    for (int i = 0; i < 100; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        for (int c = 4; c < CLASSES; c++) begin
          void'(send_packet(p, c, p, $urandom_range(256, 1)));
        end
      end
    end
    wait_until_taken();
    expect_all_admitted(first, $sformatf("run %0d: enqueue of 1,500 packets", run));
    remaining = held;

    // Drain at full rate
    start_index = deq_edge.size();
    release_min = 1;
    release_max = 4;
    deq_hold = 0;
    write_registers(12'h020, 64, 4);
    wait_until_taken();

    // Trickle to port 1
    trickle_first = request_word.size();
    trickle_on = 1;
    trickle_running = 1;
    fork
      begin
        for (int turn = 0; trickle_on; turn++) begin
          void'(send_packet(1, 2 + turn % 2, 1, $urandom_range(256, 1)));
          cycles(period);
        end
        trickle_running = 0;
      end
    join_none
    wait_queues_empty('{2, 3}, 40000);
    trickle_on = 0;
    while (trickle_running) begin
      cycles(1);
    end
    wait_until_taken();
    trickle_count = request_word.size() - trickle_first;
    expect_all_admitted(trickle_first, $sformatf("run %0d: trickle of %0d packets to port 1", run, trickle_count));

    // Shares over the stretch
    bytes_low = 0;
    bytes_high = 0;
    picks = 0;
    first_edge = -1;
    last_edge = -1;
    for (int i = start_index; i < deq_edge.size(); i++) begin
      if (deq_queue[i] / CLASSES == 0) begin
        if (remaining[2] < 3 || remaining[3] < 3) begin
          break;
        end
        picks++;
        if (first_edge < 0) begin
          first_edge = deq_edge[i];
        end
        last_edge = deq_edge[i];
        if (deq_queue[i] == 2) begin
          bytes_low += deq_length[i];
        end else if (deq_queue[i] == 3) begin
          bytes_high += deq_length[i];
        end
      end
      remaining[deq_queue[i]]--;
    end
    bound = 2.0 + MAX_PACKET / 200.0 + MAX_PACKET / 400.0;
    apart = real'(bytes_low) / 200.0 - real'(bytes_high) / 400.0;
    apart = apart < 0.0 ? -apart : apart;
    share = bytes_low + bytes_high == 0 ? 0.0 : 100.0 * real'(bytes_high) / real'(bytes_low + bytes_high);
    text = $sformatf("run %0d, K = %0d (%0d packets to port 1): class 2 %0d bytes, class 3 %0d of %0d in %0d picks, edges %0d to %0d; class 3 at %0.1f%%; |B_2/200 - B_3/400| = %0.3f, bound %0.3f",
                     run, period, trickle_count, bytes_low, bytes_high, bytes_low + bytes_high, picks, first_edge, last_edge,
                     share, apart, bound);
    note(text);
    passed = picks > 0 && apart < bound;
    if (picks == 0) begin
      fail($sformatf("run %0d: no port-0 dequeue with both queues holding three or more packets", run));
    end else if (!passed) begin
      fail(text);
    end
    wait_drained();
  endtask

  task automatic case_dwrr_full_load();
    bit passed;
    int failed;

    // No lossless allowance, so that the shared store takes all 1,500 packets
    foreach (ALLOWANCE_REGISTERS[i]) begin
      write_registers(ALLOWANCE_REGISTERS[i], 0, 2);
    end
    wait_until_taken();

    // A trickle packet every 8 edges in the first half of the runs, every 16 in the second
    failed = 0;
    for (int run = 1; run <= FULL_LOAD_RUNS; run++) begin
      full_load_run(run, run <= FULL_LOAD_RUNS / 2 ? 8 : 16, passed);
      failed += !passed;
    end
    add_figure($sformatf("%0d of %0d runs within the bound", FULL_LOAD_RUNS - failed, FULL_LOAD_RUNS));
  endtask

  // ---------------------------------------------------------------------------
  // One dequeue on every edge with deq_ready at 1, after stalls of deq_ready

  localparam int STALL_SET[4] = '{2, 3, 4, 5};

  // Classes 2 to 5 of port 0, each with per_queue packets, held back by PORT_LIMIT 0
  task automatic backlog_four(string label, int quantum, int length, int per_queue);
    int first;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 4);
    write_registers(12'h01A, quantum, 4);
    write_registers(12'h020, 0, 4);
    wait_until_taken();
    first = request_word.size();
    for (int i = 0; i < per_queue; i++) begin
      for (int c = 2; c < 6; c++) begin
        void'(send_packet(0, c, 0, length));
      end
    end
    wait_until_taken();
    expect_all_admitted(first, $sformatf("%s: enqueue of %0d packets", label, 4 * per_queue));
    note($sformatf("%s: quanta %0d, %0d packets of %0d bytes in each of queues 2 to 5 by edge %0d", label, quantum,
                   per_queue, length, edge_count));
  endtask

  task automatic watch_start();
    watched_edge.delete();
    watched_taken.delete();
    watched_depth.delete();
    watch_set = STALL_SET;
    watch_ready = 1;
  endtask

  // Watch until a queue of the set holds fewer than three packets
  task automatic watch_until_short(string label, int limit = 20000);
    int waited;
    waited = 0;
    while (set_backlogged(watch_set, 3) && waited < limit) begin
      cycles(1);
      waited++;
    end
    watch_ready = 0;
    if (set_backlogged(watch_set, 3)) begin
      fail($sformatf("%s: the queues still held three or more packets each after %0d cycles", label, limit));
    end
  endtask

  // Every watched edge from first_ready on, while each queue of the set holds three or more packets
  // before the edge's dequeue, must carry a dequeue. first_ready is the first edge due at 1.
  task automatic judge_ready_edges(string label, longint first_ready);
    int    edges;
    int    dequeues;
    int    missed;
    int    first_index;
    string missed_text;
    string text;
    edges = 0;
    dequeues = 0;
    missed = 0;
    first_index = NONE;
    missed_text = "";
    foreach (watched_edge[i]) begin
      if (watched_edge[i] >= first_ready && watched_depth[i] >= 3) begin
        if (first_index == NONE) begin
          first_index = i;
        end
        edges++;
        if (watched_taken[i]) begin
          dequeues++;
        end else begin
          missed++;
          if (missed <= 8) begin
            missed_text = {missed_text, $sformatf(" %0d", watched_edge[i] - first_ready)};
          end
        end
      end
    end
    if (first_index == NONE || watched_edge[first_index] != first_ready) begin
      fail($sformatf("%s: edge %0d was not the first one with deq_ready at 1 and the queues backlogged", label, first_ready));
    end
    text = $sformatf("%s: %0d dequeues on %0d edges with deq_ready at 1, from edge %0d", label, dequeues, edges, first_ready);
    if (missed > 0) begin
      text = {text, $sformatf("; %0d edges missed, the first at%s%s after it", missed, missed_text,
                              missed > 8 ? " ..." : "")};
    end
    note(text);
    add_figure(text);
    if (edges == 0) begin
      fail($sformatf("%s: no edge with deq_ready at 1 while the queues held three or more packets", label));
    end else if (missed > 0) begin
      fail(text);
    end
  endtask

  // PORT_LIMIT[0] raised to 64 with deq_ready held at 1, until count dequeues
  task automatic full_rate_start(string label, int count, output bit reached);
    int start_index;
    int waited;
    start_index = deq_edge.size();
    release_min = 1;
    release_max = 3;
    deq_hold = 0;
    void'(send_write(12'h020, 64));
    wait_until_taken();
    waited = 0;
    while (deq_edge.size() < start_index + count && waited < GAP_BOUND) begin
      cycles(1);
      waited++;
    end
    reached = deq_edge.size() >= start_index + count;
    if (!reached) begin
      fail($sformatf("%s: %0d of %0d dequeues at full rate in %0d cycles", label, deq_edge.size() - start_index, count,
                     GAP_BOUND));
      wait_drained();
    end else begin
      note($sformatf("%s: %0d dequeues at full rate in edges %0d to %0d", label, count, deq_edge[start_index],
                     deq_edge[start_index + count - 1]));
    end
  endtask

  // Full rate, deq_ready at 0 for stall_edges edges after some dequeues, then held at 1
  task automatic ready_stall_run(string label, int before_stall, int stall_edges);
    bit     reached;
    longint first_ready;
    backlog_four(label, 256, MAX_PACKET, 20);
    full_rate_start(label, before_stall, reached);
    if (!reached) begin
      return;
    end

    // deq_ready follows deq_hold after the next edge
    deq_hold = 1;
    cycles(stall_edges);
    watch_start();
    deq_hold = 0;
    first_ready = edge_count + 2;
    note($sformatf("%s: deq_ready at 0 for %0d edges, at 1 from edge %0d; queues hold %0d %0d %0d %0d", label, stall_edges,
                   first_ready, held[2], held[3], held[4], held[5]));
    watch_until_short(label);
    judge_ready_edges(label, first_ready);
    wait_drained();
  endtask

  // deq_ready at 1 on one edge in slow_every for slow_edges edges, then held at 1
  task automatic ready_slow_run(string label, int slow_every, int slow_edges);
    int     start_index;
    longint first_ready;
    backlog_four(label, 256, MAX_PACKET, 20);
    start_index = deq_edge.size();
    release_min = 1;
    release_max = 3;
    deq_every = slow_every;
    deq_hold = 0;
    void'(send_write(12'h020, 64));
    wait_until_taken();
    cycles(slow_edges);
    watch_start();
    deq_every = 1;
    first_ready = (edge_count + 1) % slow_every == 0 ? edge_count + 1 : edge_count + 2;
    note($sformatf("%s: %0d dequeues with deq_ready at 1 on one edge in %0d, held at 1 from edge %0d; queues hold %0d %0d %0d %0d",
                   label, deq_edge.size() - start_index, slow_every, first_ready, held[2], held[3], held[4], held[5]));
    watch_until_short(label);
    judge_ready_edges(label, first_ready);
    wait_drained();
  endtask

  // Full rate for some dequeues, then deq_ready at 0 for off_edges and at 1 for on_edges, repeated
  task automatic ready_pattern_run(string label, int quantum, int length, int per_queue, int before_pattern, int off_edges,
                                   int on_edges);
    bit     reached;
    longint first_ready;
    backlog_four(label, quantum, length, per_queue);
    full_rate_start(label, before_pattern, reached);
    if (!reached) begin
      return;
    end
    watch_start();
    deq_off = off_edges;
    deq_on = on_edges;
    deq_phase = edge_count + 2;
    first_ready = deq_phase + off_edges;
    note($sformatf("%s: deq_ready at 0 for %0d edges and at 1 for %0d from edge %0d; queues hold %0d %0d %0d %0d", label,
                   off_edges, on_edges, deq_phase, held[2], held[3], held[4], held[5]));
    watch_until_short(label);
    deq_off = 0;
    judge_ready_edges(label, first_ready);
    wait_drained();
  endtask

  task automatic case_dwrr_stall_rate();
    ready_stall_run("A stall of 60 edges", 30, 60);
    ready_slow_run("A slow egress, one edge in 8", 8, 260);
    ready_pattern_run("B quanta 1000, 1500 bytes", 1000, 1500, 60, 30, 6, 10);
    ready_pattern_run("B quanta 256, 16383 bytes", 256, MAX_PACKET, 20, 30, 6, 10);
    ready_pattern_run("B quanta 16383, 64 bytes", MAX_PACKET, 64, 60, 30, 6, 10);
  endtask

  // ---------------------------------------------------------------------------
  // Reset pulse between two edges, and a long reset

  bit     reset_window = 0;
  string  window_fault = "";

  always @(enq_ready or rsp_valid or deq_valid or reset_window) begin
    if (reset_window && window_fault == "" && (enq_ready !== 1'b0 || rsp_valid !== 1'b0 || deq_valid !== 1'b0)) begin
      window_fault = $sformatf("enq_ready %b rsp_valid %b deq_valid %b at %0.3f ns, edge %0d", enq_ready, rsp_valid, deq_valid,
                               $realtime, edge_count);
    end
  end

  // Hold the pin low for a while, then offer a packet from the pin's rise. Report the edge, counted
  // from the rise, after which enq_ready is first seen high and the edge at which the packet is taken.
  task automatic reset_and_offer(real low_ns, string label, output int ready_edge, output int taken_edge);
    longint fall_edge;
    longint rise_edge;
    int     seq;
    // Keep a read stream going into the reset, so a response is in flight, and a packet waiting at the dequeue port
    deq_hold = 1;
    void'(send_packet(0, 2, 0, 512));
    for (int i = 0; i < 24; i++) begin
      void'(send_read(12'h000));
    end
    while (script.size() > 12) begin
      cycles(1);
    end
    @(posedge core_clk);
    fall_edge = edge_count;
    #0.2;
    manual_enqueue = 1;
    core_rst_n = 0;
    enq_valid = 0;
    presented = NONE;
    script.delete();
    window_fault = "";
    // Open the window a picosecond later, after the outputs have settled on the pin's fall
    #0.001;
    reset_window = 1;
    #0.001;
    if (enq_ready !== 1'b0 || rsp_valid !== 1'b0 || deq_valid !== 1'b0) begin
      fail($sformatf("%s: enq_ready %b rsp_valid %b deq_valid %b just after core_rst_n fell", label, enq_ready, rsp_valid, deq_valid));
    end
    #(low_ns - 0.002);
    core_rst_n = 1;
    seq = make_packet(0, 2, 0, 300);
    presented = seq;
    enq_valid = 1;
    enq_data = request_word[seq];
    rise_edge = edge_count;
    // Close the window just before the ninth edge after the rise, from which enq_ready may be 1
    ready_edge = 0;
    for (int n = 1; n <= 40 && ready_edge == 0; n++) begin
      if (n == 9) begin
        @(core_sample);
        reset_window = 0;
      end
      @(posedge core_clk);
      #(core_drive * 0.5);
      if (enq_ready === 1'b1) begin
        ready_edge = n;
      end
    end
    reset_window = 0;
    if (window_fault != "") begin
      fail($sformatf("%s: handshake output high between the pin's fall and the ninth edge after its rise: %s (pin fell 200 ps after edge %0d, rose %0.0f ps later)",
                     label, window_fault, fall_edge, low_ns * 1000.0));
    end
    if (ready_edge == 0) begin
      fail($sformatf("%s: enq_ready did not rise within 40 edges of the pin's rise", label));
    end
    while (presented != NONE && edge_count < rise_edge + 60) begin
      cycles(1);
    end
    cycles(8);
    manual_enqueue = 0;
    taken_edge = request_edge[seq] < 0 ? -1 : int'(request_edge[seq] - rise_edge);
    if (request_edge[seq] < 0) begin
      fail($sformatf("%s: the packet offered from the pin's rise was not taken", label));
    end else if (!request_answered[seq]) begin
      fail($sformatf("%s: the packet taken at edge %0d after the pin's rise got no response", label, taken_edge));
    end else if (!admitted(seq)) begin
      fail($sformatf("%s: the packet taken after the reset was dropped with reason %0d", label, reason_of(seq)));
    end
  endtask

  task automatic case_reset_pulse();
    int pulse_ready;
    int pulse_taken;
    int long_ready;
    int long_taken;
    reset_and_offer(0.3, "pulse", pulse_ready, pulse_taken);
    note($sformatf("pulse: enq_ready seen high after edge %0d from the pin's rise, packet taken at edge %0d", pulse_ready, pulse_taken));
    add_figure($sformatf("pulse: enq_ready high after edge %0d, packet taken at edge %0d", pulse_ready, pulse_taken));
    if (pulse_ready != 0 && pulse_ready < 9) begin
      fail($sformatf("pulse: enq_ready rose at edge %0d after the pin's rise, before the ninth", pulse_ready));
    end
    cycles(40);
    reset_and_offer(core_period * 20.0 + 0.3, "long reset", long_ready, long_taken);
    note($sformatf("long reset: enq_ready seen high after edge %0d from the pin's rise, packet taken at edge %0d", long_ready, long_taken));
    add_figure($sformatf("long reset: enq_ready high after edge %0d, packet taken at edge %0d", long_ready, long_taken));
    if (long_ready != 9) begin
      fail($sformatf("long reset: enq_ready rose at edge %0d after the pin's rise, not the ninth", long_ready));
    end
    add_figure($sformatf("%0d transfers, %0d responses, %0d lost to the resets", transfers, responses, lost_to_reset));
  endtask

  // ---------------------------------------------------------------------------
  // Lossless credit against the store

  // Send one-cell lossless packets within the credit that crd_out grants, until none comes for a while
  task automatic stream_within_credit(int count, string label);
    int first;
    int sent;
    int taken;
    first = request_word.size();
    stream_port = 0;
    stream_class = 0;
    stream_source = 0;
    stream_length = 64;
    stream_left = count;
    stream_last_edge = edge_count;
    while (stream_left > 0 && edge_count - stream_last_edge < 3000) begin
      cycles(1);
    end
    stream_left = 0;
    wait_until_taken();
    cycles(200);
    sent = 0;
    taken = 0;
    for (int seq = first; seq < request_word.size(); seq++) begin
      if (request_credit[seq] && request_edge[seq] >= 0) begin
        sent++;
        taken += admitted(seq);
      end
    end
    expect_all_admitted(first, $sformatf("%s: in-credit lossless packets", label));
    note($sformatf("%s: %0d one-cell packets sent within credit, %0d admitted; crd_out for port 0, VC 0: %s, partner credit left %0d",
                   label, sent, taken, granted(0, 0), partner_credit(0, 0)));
    add_figure($sformatf("%s: crd_out %s for port 0, VC 0 with egress held; %0d sent within it, %0d admitted", label,
                         granted(0, 0), sent, taken));
  endtask

  // Fill drop-eligible queues one at a time until each drops with reason 2; return the packets held
  task automatic fill_shared(output int filled, output string bad);
    int q;
    int first;
    int seq;
    bit full;
    filled = 0;
    bad = "";
    for (int port = 0; port < PORTS; port++) begin
      for (int c = LOSSLESS_VCS; c < CLASSES; c++) begin
        q = port * CLASSES + c;
        first = request_word.size();
        full = 0;
        while (!full) begin
          if (script.size() + awaiting_response.size() + (presented != NONE) < 6) begin
            void'(send_packet(port, c, port, 64));
          end
          cycles(1);
          for (seq = first; seq < request_word.size(); seq++) begin
            if (request_answered[seq] && !admitted(seq)) begin
              full = 1;
              if (reason_of(seq) != 2 && bad == "") begin
                bad = $sformatf("queue %0d: a packet dropped with reason %0d", q, reason_of(seq));
              end
            end
          end
        end
        wait_until_taken();
        for (seq = first; seq < request_word.size(); seq++) begin
          if (admitted(seq)) begin
            filled++;
          end
        end
      end
    end
  endtask

  // After draining, the store must take 2,016 packets again: the free lists lost nothing
  task automatic check_store_whole(string label);
    int    filled;
    string bad;
    deq_hold = 0;
    wait_drained();
    note($sformatf("%s: drained at edge %0d, %0d dequeues and %0d releases so far; crd_out for port 0, VC 0: %s", label, edge_count,
                   deq_edge.size(), releases, granted(0, 0)));
    add_figure($sformatf("after draining crd_out %s", granted(0, 0)));
    write_registers(12'h040, 0, 2);
    write_registers(12'h048, 0, 2);
    write_registers(12'h050, 0, 2);
    write_registers(12'h058, 0, 2);
    write_registers(12'h080, 0, 2);
    write_registers(12'h088, 0, 2);
    write_registers(12'h090, 0, 2);
    write_registers(12'h098, 0, 2);
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 6);
    write_registers(12'h020, 2047, 4);
    wait_until_taken();
    credit_init(15, 1);
    deq_hold = 1;
    cycles(20);
    fill_shared(filled, bad);
    note($sformatf("%s: with no lossless allowance the store held %0d one-cell packets", label, filled));
    add_figure($sformatf("refill after draining: %0d of 2016 held", filled));
    if (filled != DESCRIPTORS - QUEUES) begin
      fail($sformatf("%s: after draining, the store held %0d one-cell packets with no lossless allowance, not %0d",
                     label, filled, DESCRIPTORS - QUEUES));
    end
    if (bad != "") begin
      fail($sformatf("%s: %s", label, bad));
    end
    deq_hold = 0;
    wait_drained();
  endtask

  task automatic case_credit_over_store();
    deq_hold = 1;
    void'(send_write(12'h040, 2100));
    void'(send_write(12'h080, 0));
    wait_until_taken();
    credit_init(1, 0);
    note($sformatf("exchange acknowledged: crd_out for port 0, VC 0: %s", granted(0, 0)));
    stream_within_credit(2200, "allowance 2100");
    check_store_whole("allowance 2100");
  endtask

  task automatic case_credit_raised();
    int    filled;
    string bad;
    deq_hold = 1;
    write_registers(12'h001, 8191);
    write_registers(12'h012, 0, 6);
    write_registers(12'h020, 2047, 4);
    wait_until_taken();
    fill_shared(filled, bad);
    note($sformatf("drop-eligible fill: %0d packets held", filled));
    add_figure($sformatf("drop-eligible fill held %0d", filled));
    if (filled != DESCRIPTORS - QUEUES - 512) begin
      fail($sformatf("drop-eligible fill held %0d packets, not 2016 - 512 = 1504", filled));
    end
    if (bad != "") begin
      fail(bad);
    end
    void'(send_write(12'h040, 600));
    wait_until_taken();
    credit_init(1, 0);
    note($sformatf("exchange acknowledged: crd_out for port 0, VC 0: %s", granted(0, 0)));
    stream_within_credit(800, "allowance 600");
    check_store_whole("allowance 600");
  endtask

  // ---------------------------------------------------------------------------
  // Charge rule of the lossless allowance

  task automatic case_charge_rule();
    int reserve_packet;
    int headroom_packet;
    int over_packet;
    int read_reserve;
    int read_headroom;
    int read_overruns;
    int settled_init;
    longint waited;
    release_hold = 1;
    deq_hold = 0;
    reserve_packet = send_packet(0, 0, 0, 31 * 256, 1);
    headroom_packet = send_packet(0, 0, 0, 33 * 256, 1);
    wait_until_taken();
    if (!admitted(reserve_packet) || charge_of(reserve_packet) != 1 || !admitted(headroom_packet) || charge_of(headroom_packet) != 2) begin
      fail($sformatf("setup: the 31-cell packet got %h and the 33-cell packet %h, expected admission to reserve and headroom",
                     request_response[reserve_packet], request_response[headroom_packet]));
    end
    waited = 0;
    while (egress.size() == 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (egress.size() != 1 || egress[0].seq != reserve_packet) begin
      fail($sformatf("setup: the 31-cell packet was not dequeued alone (%0d descriptors out)", egress.size()));
      finish_case();
    end
    egress[0].hold = 0;
    egress[0].due = edge_count + 4;
    waited = 0;
    while (partner_credit(0, 0) != 31 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    note($sformatf("31-cell packet released; U[0][0] total %0d, sent %0d, partner credit %0d", up_total[0][0], up_sent[0][0],
                   partner_credit(0, 0)));
    if (partner_credit(0, 0) != 31) begin
      fail($sformatf("setup: partner credit %0d after the release, not 31", partner_credit(0, 0)));
    end
    over_packet = send_packet(0, 0, 0, 32 * 256);
    up_sent[0][0] += 16'd32;
    read_reserve = send_read(12'h280);
    read_headroom = send_read(12'h2C0);
    read_overruns = send_read(12'h004);
    wait_until_taken();
    add_figure($sformatf("32-cell packet: admit %0d reason %0d charge %0d", request_response[over_packet][22],
                         reason_of(over_packet), charge_of(over_packet)));
    if (admitted(over_packet) || reason_of(over_packet) != 4) begin
      fail($sformatf("the 32-cell packet one cell over credit got admit %0d reason %0d charge %0d, expected a drop with reason 4",
                     request_response[over_packet][22], reason_of(over_packet), charge_of(over_packet)));
    end
    add_figure($sformatf("RESERVE_USED %0d HEADROOM_USED %0d LOSSLESS_OVERRUNS %0d", request_response[read_reserve][12:0],
                         request_response[read_headroom][12:0], request_response[read_overruns][15:0]));
    if (request_response[read_reserve][22:0] != 0 || request_response[read_headroom][22:0] != 33
        || request_response[read_overruns][22:0] != 1) begin
      fail($sformatf("after the drop RESERVE_USED[0][0] %0d, HEADROOM_USED[0][0] %0d, LOSSLESS_OVERRUNS %0d, expected 0, 33 and 1",
                     request_response[read_reserve][22:0], request_response[read_headroom][22:0], request_response[read_overruns][22:0]));
    end
    settled_init = init_count[0];
    void'(send_write(12'h003, 1));
    wait_until_taken();
    waited = 0;
    while ((init_count[0] == settled_init || awaiting_ack[0] || !up_valid[0][0]) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (!up_valid[0][0] || init_count[0] == settled_init) begin
      fail("no total for port 0, VC 0 after the CREDIT_INIT exchange");
    end else begin
      add_figure($sformatf("total after the exchange %0d", up_total[0][0]));
      if (up_total[0][0] != 31) begin
        fail($sformatf("crd_out carried total %0d for port 0, VC 0 after the exchange, expected 64 - 33 = 31", up_total[0][0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run the case named by +case=

  initial begin
    string text;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    if ($value$plusargs("watchdog_us=%s", text)) begin
      watchdog_us = text.atoreal();
    end
    void'($urandom(1));
    if (case_name == "charge_rule") begin
      capacity[0][0] = 31;
      drains[0][0] = 0;
    end
    $display("case %s: start, core period %0.4f ns", case_name, core_period);
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the case did not finish in %0.0f us", watchdog_us));
        finish_case();
      end
    join_none
    power_up();
    case (case_name)
      "dwrr_cached": case_dwrr_cached();
      "dwrr_busy": dwrr_busy(200, 400, 2000, 150, 100, "case B");
      // Class 3 takes twice the default quantum, since with equal quanta round robin is the right share
      "dwrr_default": dwrr_busy(2048, 4096, 16383, 36, 40, "default quanta");
      "dwrr_after_gaps": case_dwrr_after_gaps();
      "four_queues_rate": case_four_queues_rate();
      "single_queue_gap": case_single_queue_gap();
      "zero_quantum": case_zero_quantum();
      "dwrr_after_stall": case_dwrr_after_stall();
      "dwrr_apart": case_dwrr_apart();
      "dwrr_subset": case_dwrr_subset();
      "dwrr_slow_link": case_dwrr_slow_link();
      "dwrr_full_load": case_dwrr_full_load();
      "dwrr_stall_rate": case_dwrr_stall_rate();
      "reset_pulse": case_reset_pulse();
      "credit_over_store": case_credit_over_store();
      "credit_raised": case_credit_raised();
      "charge_rule": case_charge_rule();
      default: fail($sformatf("no case named %s", case_name));
    endcase
    cycles(20);
    if (awaiting_response.size() > 0) begin
      fail($sformatf("%0d requests still unanswered at the end", awaiting_response.size()));
    end
    finish_case();
  end

endmodule
