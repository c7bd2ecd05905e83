// Free list and free-index prefetch of one bank

module mmu_free_list #(
  parameter int PREFETCH_DEPTH = 4,
  parameter int POP_LEVEL = 2,
  parameter int FIRST_FRESH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Released index of this bank
  input  logic                                  release_valid,
  input  logic [7:0]                            release_address,

  // Allocation takes the oldest prefetched index
  input  logic                                  allocate,
  output logic [$clog2(PREFETCH_DEPTH+1)-1:0]   prefetch_count,
  output logic [7:0]                            prefetch_front,
  output logic                                  more_to_come,

  // Pop read of the list head, granted by the bank controller
  output logic                                  pop_request,
  output logic [7:0]                            pop_address,
  input  logic                                  pop_grant,
  input  logic                                  pop_return,
  input  logic [7:0]                            pop_next,

  // Link write of a released index onto the list
  output logic                                  link_valid,
  output logic [7:0]                            link_address,
  output logic [7:0]                            link_next
);

  localparam int COUNT_W = $clog2(PREFETCH_DEPTH + 1);

  // Fresh indices, list head and the pop in flight
  logic [7:0]         fresh;
  logic               fresh_done;
  logic [7:0]         list_head;
  logic [7:0]         list_count;
  logic               pop_busy;

  // Prefetch FIFO
  logic [PREFETCH_DEPTH-1:0][7:0] prefetch;
  logic [COUNT_W-1:0]             kept;
  logic [COUNT_W-1:0]             count_next;
  logic                           release_push;
  logic                           refill_push;
  logic [7:0]                     refill_address;
  logic                           fresh_push;

  // A release fills the prefetch slots that a pop in flight leaves, else it
  // is linked onto the list
  logic               room;

  assign room = 32'(prefetch_count) + 32'(pop_busy) < PREFETCH_DEPTH;
  assign release_push = release_valid && room;
  assign link_valid = release_valid && !room;
  assign link_address = release_address;
  assign link_next = list_head;

  // Fresh indices first, then pops of the list in idle bank cycles
  assign fresh_push = !fresh_done
                   && 32'(prefetch_count) + 32'(release_push) < PREFETCH_DEPTH;
  assign refill_push = fresh_push || pop_return;
  assign refill_address = pop_return ? list_head : fresh;

  // A pop starts with two slots to spare: one for the popped index and one
  // for a release in the cycle before it returns. Such a release then never
  // links, so the list head has one writer while the pop is in flight.
  assign pop_request = fresh_done
                    && list_count != '0
                    && !pop_busy
                    && 32'(prefetch_count) < POP_LEVEL;
  assign pop_address = list_head;

  assign more_to_come = !fresh_done || list_count != '0 || pop_busy;

  // Prefetch FIFO pointers
  assign kept = prefetch_count - COUNT_W'(allocate);
  assign count_next = kept + COUNT_W'(release_push) + COUNT_W'(refill_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      fresh <= 8'(FIRST_FRESH);
      fresh_done <= 1'b0;
      list_head <= '0;
      list_count <= '0;
      pop_busy <= 1'b0;
    end else begin
      prefetch_count <= count_next;

      if (fresh_push) begin
        fresh <= fresh + 8'd1;
        fresh_done <= fresh == 8'hff;
      end

      pop_busy <= pop_grant;

      // Link a release or take the popped link
      if (link_valid) begin
        list_head <= link_address;
        list_count <= list_count + 8'd1;
      end else if (pop_return) begin
        list_head <= pop_next;
        list_count <= list_count - 8'd1;
      end
    end
  end

  // Prefetch entries shift toward 0 on an allocation
  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : gen_prefetch
    logic       shift_in;
    logic       first_push;
    logic       second_push;
    logic       entry_enable;
    logic       entry_clk;
    logic [7:0] entry_next;
    logic [7:0] entry_data;

    assign shift_in = allocate && COUNT_W'(i) < kept;
    assign first_push = (release_push || refill_push) && COUNT_W'(i) == kept;
    assign second_push = release_push && refill_push && COUNT_W'(i) == kept + COUNT_W'(1);
    assign entry_enable = shift_in || first_push || second_push;

    always_comb begin
      if (first_push && release_push) begin
        entry_next = release_address;
      end else if (first_push || second_push) begin
        entry_next = refill_address;
      end else if (i + 1 < PREFETCH_DEPTH) begin
        entry_next = prefetch[(i + 1) % PREFETCH_DEPTH];
      end else begin
        entry_next = prefetch[i];
      end
    end

    mmu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= entry_next;
    end

    assign prefetch[i] = entry_data;
  end

  assign prefetch_front = prefetch[0];

  // Hazards of the list head
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(link_valid && (pop_busy || pop_grant)))
        else $error("free list: link while a pop is in flight");
      assert (!allocate || prefetch_count != '0)
        else $error("free list: allocation from empty prefetch");
      assert (32'(count_next) <= PREFETCH_DEPTH)
        else $error("free list: prefetch overflow");
    end
  end

endmodule
