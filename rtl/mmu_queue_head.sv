// Head cache and dequeue state of one queue

module mmu_queue_head
  import mmu_pkg::*;
#(
  parameter int QUEUE = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Settings and credit of this queue
  input  logic                         lossless,
  input  logic                         credit_hold,
  input  logic [CREDIT_W-1:0]          credit,
  input  logic [BANKS-1:0]             bank_blocked,

  // Written descriptors (0 to 2 a cycle) and refill returns
  input  logic [1:0]                   enqueue,
  input  logic                         return_hit,
  input  logic                         return_nack,
  // Mark, class and spare come from the queue or are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t                  return_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */

  // Decisions of the pick loop, and the pick of the cycle before
  input  logic                         grant,
  input  logic                         pick_refill,
  input  logic                         other_refill,
  input  logic                         picked,

  // Eligibility, registered
  output logic                         base_eligible,

  // State for refills, the deficit charge and the dequeue word
  output logic                         need_refill,
  output logic                         has_pending,
  output logic                         backlogged,
  output logic                         head_reading,
  output logic                         empty_after_pick,
  output logic [INDEX_W-1:0]           head_index,
  output descriptor_t                  cached
);

  logic                  cache_valid;
  logic                  refill_busy;
  logic                  retry;
  logic [INDEX_W-1:0]    pending;

  // ---------------------------------------------------------------------------
  // Head cache, written only by a refill return

  logic cache_clk;

  mmu_clock_gate u_cache_gate (
    .clk        (clk),
    .enable     (return_hit),
    .test_enable(scan_en),
    .gated_clk  (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cached.source_port <= return_descriptor.source_port;
    cached.charge <= return_descriptor.charge;
    cached.next <= return_descriptor.next;
    cached.length <= return_descriptor.length;
    cached.pointer <= return_descriptor.pointer;
    cached.tag <= return_descriptor.tag;
  end

  assign cached.mark = 1'b0;
  assign cached.class_id = CLASS_W'(QUEUE % CLASSES);
  assign cached.spare = '0;

  // ---------------------------------------------------------------------------
  // Eligibility of the next cycle, from the head that will be cached then

  logic [LENGTH_W-1:0]   length_next;
  logic [2:0]            next_bank;
  logic                  valid_next;
  logic                  credit_fits;
  logic                  bank_free;

  assign length_next = return_hit ? return_descriptor.length : cached.length;
  assign next_bank = return_hit ? return_descriptor.next[2:0] : cached.next[2:0];
  assign valid_next = return_hit || (cache_valid && !grant);

  // Credit in cells covers the head when 256 times the credit reaches its length
  logic [6:0] credit_cells;

  assign credit_cells = credit >= CREDIT_W'(64) ? 7'd64 : credit[6:0];
  assign credit_fits = !credit_hold && {credit_cells, 8'd0} >= 15'(length_next);
  assign bank_free = !bank_blocked[next_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_eligible <= 1'b0;
    end else begin
      base_eligible <= valid_next && bank_free && (credit_fits || !lossless);
    end
  end

  // ---------------------------------------------------------------------------
  // Packet count, refill state and head index

  logic               refill_issue;
  logic               pick_refilled;
  logic [INDEX_W-1:0] pending_kept;
  logic [INDEX_W-1:0] pending_taken;

  // The pick's refill is booked a cycle later, from a flop, to keep the
  // pick decision off the packet count
  assign refill_issue = pick_refilled || other_refill;
  assign pending_kept = pending + INDEX_W'(enqueue);
  assign pending_taken = pending_kept - INDEX_W'(1);
  assign has_pending = pending != '0;
  assign empty_after_pick = !has_pending && !refill_busy && !retry;
  assign backlogged = cache_valid || refill_busy || has_pending || retry;
  assign head_reading = !cache_valid && (refill_busy || has_pending || retry);

  // The head index moves the cycle after the pick, so the dequeue word can
  // still read it, and no first refill may start in that cycle
  assign need_refill = !cache_valid && !refill_busy && (has_pending || retry) && !picked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      refill_busy <= 1'b0;
      retry <= 1'b0;
      pending <= '0;
      pick_refilled <= 1'b0;
      head_index <= INDEX_W'(QUEUE);
    end else begin
      cache_valid <= valid_next;
      pick_refilled <= pick_refill;

      if (refill_issue) begin
        refill_busy <= 1'b1;
      end else if (return_hit || return_nack) begin
        refill_busy <= 1'b0;
      end

      // A refused read is repeated with the same index
      if (return_nack) begin
        retry <= 1'b1;
      end else if (other_refill) begin
        retry <= 1'b0;
      end

      // Both sums come from flops, the late refill decision only selects
      pending <= refill_issue && !retry ? pending_taken : pending_kept;

      if (picked) begin
        head_index <= cached.next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pick_refilled && other_refill))
        else $error("queue %0d: two refills", QUEUE);
      assert (!(refill_issue && refill_busy))
        else $error("queue %0d: refill while one is in flight", QUEUE);
      assert (!(return_hit && !refill_busy))
        else $error("queue %0d: return without a refill", QUEUE);
      assert (!grant || cache_valid)
        else $error("queue %0d: grant without a cached head", QUEUE);
    end
  end

endmodule
