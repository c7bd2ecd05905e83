// Per-queue byte counters

module mmu_statistics
  import mmu_pkg::*;
#(
  parameter int PENDING_W = 25
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Increments
  input  logic                      update_valid,
  input  logic [QUEUE_W-1:0]        update_queue,
  input  logic [LENGTH_W-1:0]       update_bytes,

  // Configuration reads, answered two edges later
  input  logic                      read_valid,
  input  logic [QUEUE_W-1:0]        read_queue,
  input  logic                      read_high,
  output logic [COUNTER_HALF_W-1:0] read_data
);

  // Pending increments per queue
  logic [QUEUES-1:0]                pending_flag;
  logic [QUEUES-1:0][PENDING_W-1:0] pending;

  // Pipeline registers
  logic                             stage_rmw;
  logic                             stage_read;
  logic                             stage_high;
  logic [QUEUE_W-1:0]               stage_queue;
  logic [PENDING_W:0]               stage_increment;
  logic                             stage_hit_sum;
  logic                             stage_hit_written;
  logic                             stage_word_valid;
  logic                             sum_valid;
  logic [QUEUE_W-1:0]               sum_queue;
  logic [COUNTER_W-1:0]             sum_value;
  logic [COUNTER_W-1:0]             written_value;
  logic [QUEUES-1:0]                word_valid;
  logic [COUNTER_HALF_W-1:0]        high_latch;
  logic [COUNTER_W-1:0]             memory_data;

  // ---------------------------------------------------------------------------
  // Slot choice: a low-half read, else an update, else a pending drain

  logic [QUEUE_W-1:0] drain_pointer;
  logic [QUEUE_W-1:0] drain_queue;
  logic               drain_candidate;
  logic               drain_valid;
  logic [QUEUE_W-1:0] drain_next;
  logic [QUEUES-1:0]  rotated_flags;
  logic [QUEUE_W-1:0] rotated_first;

  // Pick the first flagged queue at or after the pointer, a cycle ahead,
  // passing over the current choice, which may drain in this cycle
  logic [QUEUES-1:0]  other_flags;

  assign other_flags = pending_flag & ~(drain_candidate ? QUEUES'(1) << drain_queue : '0);
  assign rotated_flags = QUEUES'({other_flags, other_flags} >> drain_pointer);

  always_comb begin
    rotated_first = '0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      if (rotated_flags[q]) begin
        rotated_first = QUEUE_W'(q);
      end
    end
  end

  assign drain_next = rotated_first + drain_pointer;

  // Check the choice against the current flag, which a merge may have cleared
  assign drain_valid = drain_candidate && pending_flag[drain_queue];

  logic                 read_low;
  logic                 rmw_issue;
  logic                 displace;
  logic [QUEUE_W-1:0]   rmw_queue;
  logic [QUEUE_W-1:0]   slot_queue;
  logic [PENDING_W-1:0] pending_selected;
  logic [PENDING_W:0]   pending_sum;

  assign read_low = read_valid && !read_high;
  assign rmw_issue = !read_low && (update_valid || drain_valid);
  assign displace = read_low && update_valid;
  assign rmw_queue = update_valid ? update_queue : drain_queue;
  assign slot_queue = read_low ? read_queue : rmw_queue;

  // Merge the queue's pending bytes into its update
  assign pending_selected = pending_flag[rmw_queue] ? pending[rmw_queue] : '0;
  assign pending_sum = (PENDING_W + 1)'(pending_selected)
                     + (update_valid ? (PENDING_W + 1)'(update_bytes) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pointer <= '0;
      drain_candidate <= 1'b0;
      drain_queue <= '0;
    end else begin
      if (rmw_issue && !update_valid) begin
        drain_pointer <= drain_queue + QUEUE_W'(1);
      end
      drain_candidate <= |other_flags;
      drain_queue <= drain_next;
    end
  end

  // Pending entries, each behind its own clock gate
  for (genvar q = 0; q < QUEUES; q++) begin : g_pending
    logic                 entry_enable;
    logic                 entry_clk;
    logic                 flag_entry;
    logic [PENDING_W-1:0] pending_entry;

    assign entry_enable = !rst_n
                       || (displace && update_queue == QUEUE_W'(q))
                       || (rmw_issue && rmw_queue == QUEUE_W'(q));

    mmu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        flag_entry <= 1'b0;
      end else begin
        flag_entry <= displace;
      end
    end

    // Load the sum on every gated edge, since a cleared flag masks it
    always_ff @(posedge entry_clk) begin
      pending_entry <= pending_sum[PENDING_W-1:0];
    end

    assign pending_flag[q] = flag_entry;
    assign pending[q] = pending_entry;
  end

  // ---------------------------------------------------------------------------
  // Counter memory

  mmu_sram_2p_32x46 u_memory (
    .clk          (clk),
    .read_enable  (read_low || rmw_issue),
    .read_address (slot_queue),
    .read_data    (memory_data),
    .write_enable (sum_valid),
    .write_address(sum_queue),
    .write_data   (sum_value)
  );

  // ---------------------------------------------------------------------------
  // Word out of the memory

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_rmw <= 1'b0;
      stage_read <= 1'b0;
      stage_high <= 1'b0;
      stage_queue <= '0;
      stage_increment <= '0;
      stage_hit_sum <= 1'b0;
      stage_hit_written <= 1'b0;
      stage_word_valid <= 1'b0;
    end else begin
      stage_rmw <= rmw_issue;
      stage_read <= read_low;
      stage_high <= read_valid && read_high;
      stage_queue <= slot_queue;
      stage_increment <= pending_sum;
      stage_hit_sum <= stage_rmw && stage_queue == slot_queue;
      stage_hit_written <= sum_valid && sum_queue == slot_queue;
      stage_word_valid <= word_valid[slot_queue];
    end
  end

  // Forward the two writes that the memory read missed
  logic [COUNTER_W-1:0] base;
  logic [PENDING_W:0]   addend;
  logic [COUNTER_W-1:0] total;

  always_comb begin
    if (stage_hit_sum) begin
      base = sum_value;
    end else if (stage_hit_written) begin
      base = written_value;
    end else if (stage_word_valid) begin
      base = memory_data;
    end else begin
      base = '0;
    end
  end

  // Add the pending bytes into a read, the increment into an update
  assign addend = stage_read
                ? (pending_flag[stage_queue] ? (PENDING_W + 1)'(pending[stage_queue]) : '0)
                : stage_increment;
  assign total = base + COUNTER_W'(addend);

  // ---------------------------------------------------------------------------
  // Write back, and keep the written word a cycle longer for forwarding

  logic sum_clk;
  logic written_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      word_valid <= '0;
    end else begin
      sum_valid <= stage_rmw;
      if (sum_valid) begin
        word_valid[sum_queue] <= 1'b1;
      end
    end
  end

  mmu_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (stage_rmw),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_queue <= stage_queue;
    sum_value <= total;
  end

  mmu_clock_gate u_written_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clk  (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_value <= sum_value;
  end

  // ---------------------------------------------------------------------------
  // Answer reads, latching the high half on a low-half read

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
      high_latch <= '0;
    end else if (stage_read) begin
      read_data <= total[COUNTER_HALF_W-1:0];
      high_latch <= total[COUNTER_W-1:COUNTER_HALF_W];
    end else if (stage_high) begin
      read_data <= high_latch;
    end
  end

endmodule
