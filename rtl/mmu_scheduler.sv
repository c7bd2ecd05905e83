// Dequeue scheduler

module mmu_scheduler
  import mmu_pkg::*;
#(
  parameter int EGRESS_SLOTS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Settings
  input  logic [CLASSES-1:0]                 class_strict,
  input  logic [CLASSES-1:0][LENGTH_W-1:0]   class_quantum,
  input  logic [PORTS-1:0][INDEX_W-1:0]      port_limit,

  // Descriptor store
  input  logic [1:0]                         enqueue_valid,
  input  logic [1:0][QUEUE_W-1:0]            enqueue_queue,
  output logic                               refill_valid,
  output logic [QUEUE_W-1:0]                 refill_queue,
  output logic [INDEX_W-1:0]                 refill_index,
  input  logic                               refill_return_valid,
  input  logic                               refill_return_nack,
  input  logic [QUEUE_W-1:0]                 refill_return_queue,
  input  descriptor_t                        refill_return_descriptor,
  input  logic [BANKS-1:0]                   bank_blocked,

  // Egress
  output logic                               pick_valid,
  output deq_word_t                          pick_word,
  input  logic                               egress_slot_free,
  input  logic                               free_valid,
  input  logic [PORT_W-1:0]                  free_port,
  input  logic [CLASS_W-1:0]                 free_class,

  // Downstream credit
  input  logic [PORTS-1:0]                   downstream_hold,
  input  logic [PORTS-1:0]                   downstream_clear,
  input  logic                               downstream_total_valid,
  input  logic [PORT_W-1:0]                  downstream_total_port,
  input  logic [CLASS_W-1:0]                 downstream_total_vc,
  input  logic [CREDIT_W-1:0]                downstream_total,
  output logic [VC_COUNT-1:0][CREDIT_W-1:0]  downstream_credit,
  output logic [PORTS-1:0]                   lossless_idle
);

  localparam int SLOT_W = $clog2(EGRESS_SLOTS + 1);

  // Per-queue state
  logic [QUEUES-1:0]                 base_eligible;
  logic [QUEUES-1:0]                 fit;
  logic [QUEUES-1:0]                 settling;
  logic [QUEUES-1:0]                 need_refill;
  logic [QUEUES-1:0]                 backlogged;
  logic [QUEUES-1:0]                 head_reading;
  logic [QUEUES-1:0]                 has_pending;
  logic [QUEUES-1:0][INDEX_W-1:0]    head_index;
  descriptor_t [QUEUES-1:0]          cached;
  logic [QUEUES-1:0]                 empty_after_pick;
  logic [QUEUES-1:0][1:0]            enqueue_count;
  logic [PORTS-1:0][CLASSES-1:0][CLASSES-1:0] no_later;
  logic [QUEUE_W-1:0]                pick_queue;
  logic                              pick_round;
  logic [QUEUES-1:0]                 grant;
  logic [QUEUES-1:0]                 pick_refill;
  logic [QUEUES-1:0]                 other_refill;

  // Loop state of ports and egress
  logic [PORTS-1:0]                  port_ok;
  logic                              egress_ok;
  logic                              egress_deep;
  logic [CLASSES-1:0]                strict_barred;
  logic [QUEUES-1:0]                 charged;
  logic [PORT_W-1:0]                 last_port;
  logic [PORTS-1:0][CLASS_W-1:0]     last_served;

  // ---------------------------------------------------------------------------
  // Queues

  logic [PORTS-1:0]                  alone;

  // A quantum of 0 counts as 1 byte, so that such a queue is still served
  logic [CLASSES-1:0][LENGTH_W-1:0]  round_quantum;

  for (genvar c = 0; c < CLASSES; c++) begin : gen_round_quantum
    assign round_quantum[c] = class_quantum[c] == '0 ? LENGTH_W'(1) : class_quantum[c];
  end

  for (genvar q = 0; q < QUEUES; q++) begin : gen_queue
    localparam int PORT = q / CLASSES;
    localparam int CLASS = q % CLASSES;
    localparam bit LOSSLESS = CLASS < LOSSLESS_VCS;

    logic [CREDIT_W-1:0] credit;

    if (LOSSLESS) begin : gen_credit
      assign credit = downstream_credit[PORT * LOSSLESS_VCS + CLASS];
    end else begin : gen_no_credit
      assign credit = '0;
    end

    assign enqueue_count[q] = 2'(enqueue_valid[0] && enqueue_queue[0] == QUEUE_W'(q))
                            + 2'(enqueue_valid[1] && enqueue_queue[1] == QUEUE_W'(q));

    mmu_queue_head #(
      .QUEUE    (q)
    ) u_queue_head (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .lossless               (LOSSLESS),
      .credit_hold            (downstream_hold[PORT] || downstream_clear[PORT]),
      .credit                 (credit),
      .bank_blocked           (bank_blocked),
      .enqueue                (enqueue_count[q]),
      .return_hit             (refill_return_valid && !refill_return_nack
                               && refill_return_queue == QUEUE_W'(q)),
      .return_nack            (refill_return_valid && refill_return_nack
                               && refill_return_queue == QUEUE_W'(q)),
      .return_descriptor      (refill_return_descriptor),
      .grant                  (grant[q]),
      .pick_refill            (pick_refill[q]),
      .other_refill           (other_refill[q]),
      .picked                 (pick_valid && pick_queue == QUEUE_W'(q)),
      .base_eligible          (base_eligible[q]),
      .need_refill            (need_refill[q]),
      .backlogged             (backlogged[q]),
      .head_reading           (head_reading[q]),
      .has_pending            (has_pending[q]),
      .empty_after_pick       (empty_after_pick[q]),
      .head_index             (head_index[q]),
      .cached                 (cached[q])
    );
  end

  // ---------------------------------------------------------------------------
  // Pick loop: one queue per port, then one port

  logic [PORTS-1:0]                  port_offer;
  logic [PORTS-1:0]                  port_waits;
  logic [PORTS-1:0]                  port_request;
  logic [PORTS-1:0][CLASSES-1:0]     port_choice;
  logic [PORTS-1:0]                  port_choice_strict;
  logic [PORTS-1:0]                  port_round;
  logic [PORTS-1:0]                  port_grant;
  logic                              grant_any;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic [CLASSES-1:0] candidate;

    assign candidate = base_eligible[p*CLASSES +: CLASSES]
                     & ~strict_barred
                     & {CLASSES{port_ok[p] && egress_ok}};

    // A deficit queue alone on its port needs no deficit to be served
    logic [CLASSES-1:0] waiting_deficit;
    logic [CLASSES-1:0] reading_deficit;
    logic               several;

    assign waiting_deficit = backlogged[p*CLASSES +: CLASSES] & ~class_strict;
    assign reading_deficit = waiting_deficit & head_reading[p*CLASSES +: CLASSES];
    assign several = (waiting_deficit & (waiting_deficit - 1'b1)) != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alone[p] <= 1'b0;
      end else begin
        alone[p] <= waiting_deficit != '0 && !several;
      end
    end

    mmu_port_picker u_port_picker (
      .candidate              (candidate),
      .strict                 (class_strict),
      .fit                    (fit[p*CLASSES +: CLASSES] | {CLASSES{alone[p]}}),
      .settling               (settling[p*CLASSES +: CLASSES]),
      .no_later               (no_later[p]),
      .credit_waiting         (|(reading_deficit & (fit[p*CLASSES +: CLASSES]
                                                    | charged[p*CLASSES +: CLASSES]
                                                    | settling[p*CLASSES +: CLASSES]))),
      .reading                (reading_deficit),
      .last_served            (last_served[p]),
      .request                (port_offer[p]),
      .request_waits          (port_waits[p]),
      .choice                 (port_choice[p]),
      .choice_strict          (port_choice_strict[p]),
      .round                  (port_round[p])
    );

    assign grant[p*CLASSES +: CLASSES] = port_grant[p] ? port_choice[p] : '0;
  end

  // A port's round waits only where the cycle serves another port or the
  // egress holds words enough to cover it
  for (genvar p = 0; p < PORTS; p++) begin : gen_port_wait
    logic [PORTS-1:0] others;

    assign others = port_offer & ~port_waits & ~(PORTS'(1) << p);
    assign port_request[p] = port_offer[p] && !(port_waits[p] && (egress_deep || others != '0));
  end

  // Round robin over ports after the last granted one
  always_comb begin
    port_grant = '0;
    for (int step = PORTS; step >= 1; step--) begin
      if (port_request[PORT_W'(32'(last_port) + step)]) begin
        port_grant = '0;
        port_grant[PORT_W'(32'(last_port) + step)] = 1'b1;
      end
    end
  end

  assign grant_any = |port_request;

  logic [PORTS-1:0][CLASS_W-1:0] choice_class;
  logic [PORT_W-1:0]             grant_port;
  logic [CLASS_W-1:0]            grant_class;

  always_comb begin
    choice_class = '0;
    grant_port = '0;
    grant_class = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        choice_class[p] = choice_class[p] | (port_choice[p][c] ? CLASS_W'(c) : '0);
      end
      grant_port = grant_port | (port_grant[p] ? PORT_W'(p) : '0);
      grant_class = grant_class | (port_grant[p] ? choice_class[p] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
      last_served <= '0;
    end else begin
      if (grant_any) begin
        last_port <= grant_port;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (port_grant[p] && !port_choice_strict[p]) begin
          last_served[p] <= choice_class[p];
        end
      end
    end
  end

  // Port limit on packets picked and not yet released
  for (genvar p = 0; p < PORTS; p++) begin : gen_port_limit
    logic [INDEX_W-1:0] outstanding;
    logic [INDEX_W-1:0] remaining;
    logic               released;

    assign released = free_valid && free_port == PORT_W'(p);
    assign remaining = outstanding - INDEX_W'(released);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= '0;
        port_ok[p] <= 1'b0;
      end else begin
        outstanding <= remaining + INDEX_W'(port_grant[p]);
        port_ok[p] <= port_grant[p] ? {1'b0, remaining} + 12'd1 < {1'b0, port_limit[p]}
                                    : remaining < port_limit[p];
      end
    end
  end

  // Lossless packets picked and not yet released, per port. A port held for
  // its credit exchange is idle once its held eligibility has reached the
  // pick and every such packet is back, so no lossless pick can follow.
  for (genvar p = 0; p < PORTS; p++) begin : gen_lossless_count
    logic [INDEX_W-1:0] lossless_outstanding;
    logic [1:0]         hold_seen;
    logic               lossless_picked;
    logic               lossless_freed;

    assign lossless_picked = pick_valid
                          && pick_queue[QUEUE_W-1:CLASS_W] == PORT_W'(p)
                          && 32'(pick_queue[CLASS_W-1:0]) < LOSSLESS_VCS;
    assign lossless_freed = free_valid
                         && free_port == PORT_W'(p)
                         && 32'(free_class) < LOSSLESS_VCS
                         && lossless_outstanding != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lossless_outstanding <= '0;
        hold_seen <= '0;
        lossless_idle[p] <= 1'b0;
      end else begin
        lossless_outstanding <= lossless_outstanding + INDEX_W'(lossless_picked) - INDEX_W'(lossless_freed);
        hold_seen <= {hold_seen[0], downstream_hold[p]};
        lossless_idle[p] <= downstream_hold[p] && hold_seen == 2'b11 && lossless_outstanding == '0;
      end
    end
  end

  // Egress slots, returned as dequeue transfers leave
  logic [SLOT_W-1:0] egress_slots;
  logic [SLOT_W-1:0] egress_slots_base;

  // Words in the egress that cover a cycle without a pick
  localparam int DEEP_WORDS = 3;

  assign egress_deep = 32'(egress_slots_base) <= EGRESS_SLOTS - DEEP_WORDS;

  assign egress_slots_base = egress_slots + SLOT_W'(egress_slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_slots <= SLOT_W'(EGRESS_SLOTS);
      egress_ok <= 1'b0;
    end else begin
      egress_slots <= egress_slots_base - SLOT_W'(grant_any);
      egress_ok <= grant_any ? egress_slots_base >= SLOT_W'(2) : egress_slots_base != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Refills: the picked queue's next head, or a queue that has none cached.
  // Each port's candidate is registered and the one read of the cycle is
  // chosen after the flops, which keeps the index mux out of the pick cycle.

  logic [PORTS-1:0][INDEX_W-1:0] port_next;
  logic [PORTS-1:0]              port_pending;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_next[p] = '0;
      port_pending[p] = 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        port_next[p] = port_next[p] | (port_choice[p][c] ? cached[p*CLASSES + c].next : '0);
        port_pending[p] = port_pending[p] | (port_choice[p][c] && has_pending[p*CLASSES + c]);
      end
    end
  end

  // Queues waiting for a first refill. One is offered per cycle, round robin,
  // and reads in the next cycle unless a pick takes that read slot. A queue
  // that has lost the slot for a while takes it from the pick of one cycle,
  // decided a cycle early, so no queue waits for ever. The queue so robbed
  // waits in turn, and under full load this repeats, so strict classes are
  // kept out of that cycle's pick and never are the ones left waiting.
  localparam int PATIENCE = 8;
  localparam int PATIENCE_W = $clog2(PATIENCE + 1);

  logic [QUEUES-1:0]      waiting;
  logic [QUEUE_W-1:0]     waiting_queue;
  logic [QUEUE_W-1:0]     last_waiting;
  logic                   waiting_any;
  logic                   offer_valid;
  logic [QUEUE_W-1:0]     offer_queue;
  logic [INDEX_W-1:0]     offer_index;
  logic                   offer_issued;
  logic [PATIENCE_W-1:0]  offer_lost;
  logic [PATIENCE_W-1:0]  offer_lost_next;
  logic                   offer_forced;
  logic                   offer_forced_next;

  // The queue whose read is issued is settled only in the next cycle. A first
  // refill does not look at blocked banks: it is rare, and a refused read is
  // repeated.
  for (genvar q = 0; q < QUEUES; q++) begin : gen_waiting
    assign waiting[q] = need_refill[q] && !(offer_issued && offer_queue == QUEUE_W'(q));
  end

  always_comb begin
    waiting_queue = '0;
    for (int step = QUEUES; step >= 1; step--) begin
      if (waiting[QUEUE_W'(32'(last_waiting) + step)]) begin
        waiting_queue = QUEUE_W'(32'(last_waiting) + step);
      end
    end
  end

  assign waiting_any = |waiting;
  assign pick_refill = offer_forced ? '0 : grant & has_pending;

  logic [PORTS-1:0]              refill_port;
  logic [PORTS-1:0][CLASS_W-1:0] refill_port_class;
  logic [PORTS-1:0][INDEX_W-1:0] refill_port_next;

  assign offer_issued = offer_valid && refill_port == '0;

  for (genvar q = 0; q < QUEUES; q++) begin : gen_other_refill
    assign other_refill[q] = offer_issued && offer_queue == QUEUE_W'(q);
  end

  always_comb begin
    if (offer_issued) begin
      offer_lost_next = '0;
    end else if (offer_valid && 32'(offer_lost) < PATIENCE) begin
      offer_lost_next = offer_lost + PATIENCE_W'(1);
    end else begin
      offer_lost_next = offer_lost;
    end
  end

  assign offer_forced_next = 32'(offer_lost_next) >= PATIENCE && waiting_any && !offer_forced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_lost <= '0;
      offer_forced <= 1'b0;
      strict_barred <= '0;
      refill_port <= '0;
      last_waiting <= '0;
    end else begin
      offer_valid <= waiting_any;
      offer_lost <= offer_lost_next;
      offer_forced <= offer_forced_next;
      strict_barred <= offer_forced_next ? class_strict : '0;
      refill_port <= offer_forced ? '0 : port_grant & port_pending;
      if (offer_issued) begin
        last_waiting <= offer_queue;
      end
    end
  end

  // The head index of a queue on offer holds still, so it is read after the flop
  assign offer_index = head_index[offer_queue];

  always_ff @(posedge clk) begin
    offer_queue <= waiting_queue;
    refill_port_class <= choice_class;
    refill_port_next <= port_next;
  end

  // The read of this cycle, to the registers beside the banks
  always_comb begin
    refill_valid = offer_issued || |refill_port;
    refill_queue = offer_issued ? offer_queue : '0;
    refill_index = offer_issued ? offer_index : '0;
    for (int p = 0; p < PORTS; p++) begin
      refill_queue = refill_queue | (refill_port[p] ? {PORT_W'(p), refill_port_class[p]} : '0);
      refill_index = refill_index | (refill_port[p] ? refill_port_next[p] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Picked descriptor to egress, the cycle after the pick

  logic               pick_clears;
  logic               clears_next;
  logic [CELLS_W-1:0] pick_cells;

  // A queue served alone, or emptied by the pick, keeps no deficit
  always_comb begin
    clears_next = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        clears_next = clears_next
                   | (port_grant[p] && port_choice[p][c]
                      && (alone[p] || (empty_after_pick[p*CLASSES + c] && enqueue_count[p*CLASSES + c] == '0)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    pick_queue <= {grant_port, grant_class};
    pick_clears <= clears_next;
    pick_round <= |(port_grant & port_round);
  end

  assign pick_cells = cells_of(cached[pick_queue].length);

  // The picked queue is charged in the cycle after the pick
  always_comb begin
    charged = '0;
    charged[pick_queue] = pick_valid;
  end

  // Queues with a head cached that their credit or a bank holds back
  logic [QUEUES-1:0] held;

  assign held = backlogged & ~head_reading & ~base_eligible;

  // Charge the picked packet to its queue's deficit, and start the rounds
  // of a round pick
  mmu_deficit u_deficit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .class_strict(class_strict),
    .quantum     (round_quantum),
    .pick_valid  (pick_valid),
    .pick_queue  (pick_queue),
    .pick_round  (pick_round),
    .pick_clears (pick_clears),
    .pick_length (cached[pick_queue].length),
    .held        (held),
    .fit         (fit),
    .settling    (settling),
    .no_later    (no_later)
  );

  always_comb begin
    pick_word.mark = 1'b0;
    pick_word.port = pick_queue[QUEUE_W-1:CLASS_W];
    pick_word.class_id = pick_queue[CLASS_W-1:0];
    pick_word.source_port = cached[pick_queue].source_port;
    pick_word.charge = cached[pick_queue].charge;
    pick_word.index = head_index[pick_queue];
    pick_word.length = cached[pick_queue].length;
    pick_word.pointer = cached[pick_queue].pointer;
    pick_word.tag = cached[pick_queue].tag;
  end

  // ---------------------------------------------------------------------------
  // Downstream credit G - S per lossless VC, spent at the pick

  // Register the spend first, decoded by VC, so the credit update starts from flops
  logic [VC_COUNT-1:0] spend_vc;
  logic [CELLS_W-1:0]  spend_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spend_vc <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < LOSSLESS_VCS; v++) begin
          spend_vc[p * LOSSLESS_VCS + v] <= pick_valid && pick_queue == QUEUE_W'(p * CLASSES + v);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    spend_size <= pick_cells;
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_credit_port
    for (genvar v = 0; v < LOSSLESS_VCS; v++) begin : gen_credit_vc
      localparam int VC = p * LOSSLESS_VCS + v;

      logic                spend;
      logic                total_here;
      logic                credit_enable;
      logic                credit_clk;
      logic [CREDIT_W-1:0] spent;
      logic [CREDIT_W-1:0] spent_plus;
      logic [CREDIT_W-1:0] offered;
      logic [CREDIT_W-1:0] offered_less;
      logic [CREDIT_W-1:0] available;
      logic [CREDIT_W-1:0] available_less;

      assign spend = spend_vc[VC];
      assign total_here = downstream_total_valid
                       && downstream_total_port == PORT_W'(p)
                       && downstream_total_vc == CLASS_W'(v);

      // Sums with and without this cycle's spend, selected late
      assign spent_plus = spent + CREDIT_W'(spend_size);
      assign offered_less = downstream_total - spent - CREDIT_W'(spend_size);
      assign available_less = available - CREDIT_W'(spend_size);

      // A total is kept only while G - S stays within 32,767
      assign offered = spend ? offered_less : downstream_total - spent;
      assign credit_enable = !rst_n || downstream_clear[p] || spend || total_here;

      mmu_clock_gate u_gate (
        .clk        (clk),
        .enable     (credit_enable),
        .test_enable(scan_en),
        .gated_clk  (credit_clk)
      );

      always_ff @(posedge credit_clk) begin
        if (!rst_n || downstream_clear[p]) begin
          spent <= '0;
          available <= '0;
        end else begin
          spent <= spend ? spent_plus : spent;
          if (total_here && !offered[CREDIT_W-1]) begin
            available <= offered;
          end else if (spend) begin
            available <= available_less;
          end
        end
      end

      assign downstream_credit[VC] = available;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0)
        else $error("scheduler: two grants");
      assert (!offer_issued || need_refill[offer_queue])
        else $error("scheduler: first refill of a queue that needs none");
    end
  end

endmodule
