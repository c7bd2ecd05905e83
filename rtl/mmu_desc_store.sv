// Descriptor store

module mmu_desc_store
  import mmu_pkg::*;
#(
  parameter int POST_DEPTH = 8,
  parameter int POST_LEVEL = 2,
  parameter int PREFETCH_LOW = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Admitted packets from the west
  input  logic                  enq_post_valid,
  input  logic [QUEUE_W-1:0]    enq_post_queue,
  // Class, mark and spare are not stored: the queue gives the class
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t           enq_post_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  store_stall,

  // Written descriptors in queue order, the first before the second
  output logic [1:0]            enqueue_valid,
  output logic [1:0][QUEUE_W-1:0] enqueue_queue,

  // Refill reads for the head cache
  input  logic                  refill_valid,
  input  logic [QUEUE_W-1:0]    refill_queue,
  input  logic [INDEX_W-1:0]    refill_index,
  output logic                  refill_return_valid,
  output logic                  refill_return_nack,
  output logic [QUEUE_W-1:0]    refill_return_queue,
  output descriptor_t           refill_return_descriptor,
  output logic [BANKS-1:0]      bank_blocked,

  // Released descriptors
  input  logic                  free_valid,
  input  logic [INDEX_W-1:0]    free_index
);

  localparam int DATA_W = 58;
  localparam int POST_W = 3 + 8 + DATA_W + QUEUE_W;
  localparam int POST_COUNT_W = $clog2(POST_DEPTH + 1);

  // Per-bank state seen by the post stage
  logic [BANKS-1:0][2:0]        prefetch_count;
  logic [BANKS-1:0][7:0]        prefetch_front;
  logic [BANKS-1:0]             more_to_come;
  logic [BANKS-1:0]             allocate;
  logic [BANKS-1:0][2:0]        write_count;
  logic [BANKS-1:0]             post_push;

  // ---------------------------------------------------------------------------
  // Allocation and tails

  logic [QUEUES-1:0][INDEX_W-1:0] tail;
  logic [INDEX_W-1:0]             tail_now;
  logic [2:0]                     tail_bank;
  logic [2:0]                     allocate_bank;
  logic                           allocate_found;
  logic [INDEX_W-1:0]             placeholder;

  assign tail_now = tail[enq_post_queue];
  assign tail_bank = tail_now[2:0];

  // Take the bank after the tail's bank, or the next one with a free index
  always_comb begin
    allocate_found = 1'b0;
    allocate_bank = tail_bank + 3'd1;
    for (int step = BANKS; step >= 1; step--) begin
      if (prefetch_count[3'(32'(tail_bank) + step)] != '0) begin
        allocate_found = 1'b1;
        allocate_bank = 3'(32'(tail_bank) + step);
      end
    end
  end

  assign placeholder = {prefetch_front[allocate_bank], allocate_bank};

  for (genvar b = 0; b < BANKS; b++) begin : gen_allocate
    assign allocate[b] = enq_post_valid && allocate_bank == 3'(b);
  end

  for (genvar q = 0; q < QUEUES; q++) begin : gen_tail
    logic               tail_enable;
    logic               tail_clk;
    logic [INDEX_W-1:0] tail_entry;

    assign tail_enable = !rst_n || (enq_post_valid && enq_post_queue == QUEUE_W'(q));

    mmu_clock_gate u_gate (
      .clk        (clk),
      .enable     (tail_enable),
      .test_enable(scan_en),
      .gated_clk  (tail_clk)
    );

    // Queue q starts with placeholder q
    always_ff @(posedge tail_clk) begin
      if (!rst_n) begin
        tail_entry <= INDEX_W'(q);
      end else begin
        tail_entry <= placeholder;
      end
    end

    assign tail[q] = tail_entry;
  end

  // ---------------------------------------------------------------------------
  // Post stage: the write into the old tail, linked to the new placeholder

  logic                post_valid;
  logic [2:0]          post_bank;
  logic [7:0]          post_address;
  logic [DATA_W-1:0]   post_data;
  logic [QUEUE_W-1:0]  post_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= enq_post_valid;
    end
  end

  always_ff @(posedge clk) begin
    post_bank <= tail_bank;
    post_address <= tail_now[10:3];
    post_queue <= enq_post_queue;
    post_data <= {enq_post_descriptor.source_port,
                  enq_post_descriptor.charge,
                  placeholder,
                  enq_post_descriptor.length,
                  enq_post_descriptor.pointer,
                  enq_post_descriptor.tag};
  end

  // Writes wait in order while their bank's queue is too full, and up to two
  // leave a cycle, so a backlog drains while posts keep arriving
  logic [POST_W-1:0]       post_entry;
  logic [1:0]              waiting_pop;
  logic                    waiting_push;
  logic [1:0][POST_W-1:0]  waiting_head;
  logic [POST_COUNT_W-1:0] waiting_count;
  logic [POST_COUNT_W-1:0] waiting_count_next;
  logic [1:0]              offer_valid;
  logic [1:0][POST_W-1:0]  offer;
  logic [1:0][2:0]         offer_bank;
  logic [1:0][7:0]         offer_address;
  logic [1:0][DATA_W-1:0]  offer_data;
  logic [1:0][QUEUE_W-1:0] offer_queue;
  logic [1:0]              offer_room;
  logic [1:0]              offer_taken;

  assign post_entry = {post_bank, post_address, post_data, post_queue};

  // The two oldest writes, from the waiting queue first
  assign offer_valid[0] = waiting_count != '0 || post_valid;
  assign offer[0] = waiting_count != '0 ? waiting_head[0] : post_entry;
  assign offer_valid[1] = 32'(waiting_count) >= 2 || (waiting_count != '0 && post_valid);
  assign offer[1] = 32'(waiting_count) >= 2 ? waiting_head[1] : post_entry;

  for (genvar k = 0; k < 2; k++) begin : gen_offer
    assign {offer_bank[k], offer_address[k], offer_data[k], offer_queue[k]} = offer[k];
    assign offer_room[k] = 32'(write_count[offer_bank[k]]) <= POST_LEVEL;
  end

  assign offer_taken[0] = offer_valid[0] && offer_room[0];
  assign offer_taken[1] = offer_taken[0] && offer_valid[1] && offer_room[1]
                       && offer_bank[1] != offer_bank[0];

  // Count the taken writes that came from the waiting queue
  always_comb begin
    waiting_pop = '0;
    if (32'(waiting_count) >= 2) begin
      waiting_pop = {offer_taken[1], offer_taken[0]};
    end else if (waiting_count != '0) begin
      waiting_pop = {1'b0, offer_taken[0]};
    end
  end

  assign waiting_push = post_valid && !(waiting_count == '0 && offer_taken[0])
                                   && !(32'(waiting_count) == 1 && offer_taken[1]);

  mmu_post_queue #(
    .DEPTH(POST_DEPTH),
    .WIDTH(POST_W)
  ) u_post_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (waiting_push),
    .push_data (post_entry),
    .pop       (waiting_pop),
    .head_data (waiting_head),
    .count     (waiting_count),
    .count_next(waiting_count_next)
  );

  // Route each taken write to its bank
  logic [BANKS-1:0][7:0]        push_address;
  logic [BANKS-1:0][DATA_W-1:0] push_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_post_push
    logic first_here;
    logic second_here;

    assign first_here = offer_taken[0] && offer_bank[0] == 3'(b);
    assign second_here = offer_taken[1] && offer_bank[1] == 3'(b);
    assign post_push[b] = first_here || second_here;
    assign push_address[b] = first_here ? offer_address[0] : offer_address[1];
    assign push_data[b] = first_here ? offer_data[0] : offer_data[1];
  end

  // Tell the scheduler once the write is in its bank queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid <= '0;
    end else begin
      enqueue_valid <= offer_taken;
    end
  end

  always_ff @(posedge clk) begin
    enqueue_queue <= offer_queue;
  end

  // ---------------------------------------------------------------------------
  // Stall: room for the posts already in flight

  logic [5:0] prefetch_total;

  always_comb begin
    prefetch_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      prefetch_total = prefetch_total + 6'(prefetch_count[b]);
    end
  end

  // A bank keeps its free-list entries back until its prefetch falls below
  // the pop level, so near exhaustion the prefetch can stop short of the mark
  // and wait for allocations that the stall itself holds off. Once the stall
  // has held for a while with no post and no prefetch progress, it lifts for
  // one cycle, which lets exactly one request in against an index that is
  // already prefetched.
  localparam int QUIET_CYCLES = 8;
  localparam int QUIET_W = $clog2(QUIET_CYCLES + 1);

  logic               short_of_indices;
  logic               quiet;
  logic               let_one_in;
  logic [QUIET_W-1:0] quiet_count;
  logic [5:0]         prefetch_total_seen;

  assign short_of_indices = 32'(prefetch_total) < PREFETCH_LOW && |more_to_come;
  assign quiet = store_stall
              && short_of_indices
              && !enq_post_valid
              && !post_valid
              && prefetch_total == prefetch_total_seen
              && prefetch_total != '0;
  assign let_one_in = 32'(quiet_count) == QUIET_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      prefetch_total_seen <= '0;
    end else begin
      prefetch_total_seen <= prefetch_total;
      if (quiet && !let_one_in) begin
        quiet_count <= quiet_count + QUIET_W'(1);
      end else begin
        quiet_count <= '0;
      end
    end
  end

  // Up to six more posts arrive once the stall is set: five in the enqueue pipeline and one
  // in the post stage. A bank held at its write queue's high-water mark stops the queue's
  // head, so the stall is set at two waiting entries to keep the eight places enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_stall <= 1'b1;
    end else begin
      store_stall <= 32'(waiting_count_next) > POST_DEPTH - 7
                  || (short_of_indices && !let_one_in);
    end
  end

  // ---------------------------------------------------------------------------
  // Banks

  logic [BANKS-1:0]                  return_valid;
  logic [BANKS-1:0]                  return_nack;
  logic [BANKS-1:0][QUEUE_W-1:0]     return_queue;
  logic [BANKS-1:0][DATA_W-1:0]      return_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;

    mmu_bank_ctrl #(
      .BANK  (b),
      .DATA_W(DATA_W)
    ) u_bank_ctrl (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .read_valid_in     (refill_valid && refill_index[2:0] == 3'(b)),
      .read_address_in   (refill_index[10:3]),
      .read_queue_in     (refill_queue),
      .release_valid_in  (free_valid && free_index[2:0] == 3'(b)),
      .release_address_in(free_index[10:3]),
      .post_valid        (post_push[b]),
      .post_address      (push_address[b]),
      .post_data         (push_data[b]),
      .allocate          (allocate[b]),
      .prefetch_count    (prefetch_count[b]),
      .prefetch_front    (prefetch_front[b]),
      .more_to_come      (more_to_come[b]),
      .return_valid      (return_valid[b]),
      .return_nack       (return_nack[b]),
      .return_queue      (return_queue[b]),
      .return_data       (return_data[b]),
      .write_count       (write_count[b]),
      .blocked           (bank_blocked[b]),
      .sram_enable       (sram_enable),
      .sram_write        (sram_write),
      .sram_address      (sram_address),
      .sram_write_data   (sram_write_data),
      .sram_read_data    (sram_read_data)
    );

    mmu_sram_sp_256x64 u_sram (
      .clk       (clk),
      .enable    (sram_enable),
      .write     (sram_write),
      .address   (sram_address),
      .write_data(sram_write_data),
      .read_data (sram_read_data)
    );
  end

  // Gather the one refill return of the cycle
  logic [DATA_W-1:0] gathered_data;

  always_comb begin
    refill_return_valid = 1'b0;
    refill_return_nack = 1'b0;
    refill_return_queue = '0;
    gathered_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      refill_return_valid = refill_return_valid | return_valid[b];
      refill_return_nack = refill_return_nack | return_nack[b];
      refill_return_queue = refill_return_queue | (return_valid[b] ? return_queue[b] : '0);
      gathered_data = gathered_data | (return_valid[b] ? return_data[b] : '0);
    end
  end

  always_comb begin
    refill_return_descriptor = '0;
    {refill_return_descriptor.source_port,
     refill_return_descriptor.charge,
     refill_return_descriptor.next,
     refill_return_descriptor.length,
     refill_return_descriptor.pointer,
     refill_return_descriptor.tag} = gathered_data;
  end

  // One post a cycle always finds a free index
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!enq_post_valid || allocate_found)
        else $error("descriptor store: no free index for a post");
      assert ((return_valid & (return_valid - 1'b1)) == '0)
        else $error("descriptor store: two refill returns in one cycle");
    end
  end

endmodule
