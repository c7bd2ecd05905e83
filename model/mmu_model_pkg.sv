// Balingen-MMU reference model

package mmu_model_pkg;

  import mmu_pkg::*;

  // Response checks for configuration reads
  typedef enum int {
    CHECK_EXACT,
    CHECK_COUNTER_LOW,
    CHECK_COUNTER_HIGH,
    CHECK_STALE_RELEASES,
    CHECK_CREDIT_ERRORS,
    CHECK_DOWNSTREAM,
    CHECK_UPSTREAM
  } read_check_t;

  // Packet held in a model queue
  typedef struct {
    bit [1:0]  port;
    bit [2:0]  class_id;
    bit [1:0]  source_port;
    bit [1:0]  charge;
    int        length;
    int        cells;
    bit [15:0] pointer;
    bit [12:0] tag;
  } packet_t;

  // Expected answer to one enqueue transfer
  typedef struct {
    bit          is_config;
    bit          is_write;
    bit          is_packet;
    bit          is_lossless;
    bit          admit;
    bit [2:0]    reason;
    bit [1:0]    charge;
    bit [15:0]   request_id;
    read_check_t check;
    bit [22:0]   data;
    int          address;
    int          cells;
    int          length;
    int          queue;
    bit [3:0]    credit_init;
    longint      at_edge;
    int          aux;
    bit          reported;
  } outcome_t;

  // POOL_CELLS and total allowance from one write on
  typedef struct {
    longint at_edge;
    int     pool;
    int     allowance;
  } setting_t;

  // Counter update kept for read bounds
  typedef struct {
    longint at_edge;
    longint bytes;
  } update_t;

  class mmu_model;

    // Configuration registers
    int pool_cells;
    int class_strict;
    int class_exponent[CLASSES];
    int class_quantum[CLASSES];
    int port_limit[PORTS];
    int vc_reserve[PORTS][LOSSLESS_VCS];
    int vc_headroom[PORTS][LOSSLESS_VCS];

    // Pool and allowance as written; a request may see any of those of its last four edges
    setting_t settings[$];

    // Admission state
    int depth[QUEUES];
    int packets[QUEUES];
    int shared_cells_used;
    int shared_descriptors_used;
    int reserve_used[PORTS][LOSSLESS_VCS];
    int headroom_used[PORTS][LOSSLESS_VCS];

    // Error counters
    int lossless_overruns;
    int malformed;
    int stale_releases;
    longint stale_edges[$];

    // Queued packets and egress accounting
    packet_t fifo[QUEUES][$];
    int      dequeued[PORTS];
    int      released[PORTS];

    // Statistics with their recent updates
    longint  drop_bytes[QUEUES];
    longint  transmit_bytes[QUEUES];
    update_t drop_log[QUEUES][$];
    update_t transmit_log[QUEUES][$];

    function new();
      reset();
    endfunction

    // Return every register and counter to its reset value
    function void reset();
      pool_cells = 4096;
      class_strict = 0;
      for (int c = 0; c < CLASSES; c++) begin
        class_exponent[c] = 1;
        class_quantum[c] = 2048;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_limit[p] = 64;
        dequeued[p] = 0;
        released[p] = 0;
        for (int v = 0; v < LOSSLESS_VCS; v++) begin
          vc_reserve[p][v] = 32;
          vc_headroom[p][v] = 32;
          reserve_used[p][v] = 0;
          headroom_used[p][v] = 0;
        end
      end
      settings.delete();
      settings.push_back('{at_edge: -1000, pool: pool_cells, allowance: allowance_sum()});
      for (int q = 0; q < QUEUES; q++) begin
        depth[q] = 0;
        packets[q] = 0;
        fifo[q].delete();
        drop_bytes[q] = 0;
        transmit_bytes[q] = 0;
        drop_log[q].delete();
        transmit_log[q].delete();
      end
      shared_cells_used = 0;
      shared_descriptors_used = 0;
      lossless_overruns = 0;
      malformed = 0;
      stale_releases = 0;
      stale_edges.delete();
    endfunction

    // Sum of reserve and headroom over every lossless VC
    function int allowance_sum();
      int sum = 0;
      for (int s = 0; s < PORTS; s++) begin
        for (int v = 0; v < LOSSLESS_VCS; v++) begin
          sum += vc_reserve[s][v] + vc_headroom[s][v];
        end
      end
      return sum;
    endfunction

    function int allowance(int s, int v);
      return vc_reserve[s][v] + vc_headroom[s][v];
    endfunction

    function int lossless_used(int s, int v);
      return reserve_used[s][v] + headroom_used[s][v];
    endfunction

    function int outstanding(int p);
      return dequeued[p] - released[p];
    endfunction

    function int queued_packets();
      int sum = 0;
      for (int q = 0; q < QUEUES; q++) begin
        sum += fifo[q].size();
      end
      return sum;
    endfunction

    // Free shared cells and descriptors for a pool and a total allowance
    function int free_cells_with(int pool, int allowance);
      int free_cells;
      free_cells = pool - allowance - shared_cells_used;
      return (free_cells < 0) ? 0 : free_cells;
    endfunction

    function int free_descriptors_with(int allowance);
      int free_descriptors;
      free_descriptors = USABLE_DESCRIPTORS - allowance - shared_descriptors_used;
      return (free_descriptors < 0) ? 0 : free_descriptors;
    endfunction

    function int shared_free_cells();
      return free_cells_with(pool_cells, allowance_sum());
    endfunction

    function int shared_free_descriptors();
      return free_descriptors_with(allowance_sum());
    endfunction

    // True while a request at this edge may still see an older pool or allowance
    function bit in_allowance_window(longint at_edge);
      return settings.size() > 1 && settings[$].at_edge > at_edge - 5;
    endfunction

    static function int cells_of_length(int length);
      return (length + 255) / 256;
    endfunction

    // Decide a packet without changing state
    function outcome_t evaluate(bit [95:0] word, longint at_edge, int pool, int allowance);
      outcome_t outcome;
      int q;
      int c;
      int s;
      int free_cells;
      int free_descriptors;
      outcome = '{default: 0, check: CHECK_EXACT};
      outcome.at_edge = at_edge;
      outcome.request_id = word[39:24];
      outcome.check = CHECK_EXACT;
      if (word[95:94] == 2'b11 || (word[95:94] == 2'b00 && word[86:73] == 0)) begin
        outcome.reason = REASON_MALFORMED;
        return outcome;
      end
      if (word[95:94] != 2'b00) begin
        outcome.is_config = 1;
        outcome.is_write = (word[95:94] == 2'b01);
        outcome.address = int'(word[93:82]);
        return outcome;
      end
      outcome.is_packet = 1;
      q = int'(word[93:89]);
      c = int'(word[91:89]);
      s = int'(word[88:87]);
      outcome.queue = q;
      outcome.length = int'(word[86:73]);
      outcome.cells = cells_of_length(outcome.length);
      if (c < LOSSLESS_VCS) begin
        outcome.is_lossless = 1;
        // Admitted while the pair's whole use fits its allowance; charged to the reserve when the
        // reserve alone fits as well
        if (lossless_used(s, c) + outcome.cells <= vc_reserve[s][c] + vc_headroom[s][c]) begin
          outcome.admit = 1;
          outcome.charge = (reserve_used[s][c] + outcome.cells <= vc_reserve[s][c]) ? CHARGE_RESERVE : CHARGE_HEADROOM;
        end else begin
          outcome.reason = REASON_LOSSLESS_OVERRUN;
        end
        return outcome;
      end
      free_cells = free_cells_with(pool, allowance);
      free_descriptors = free_descriptors_with(allowance);
      if (!(depth[q] < (free_cells >> class_exponent[c]))) begin
        outcome.reason = REASON_CELL_THRESHOLD;
      end else if (!(packets[q] < (free_descriptors >> class_exponent[c]))) begin
        outcome.reason = REASON_DESCRIPTOR_THRESHOLD;
      end else if (outcome.cells > free_cells) begin
        outcome.reason = REASON_SHARED_CELLS;
      end else begin
        outcome.admit = 1;
        outcome.charge = CHARGE_SHARED;
      end
      return outcome;
    endfunction

    // True when a pool or allowance still visible to this request gives another outcome
    function bit ambiguous(bit [95:0] word, longint at_edge);
      outcome_t now_outcome;
      outcome_t other;
      if (!in_allowance_window(at_edge)) begin
        return 0;
      end
      now_outcome = evaluate(word, at_edge, pool_cells, allowance_sum());
      for (int i = settings.size() - 1; i >= 0; i--) begin
        other = evaluate(word, at_edge, settings[i].pool, settings[i].allowance);
        if (other.admit != now_outcome.admit || other.reason != now_outcome.reason) begin
          return 1;
        end
        if (settings[i].at_edge <= at_edge - 5) begin
          break;
        end
      end
      return 0;
    endfunction

    // Decide a request taken at this edge and apply its effects
    function outcome_t decide(bit [95:0] word, longint at_edge);
      outcome_t outcome;
      packet_t packet;
      int s;
      int c;
      outcome = evaluate(word, at_edge, pool_cells, allowance_sum());
      if (outcome.reason == REASON_MALFORMED) begin
        if (malformed < 16'hFFFF) begin
          malformed++;
        end
        return outcome;
      end
      if (outcome.is_config) begin
        if (outcome.is_write) begin
          outcome.credit_init = write_register(outcome.address, int'(word[81:58]), at_edge);
        end else begin
          read_register(outcome.address, outcome.check, outcome.data);
        end
        return outcome;
      end
      s = int'(word[88:87]);
      c = int'(word[91:89]);
      if (!outcome.admit) begin
        if (outcome.reason == REASON_LOSSLESS_OVERRUN && lossless_overruns < 16'hFFFF) begin
          lossless_overruns++;
        end
        add_update(0, outcome.queue, at_edge + 3, outcome.length);
        return outcome;
      end
      packet.port = word[93:92];
      packet.class_id = word[91:89];
      packet.source_port = word[88:87];
      packet.charge = outcome.charge;
      packet.length = outcome.length;
      packet.cells = outcome.cells;
      packet.pointer = word[72:57];
      packet.tag = word[56:44];
      fifo[outcome.queue].push_back(packet);
      depth[outcome.queue] += outcome.cells;
      packets[outcome.queue] += 1;
      case (outcome.charge)
        CHARGE_SHARED: begin
          shared_cells_used += outcome.cells;
          shared_descriptors_used += 1;
        end
        CHARGE_RESERVE: reserve_used[s][c] += outcome.cells;
        default: headroom_used[s][c] += outcome.cells;
      endcase
      return outcome;
    endfunction

    // Apply a configuration write, returning the ports to initialize
    function bit [3:0] write_register(int address, int data, longint at_edge);
      int s;
      int v;
      if (address == 12'h001) begin
        pool_cells = data & 16'h1FFF;
        note_setting(at_edge);
      end else if (address == 12'h002) begin
        class_strict = data & 8'hFF;
      end else if (address == 12'h003) begin
        return 4'(data & 4'hF);
      end else if (address >= 12'h010 && address < 12'h018) begin
        class_exponent[address - 12'h010] = data & 3'h7;
      end else if (address >= 12'h018 && address < 12'h020) begin
        class_quantum[address - 12'h018] = data & 14'h3FFF;
      end else if (address >= 12'h020 && address < 12'h024) begin
        port_limit[address - 12'h020] = data & 11'h7FF;
      end else if ((address >= 12'h040 && address < 12'h060) || (address >= 12'h080 && address < 12'h0A0)) begin
        s = (address >> 3) & 3;
        v = address & 7;
        if (v < LOSSLESS_VCS) begin
          if (address < 12'h080) begin
            vc_reserve[s][v] = data & 12'hFFF;
          end else begin
            vc_headroom[s][v] = data & 12'hFFF;
          end
          note_setting(at_edge);
        end
      end
      return 4'b0;
    endfunction

    // Record a pool or allowance write, dropping settings no request can see any more
    function void note_setting(longint at_edge);
      settings.push_back('{at_edge: at_edge, pool: pool_cells, allowance: allowance_sum()});
      while (settings.size() > 1 && settings[1].at_edge <= at_edge - 5) begin
        void'(settings.pop_front());
      end
    endfunction

    // Value of a register as of the decision slot, or how to judge it
    function void read_register(int address, output read_check_t check, output bit [22:0] data);
      int s;
      int v;
      int q;
      check = CHECK_EXACT;
      data = 0;
      s = (address >> 3) & 3;
      v = address & 7;
      q = (address >> 1) & 31;
      if (address == 12'h000) begin
        data = 23'h0B1001;
      end else if (address == 12'h001) begin
        data = 23'(pool_cells);
      end else if (address == 12'h002) begin
        data = 23'(class_strict);
      end else if (address == 12'h004) begin
        data = 23'(lossless_overruns);
      end else if (address == 12'h005) begin
        check = CHECK_STALE_RELEASES;
      end else if (address == 12'h006) begin
        data = 23'(malformed);
      end else if (address == 12'h007) begin
        check = CHECK_CREDIT_ERRORS;
      end else if (address >= 12'h010 && address < 12'h018) begin
        data = 23'(class_exponent[address - 12'h010]);
      end else if (address >= 12'h018 && address < 12'h020) begin
        data = 23'(class_quantum[address - 12'h018]);
      end else if (address >= 12'h020 && address < 12'h024) begin
        data = 23'(port_limit[address - 12'h020]);
      end else if (address >= 12'h040 && address < 12'h100 && v < LOSSLESS_VCS && (address >> 5) != 3 && (address >> 5) != 5) begin
        case (address >> 5)
          2: data = 23'(vc_reserve[s][v]);
          4: data = 23'(vc_headroom[s][v]);
          6: check = CHECK_DOWNSTREAM;
          default: check = CHECK_UPSTREAM;
        endcase
      end else if (address >= 12'h100 && address < 12'h180) begin
        check = address[0] ? CHECK_COUNTER_HIGH : CHECK_COUNTER_LOW;
      end else if (address >= 12'h200 && address < 12'h220) begin
        data = 23'(depth[address - 12'h200]);
      end else if (address >= 12'h220 && address < 12'h240) begin
        data = 23'(packets[address - 12'h220]);
      end else if (address == 12'h240) begin
        data = 23'(shared_cells_used);
      end else if (address == 12'h241) begin
        data = 23'(shared_descriptors_used);
      end else if (((address >= 12'h280 && address < 12'h2A0) || (address >= 12'h2C0 && address < 12'h2E0)) && v < LOSSLESS_VCS) begin
        if (address < 12'h2C0) begin
          data = 23'(reserve_used[s][v]);
        end else begin
          data = 23'(headroom_used[s][v]);
        end
      end
    endfunction

    // Apply a release taken at this edge; return whether it was valid
    function bit release_descriptor(bit [31:0] word, longint at_edge);
      int p;
      int s;
      int c;
      int cells;
      p = int'(word[31:30]);
      if (dequeued[p] <= released[p]) begin
        if (stale_releases < 16'hFFFF) begin
          stale_releases++;
          stale_edges.push_back(at_edge);
        end
        return 0;
      end
      released[p]++;
      c = int'(word[29:27]);
      s = int'(word[26:25]);
      cells = int'(word[11:5]);
      case (word[24:23])
        CHARGE_SHARED: begin
          shared_cells_used -= cells;
          shared_descriptors_used -= 1;
        end
        CHARGE_RESERVE: reserve_used[s][c] -= cells;
        default: headroom_used[s][c] -= cells;
      endcase
      return 1;
    endfunction

    // Count stale releases taken at or before an edge
    function int stale_releases_at(longint at_edge);
      int count = stale_releases;
      for (int i = stale_edges.size() - 1; i >= 0 && stale_edges[i] > at_edge; i--) begin
        count--;
      end
      return count;
    endfunction

    // Check a dequeue word against the queue head and apply it
    function string dequeue(bit [63:0] word, longint at_edge);
      int q;
      int found;
      packet_t head;
      string message;
      q = int'(word[62:58]);
      message = "";
      if (fifo[q].size() == 0) begin
        return $sformatf("queue %0d dequeued with nothing admitted (word %h)", q, word);
      end
      found = -1;
      foreach (fifo[q][i]) begin
        if (found < 0 && fifo[q][i].pointer == word[28:13] && fifo[q][i].tag == word[12:0]) begin
          found = i;
        end
      end
      if (found < 0) begin
        return $sformatf("queue %0d dequeued an unknown packet (word %h, head pointer %h)", q, word, fifo[q][0].pointer);
      end
      if (found > 0) begin
        message = $sformatf("queue %0d order: packet %0d of the queue left first (pointer %h, head pointer %h)",
                            q, found, word[28:13], fifo[q][0].pointer);
      end
      head = fifo[q][found];
      fifo[q].delete(found);
      if (message == "" && (word[63] != 0 || word[57:56] != head.source_port || word[55:54] != head.charge ||
                            int'(word[42:29]) != head.length)) begin
        message = $sformatf("queue %0d dequeue fields: word %h, expected source %0d charge %0d length %0d mark 0",
                            q, word, head.source_port, head.charge, head.length);
      end
      depth[q] -= head.cells;
      packets[q] -= 1;
      dequeued[int'(word[62:61])]++;
      add_update(1, q, at_edge, head.length);
      return message;
    endfunction

    // Log a statistics update
    function void add_update(bit transmit, int q, longint at_edge, int length);
      update_t update;
      update.at_edge = at_edge;
      update.bytes = length;
      if (transmit) begin
        transmit_bytes[q] = (transmit_bytes[q] + length) & 46'h3FFF_FFFF_FFFF;
        transmit_log[q].push_back(update);
        while (transmit_log[q].size() > 0 && transmit_log[q][0].at_edge < at_edge - 80) begin
          void'(transmit_log[q].pop_front());
        end
      end else begin
        drop_bytes[q] = (drop_bytes[q] + length) & 46'h3FFF_FFFF_FFFF;
        drop_log[q].push_back(update);
        while (drop_log[q].size() > 0 && drop_log[q][0].at_edge < at_edge - 80) begin
          void'(drop_log[q].pop_front());
        end
      end
    endfunction

    // Counter value counting the updates at or before an edge
    function longint counter_at(bit transmit, int q, longint at_edge);
      longint value;
      if (transmit) begin
        value = transmit_bytes[q];
        for (int i = transmit_log[q].size() - 1; i >= 0 && transmit_log[q][i].at_edge > at_edge; i--) begin
          value -= transmit_log[q][i].bytes;
        end
      end else begin
        value = drop_bytes[q];
        for (int i = drop_log[q].size() - 1; i >= 0 && drop_log[q][i].at_edge > at_edge; i--) begin
          value -= drop_log[q][i].bytes;
        end
      end
      return value & 46'h3FFF_FFFF_FFFF;
    endfunction

  endclass

endpackage
