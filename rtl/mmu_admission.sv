// Admission decision loop

module mmu_admission
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Request at E1
  input  logic                              e1_request,
  input  logic                              e1_packet,
  input  logic [QUEUE_W-1:0]                e1_queue,
  input  logic [CLASS_W-1:0]                e1_class,
  input  logic [PORT_W-1:0]                 e1_source_port,
  input  logic [$clog2(VC_COUNT)-1:0]       e1_pair,
  input  logic                              e1_lossless,
  input  logic [CELLS_W-1:0]                e1_cells,
  input  logic [LENGTH_W-1:0]               e1_length,
  input  logic [POINTER_W-1:0]              e1_pointer,
  input  logic [TAG_W-1:0]                  e1_tag,
  input  logic                              e1_config_read,
  input  logic [CONFIG_ADDR_W-1:0]          e1_address,

  // Settings
  input  logic [CLASSES-1:0][2:0]           class_exponent,
  input  logic [VC_COUNT-1:0][11:0]         vc_reserve,
  input  logic [VC_COUNT-1:0][12:0]         vc_allowance,
  input  logic signed [13:0]                limit_cells,
  input  logic signed [11:0]                limit_descriptors,
  output logic                              descriptors_kept,

  // Notices from the east
  input  logic                              deq_notice_valid,
  input  logic [QUEUE_W-1:0]                deq_notice_queue,
  input  logic [CELLS_W-1:0]                deq_notice_cells,
  input  logic                              rel_notice_valid,
  input  logic [PORT_W-1:0]                 rel_notice_source_port,
  input  logic [CLASS_W-1:0]                rel_notice_class,
  input  logic [1:0]                        rel_notice_charge,
  input  logic [CELLS_W-1:0]                rel_notice_cells,

  // Decision at E2
  output logic                              decision_admit,
  output logic [2:0]                        decision_reason,
  output logic [1:0]                        decision_charge,
  output logic                              decision_overrun,
  output logic [12:0]                       read_data,

  // Post and drop at E3
  output logic                              enq_post_valid,
  output logic [QUEUE_W-1:0]                enq_post_queue,
  output descriptor_t                       enq_post_descriptor,
  output logic                              drop_valid,
  output logic [QUEUE_W-1:0]                drop_queue,
  output logic [LENGTH_W-1:0]               drop_bytes,

  output logic [VC_COUNT-1:0][12:0]         lossless_used
);

  localparam int PAIR_W = $clog2(VC_COUNT);

  // E2 request
  logic                     e2_packet;
  logic [QUEUE_W-1:0]       e2_queue;
  logic [PAIR_W-1:0]        e2_pair;
  logic                     e2_lossless;
  logic [CELLS_W-1:0]       e2_cells;
  logic signed [12:0]       e2_reserve_limit;
  logic signed [14:0]       e2_lossless_limit;
  logic [CLASS_W-1:0]       e2_class;
  logic [PORT_W-1:0]        e2_source_port;
  logic [LENGTH_W-1:0]      e2_length;
  logic [POINTER_W-1:0]     e2_pointer;
  logic [TAG_W-1:0]         e2_tag;

  // Loop state for the request at E2
  logic [12:0]              current_depth;
  logic [10:0]              current_packets;
  logic [11:0]              current_reserve;
  logic [12:0]              current_headroom;
  logic [13:0]              current_lossless;
  logic [12:0]              cell_threshold;
  logic [10:0]              descriptor_threshold;
  logic signed [13:0]       free_cells;
  logic signed [11:0]       free_descriptors;

  // Counters off the loop
  logic [12:0]              shared_cells_used;
  logic [10:0]              shared_descriptors_used;
  logic signed [13:0]       applied_limit_cells;
  logic signed [11:0]       applied_limit_descriptors;

  // Notices at their second register
  logic                     deq_valid_q;
  logic [QUEUE_W-1:0]       deq_queue_q;
  logic [CELLS_W-1:0]       deq_cells_q;
  logic                     rel_shared_q;
  logic                     rel_reserve_q;
  logic                     rel_headroom_q;
  logic [PAIR_W-1:0]        rel_pair_q;
  logic [CELLS_W-1:0]       rel_cells_q;
  logic signed [14:0]       delta_cells_q;
  logic signed [12:0]       delta_descriptors_q;

  // Per-queue and per-VC counters
  logic [QUEUES-1:0][12:0]  depth;
  logic [QUEUES-1:0][10:0]  packets;
  logic [VC_COUNT-1:0][11:0] reserve_used;
  logic [VC_COUNT-1:0][12:0] headroom_used;

  // Counter read select
  logic                     read_depth_q;
  logic                     read_packets_q;
  logic                     read_shared_cells_q;
  logic                     read_shared_descriptors_q;
  logic                     read_reserve_q;
  logic                     read_headroom_q;

  // ---------------------------------------------------------------------------
  // Release and dequeue notices, second register

  // Map a release to its counter
  logic                     rel_shared_next;
  logic                     rel_lossless_class;
  logic                     rel_reserve_next;
  logic                     rel_headroom_next;
  logic [PAIR_W-1:0]        rel_pair_next;
  logic signed [14:0]       delta_cells_next;
  logic signed [12:0]       delta_descriptors_next;

  assign rel_shared_next = rel_notice_valid && rel_notice_charge == CHARGE_SHARED;
  assign rel_lossless_class = 32'(rel_notice_class) < LOSSLESS_VCS;
  assign rel_reserve_next = rel_notice_valid && rel_lossless_class && rel_notice_charge == CHARGE_RESERVE;
  assign rel_headroom_next = rel_notice_valid && rel_lossless_class && rel_notice_charge == CHARGE_HEADROOM;
  assign rel_pair_next = PAIR_W'(32'(rel_notice_source_port) * LOSSLESS_VCS
                               + (rel_lossless_class ? 32'(rel_notice_class) : 0));

  // Fold limit changes into the free-count deltas
  assign delta_cells_next = 15'(limit_cells) - 15'(applied_limit_cells)
                          + (rel_shared_next ? 15'(rel_notice_cells) : 15'sd0);
  assign delta_descriptors_next = 13'(limit_descriptors) - 13'(applied_limit_descriptors)
                                + (rel_shared_next ? 13'sd1 : 13'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid_q <= 1'b0;
      deq_queue_q <= '0;
      deq_cells_q <= '0;
      rel_shared_q <= 1'b0;
      rel_reserve_q <= 1'b0;
      rel_headroom_q <= 1'b0;
      rel_pair_q <= '0;
      rel_cells_q <= '0;
      delta_cells_q <= '0;
      delta_descriptors_q <= '0;
      applied_limit_cells <= limit_cells;
      applied_limit_descriptors <= limit_descriptors;
    end else begin
      deq_valid_q <= deq_notice_valid;
      deq_queue_q <= deq_notice_queue;
      deq_cells_q <= deq_notice_cells;
      rel_shared_q <= rel_shared_next;
      rel_reserve_q <= rel_reserve_next;
      rel_headroom_q <= rel_headroom_next;
      rel_pair_q <= rel_pair_next;
      rel_cells_q <= rel_notice_cells;
      delta_cells_q <= delta_cells_next;
      delta_descriptors_q <= delta_descriptors_next;
      applied_limit_cells <= limit_cells;
      applied_limit_descriptors <= limit_descriptors;
    end
  end

  // ---------------------------------------------------------------------------
  // E2 decision

  // Take the dequeue and release shares of the current entries
  logic                     deq_hits_current;
  logic [CELLS_W-1:0]       deq_cells_current;
  logic [CELLS_W-1:0]       rel_reserve_current;
  logic [CELLS_W-1:0]       rel_headroom_current;
  logic [CELLS_W-1:0]       rel_lossless_current;

  assign deq_hits_current = deq_valid_q && deq_queue_q == e2_queue;
  assign deq_cells_current = deq_hits_current ? deq_cells_q : '0;
  assign rel_reserve_current = (rel_reserve_q && rel_pair_q == e2_pair) ? rel_cells_q : '0;
  assign rel_headroom_current = (rel_headroom_q && rel_pair_q == e2_pair) ? rel_cells_q : '0;
  assign rel_lossless_current = rel_reserve_current | rel_headroom_current;

  // Compare against thresholds and allowances
  logic                     below_cell_threshold;
  logic                     below_descriptor_threshold;
  logic                     fits_shared;
  logic                     fits_reserve;
  logic                     fits_headroom;
  logic                     charge_shared;
  logic                     charge_reserve;
  logic                     charge_headroom;
  logic                     charge_lossless;
  logic                     admit;

  assign below_cell_threshold = current_depth < cell_threshold;
  assign below_descriptor_threshold = current_packets < descriptor_threshold;
  assign fits_shared = !free_cells[13] && 13'(e2_cells) <= free_cells[12:0];
  assign fits_reserve = $signed({1'b0, current_reserve}) <= e2_reserve_limit;

  // Charge a lossless packet only while the pair's whole use stays within
  // its allowance, as the partner's credit does. headroom_used can then pass
  // VC_HEADROOM while the reserve keeps a remainder too small for a packet.
  assign fits_headroom = $signed({1'b0, current_lossless}) <= e2_lossless_limit;

  assign charge_shared = e2_packet && !e2_lossless
                      && below_cell_threshold && below_descriptor_threshold && fits_shared;
  assign charge_reserve = e2_packet && e2_lossless && fits_reserve && fits_headroom;
  assign charge_headroom = e2_packet && e2_lossless && !fits_reserve && fits_headroom;
  assign charge_lossless = e2_packet && e2_lossless && fits_headroom;
  assign admit = charge_shared || charge_lossless;

  // Report the decision
  always_comb begin
    decision_reason = REASON_ADMIT;
    if (e2_lossless) begin
      if (!fits_headroom) begin
        decision_reason = REASON_LOSSLESS_OVERRUN;
      end
    end else if (!below_cell_threshold) begin
      decision_reason = REASON_CELL_THRESHOLD;
    end else if (!below_descriptor_threshold) begin
      decision_reason = REASON_DESCRIPTOR_THRESHOLD;
    end else if (!fits_shared) begin
      decision_reason = REASON_SHARED_CELLS;
    end
  end

  assign decision_admit = admit;
  assign decision_charge = charge_reserve ? CHARGE_RESERVE : (charge_headroom ? CHARGE_HEADROOM : CHARGE_SHARED);
  assign decision_overrun = e2_packet && e2_lossless && !fits_headroom;

  // Build both outcomes of each counter, then pick by the decision
  logic [12:0]              depth_kept;
  logic [10:0]              packets_kept;
  logic [11:0]              reserve_kept;
  logic [12:0]              headroom_kept;
  logic [13:0]              lossless_kept;
  logic [12:0]              depth_loop;
  logic [10:0]              packets_loop;
  logic [11:0]              reserve_loop;
  logic [12:0]              headroom_loop;
  logic [13:0]              lossless_loop;

  assign depth_kept = current_depth - 13'(deq_cells_current);
  assign packets_kept = current_packets - 11'(deq_hits_current);
  assign reserve_kept = current_reserve - 12'(rel_reserve_current);
  assign headroom_kept = current_headroom - 13'(rel_headroom_current);
  assign lossless_kept = current_lossless - 14'(rel_lossless_current);

  assign depth_loop = admit ? depth_kept + 13'(e2_cells) : depth_kept;
  assign packets_loop = admit ? packets_kept + 11'd1 : packets_kept;
  assign reserve_loop = charge_reserve ? reserve_kept + 12'(e2_cells) : reserve_kept;
  assign headroom_loop = charge_headroom ? headroom_kept + 13'(e2_cells) : headroom_kept;
  assign lossless_loop = charge_lossless ? lossless_kept + 14'(e2_cells) : lossless_kept;

  // Free counts after this cycle, with and without the packet
  logic signed [13:0]       free_cells_kept;
  logic signed [13:0]       free_cells_taken;
  logic signed [11:0]       free_descriptors_kept;
  logic signed [11:0]       free_descriptors_taken;
  logic signed [13:0]       free_cells_next;
  logic signed [11:0]       free_descriptors_next;

  assign free_cells_kept = 14'(15'(free_cells) + delta_cells_q);
  assign free_cells_taken = 14'(15'(free_cells) + delta_cells_q - 15'(e2_cells));
  assign free_descriptors_kept = 12'(13'(free_descriptors) + delta_descriptors_q);
  assign free_descriptors_taken = 12'(13'(free_descriptors) + delta_descriptors_q - 13'sd1);
  assign free_cells_next = charge_shared ? free_cells_taken : free_cells_kept;
  assign free_descriptors_next = charge_shared ? free_descriptors_taken : free_descriptors_kept;

  // Shift both outcomes by the next request's exponent
  logic [2:0]               exponent_next;
  logic [12:0]              cell_threshold_kept;
  logic [12:0]              cell_threshold_taken;
  logic [10:0]              descriptor_threshold_kept;
  logic [10:0]              descriptor_threshold_taken;

  assign exponent_next = class_exponent[e1_class];
  assign cell_threshold_kept = (free_cells_kept[13] ? 13'd0 : free_cells_kept[12:0]) >> exponent_next;
  assign cell_threshold_taken = (free_cells_taken[13] ? 13'd0 : free_cells_taken[12:0]) >> exponent_next;
  assign descriptor_threshold_kept = (free_descriptors_kept[11] ? 11'd0 : free_descriptors_kept[10:0])
                                   >> exponent_next;
  assign descriptor_threshold_taken = (free_descriptors_taken[11] ? 11'd0 : free_descriptors_taken[10:0])
                                    >> exponent_next;

  // Descriptors kept back for the whole allowance: the shared packets leave
  // at least R of the store unused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptors_kept <= 1'b0;
    end else begin
      descriptors_kept <= !free_descriptors[11];
    end
  end

  // ---------------------------------------------------------------------------
  // Next request's entries, forwarded when it repeats the current queue or VC

  logic [12:0]              depth_dequeued;
  logic [10:0]              packets_dequeued;
  logic                     deq_hits_next;
  logic [12:0]              depth_other;
  logic [10:0]              packets_other;
  logic [11:0]              reserve_released;
  logic [12:0]              headroom_released;
  logic [11:0]              reserve_other;
  logic [12:0]              headroom_other;
  logic [13:0]              lossless_other;
  logic                     same_queue;
  logic                     same_pair;

  assign depth_dequeued = depth[deq_queue_q] - 13'(deq_cells_q);
  assign packets_dequeued = packets[deq_queue_q] - 11'd1;
  assign deq_hits_next = deq_valid_q && deq_queue_q == e1_queue;
  assign depth_other = deq_hits_next ? depth_dequeued : depth[e1_queue];
  assign packets_other = deq_hits_next ? packets_dequeued : packets[e1_queue];

  assign reserve_released = reserve_used[rel_pair_q] - 12'(rel_cells_q);
  assign headroom_released = headroom_used[rel_pair_q] - 13'(rel_cells_q);
  assign reserve_other = (rel_reserve_q && rel_pair_q == e1_pair) ? reserve_released : reserve_used[e1_pair];
  assign headroom_other = (rel_headroom_q && rel_pair_q == e1_pair) ? headroom_released : headroom_used[e1_pair];
  assign lossless_other = 14'(reserve_other) + 14'(headroom_other);

  assign same_queue = e1_queue == e2_queue;
  assign same_pair = e1_pair == e2_pair;

  // Limits of the next request against its allowances
  logic signed [12:0]       reserve_limit_next;
  logic signed [14:0]       lossless_limit_next;

  assign reserve_limit_next = $signed({1'b0, vc_reserve[e1_pair]}) - $signed(13'(e1_cells));
  assign lossless_limit_next = $signed(15'(vc_allowance[e1_pair])) - $signed(15'(e1_cells));

  // Register the loop state. The free counts take the limits in reset, which
  // hold their defaults from the second reset edge on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_packet <= 1'b0;
      e2_queue <= '0;
      e2_pair <= '0;
      e2_lossless <= 1'b0;
      e2_cells <= '0;
      e2_reserve_limit <= '0;
      e2_lossless_limit <= '0;
      current_depth <= '0;
      current_packets <= '0;
      current_reserve <= '0;
      current_headroom <= '0;
      current_lossless <= '0;
      cell_threshold <= '0;
      descriptor_threshold <= '0;
      free_cells <= limit_cells;
      free_descriptors <= limit_descriptors;
      shared_cells_used <= '0;
      shared_descriptors_used <= '0;
    end else begin
      e2_packet <= e1_packet;
      e2_queue <= e1_queue;
      e2_pair <= e1_pair;
      e2_lossless <= e1_lossless;
      e2_cells <= e1_cells;
      e2_reserve_limit <= reserve_limit_next;
      e2_lossless_limit <= lossless_limit_next;
      current_depth <= same_queue ? depth_loop : depth_other;
      current_packets <= same_queue ? packets_loop : packets_other;
      current_reserve <= same_pair ? reserve_loop : reserve_other;
      current_headroom <= same_pair ? headroom_loop : headroom_other;
      current_lossless <= same_pair ? lossless_loop : lossless_other;
      cell_threshold <= charge_shared ? cell_threshold_taken : cell_threshold_kept;
      descriptor_threshold <= charge_shared ? descriptor_threshold_taken : descriptor_threshold_kept;
      free_cells <= free_cells_next;
      free_descriptors <= free_descriptors_next;
      shared_cells_used <= shared_cells_used + (charge_shared ? 13'(e2_cells) : 13'd0)
                         - (rel_shared_q ? 13'(rel_cells_q) : 13'd0);
      shared_descriptors_used <= shared_descriptors_used + 11'(charge_shared) - 11'(rel_shared_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Per-queue entries, each behind its own clock gate

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        entry_enable;
    logic        entry_clk;
    logic [12:0] depth_entry;
    logic [10:0] packets_entry;

    // Enable from registered indices only, never from the decision
    assign entry_enable = !rst_n
                       || (e2_packet && e2_queue == QUEUE_W'(q))
                       || (deq_valid_q && deq_queue_q == QUEUE_W'(q));

    mmu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        depth_entry <= '0;
        packets_entry <= '0;
      end else if (e2_queue == QUEUE_W'(q)) begin
        depth_entry <= depth_loop;
        packets_entry <= packets_loop;
      end else begin
        depth_entry <= depth_dequeued;
        packets_entry <= packets_dequeued;
      end
    end

    assign depth[q] = depth_entry;
    assign packets[q] = packets_entry;
  end

  // Per-VC entries, reserve and headroom gated apart
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_pair
    logic        charged_here;
    logic        reserve_enable;
    logic        headroom_enable;
    logic        reserve_clk;
    logic        headroom_clk;
    logic [11:0] reserve_entry;
    logic [12:0] headroom_entry;

    assign charged_here = e2_packet && e2_lossless && e2_pair == PAIR_W'(v);
    assign reserve_enable = !rst_n || charged_here || (rel_reserve_q && rel_pair_q == PAIR_W'(v));
    assign headroom_enable = !rst_n || charged_here || (rel_headroom_q && rel_pair_q == PAIR_W'(v));

    mmu_clock_gate u_reserve_gate (
      .clk        (clk),
      .enable     (reserve_enable),
      .test_enable(scan_en),
      .gated_clk  (reserve_clk)
    );

    mmu_clock_gate u_headroom_gate (
      .clk        (clk),
      .enable     (headroom_enable),
      .test_enable(scan_en),
      .gated_clk  (headroom_clk)
    );

    always_ff @(posedge reserve_clk) begin
      if (!rst_n) begin
        reserve_entry <= '0;
      end else if (e2_pair == PAIR_W'(v)) begin
        reserve_entry <= reserve_loop;
      end else begin
        reserve_entry <= reserve_released;
      end
    end

    always_ff @(posedge headroom_clk) begin
      if (!rst_n) begin
        headroom_entry <= '0;
      end else if (e2_pair == PAIR_W'(v)) begin
        headroom_entry <= headroom_loop;
      end else begin
        headroom_entry <= headroom_released;
      end
    end

    assign reserve_used[v] = reserve_entry;
    assign headroom_used[v] = headroom_entry;
  end

  // Lossless use per VC for the credit manager
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lossless_used <= '0;
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        lossless_used[v] <= 13'(reserve_used[v]) + 13'(headroom_used[v]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E3 post to the descriptor store and drop counter update

  logic post_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_post_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      enq_post_valid <= admit;
      drop_valid <= e2_packet && !admit;
    end
  end

  // Gate the wide fields by the registered packet flag
  mmu_clock_gate u_post_gate (
    .clk        (clk),
    .enable     (e2_packet),
    .test_enable(scan_en),
    .gated_clk  (post_clk)
  );

  always_ff @(posedge post_clk) begin
    enq_post_queue <= e2_queue;
    enq_post_descriptor.mark <= 1'b0;
    enq_post_descriptor.source_port <= e2_source_port;
    enq_post_descriptor.charge <= decision_charge;
    enq_post_descriptor.next <= '0;
    enq_post_descriptor.class_id <= e2_class;
    enq_post_descriptor.length <= e2_length;
    enq_post_descriptor.pointer <= e2_pointer;
    enq_post_descriptor.spare <= '0;
    enq_post_descriptor.tag <= e2_tag;
    drop_queue <= e2_queue;
    drop_bytes <= e2_length;
  end

  // Wide request fields, loaded only when a request moves up
  logic e2_fields_clk;

  mmu_clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (e1_request),
    .test_enable(scan_en),
    .gated_clk  (e2_fields_clk)
  );

  always_ff @(posedge e2_fields_clk) begin
    e2_class <= e1_class;
    e2_source_port <= e1_source_port;
    e2_length <= e1_length;
    e2_pointer <= e1_pointer;
    e2_tag <= e1_tag;
  end

  // ---------------------------------------------------------------------------
  // Counter reads, decoded at E1 and answered from the entries carried to E2

  logic read_vc_listed;

  assign read_vc_listed = 32'(e1_address[2:0]) < LOSSLESS_VCS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_depth_q <= 1'b0;
      read_packets_q <= 1'b0;
      read_shared_cells_q <= 1'b0;
      read_shared_descriptors_q <= 1'b0;
      read_reserve_q <= 1'b0;
      read_headroom_q <= 1'b0;
    end else begin
      read_depth_q <= e1_config_read && e1_address[11:5] == 7'h10;
      read_packets_q <= e1_config_read && e1_address[11:5] == 7'h11;
      read_shared_cells_q <= e1_config_read && e1_address == 12'h240;
      read_shared_descriptors_q <= e1_config_read && e1_address == 12'h241;
      read_reserve_q <= e1_config_read && e1_address[11:5] == 7'h14 && read_vc_listed;
      read_headroom_q <= e1_config_read && e1_address[11:5] == 7'h16 && read_vc_listed;
    end
  end

  always_comb begin
    read_data = '0;
    if (read_depth_q) begin
      read_data = current_depth;
    end
    if (read_packets_q) begin
      read_data = 13'(current_packets);
    end
    if (read_shared_cells_q) begin
      read_data = shared_cells_used;
    end
    if (read_shared_descriptors_q) begin
      read_data = 13'(shared_descriptors_used);
    end
    if (read_reserve_q) begin
      read_data = 13'(current_reserve);
    end
    if (read_headroom_q) begin
      read_data = current_headroom;
    end
  end

endmodule
