// Dequeue and release ports

module mmu_egress
  import mmu_pkg::*;
#(
  parameter int SKID_DEPTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Pins
  output logic                  deq_valid,
  input  logic                  deq_ready,
  output logic [63:0]           deq_data,
  input  logic                  rel_valid,
  input  logic [31:0]           rel_data,

  // Picked descriptors and returned slots
  input  logic                  pick_valid,
  input  deq_word_t             pick_word,
  output logic                  egress_slot_free,

  // Notices to the west
  output logic                  deq_notice_valid,
  output logic [QUEUE_W-1:0]    deq_notice_queue,
  output logic [CELLS_W-1:0]    deq_notice_cells,
  output logic [LENGTH_W-1:0]   deq_notice_length,
  output logic                  rel_notice_valid,
  output logic [PORT_W-1:0]     rel_notice_source_port,
  output logic [CLASS_W-1:0]    rel_notice_class,
  output logic [1:0]            rel_notice_charge,
  output logic [CELLS_W-1:0]    rel_notice_cells,

  // Freed descriptors to the store and the scheduler
  output logic                  free_valid,
  output logic [INDEX_W-1:0]    free_index,
  output logic [PORT_W-1:0]     free_port,

  output logic [15:0]           stale_releases
);

  localparam int SKID_W = $clog2(SKID_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Dequeue output register and skid buffer

  logic               out_valid;
  deq_word_t          out_word;
  logic               out_free;
  logic               transfer;
  logic [SKID_W-1:0]  skid_count;
  logic [SKID_W-1:0]  skid_kept;
  logic               skid_pop;
  logic               skid_push;
  deq_word_t [SKID_DEPTH-1:0] skid;

  // deq_ready only steers the output register, the skid buffer and one capture flop
  assign transfer = out_valid && deq_ready;
  assign out_free = !out_valid || deq_ready;
  assign skid_pop = out_free && skid_count != '0;
  assign skid_push = pick_valid && (skid_count != '0 || !out_free);
  assign skid_kept = skid_count - SKID_W'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= '0;
    end else begin
      if (out_free) begin
        out_valid <= skid_count != '0 || pick_valid;
      end
      skid_count <= skid_kept + SKID_W'(skid_push);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_word <= skid_count != '0 ? skid[0] : pick_word;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_skid
    logic      shift_in;
    logic      push_here;
    logic      entry_clk;
    deq_word_t entry_next;
    deq_word_t entry_data;

    assign shift_in = skid_pop && SKID_W'(i) < skid_kept;
    assign push_here = skid_push && SKID_W'(i) == skid_kept;

    always_comb begin
      if (push_here) begin
        entry_next = pick_word;
      end else if (i + 1 < SKID_DEPTH) begin
        entry_next = skid[(i + 1) % SKID_DEPTH];
      end else begin
        entry_next = skid[i];
      end
    end

    mmu_clock_gate u_gate (
      .clk        (clk),
      .enable     (shift_in || push_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= entry_next;
    end

    assign skid[i] = entry_data;
  end

  // The valid output falls with the reset, not at the next edge
  assign deq_valid = out_valid && rst_n;
  assign deq_data = out_word;

  // ---------------------------------------------------------------------------
  // Transfers, seen at e+1 and noticed at e+1 and e+2

  logic               transferred;
  logic [QUEUE_W-1:0] transferred_queue;
  logic [LENGTH_W-1:0] transferred_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transferred <= 1'b0;
      egress_slot_free <= 1'b0;
      deq_notice_valid <= 1'b0;
    end else begin
      transferred <= transfer;
      egress_slot_free <= transfer;
      deq_notice_valid <= transferred;
    end
  end

  always_ff @(posedge clk) begin
    transferred_queue <= {out_word.port, out_word.class_id};
    transferred_length <= out_word.length;
    deq_notice_queue <= transferred_queue;
    deq_notice_length <= transferred_length;
    deq_notice_cells <= cells_of(transferred_length);
  end

  // ---------------------------------------------------------------------------
  // Release input register and validity check

  logic       release_taken;
  logic       release_before;
  logic       reset_tail;
  // The spare bits of a release are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  rel_word_t  release_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // The release register runs through reset, because a release at the first
  // edge after the reset pin rises is a transfer while the synchronized reset
  // still holds for one more edge. Both releases of those two edges are
  // stale, as nothing is outstanding, and are counted in the first cycle.
  always_ff @(posedge clk) begin
    release_taken <= rel_valid;
    release_before <= release_taken;
    release_word <= rel_data;
    reset_tail <= !rst_n;
  end

  // A release is valid while its port has more transfers than valid releases
  logic [PORTS-1:0][INDEX_W-1:0] outstanding;
  logic                          release_ok;
  logic                          release_stale;

  assign release_ok = release_taken && outstanding[release_word.port] != '0;
  assign release_stale = release_taken && !release_ok;

  for (genvar p = 0; p < PORTS; p++) begin : gen_outstanding
    logic sent;
    logic returned;

    assign sent = transferred && transferred_queue[QUEUE_W-1:CLASS_W] == PORT_W'(p);
    assign returned = release_ok && release_word.port == PORT_W'(p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[p] <= '0;
      end else begin
        outstanding[p] <= outstanding[p] + INDEX_W'(sent) - INDEX_W'(returned);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_notice_valid <= 1'b0;
      free_valid <= 1'b0;
      stale_releases <= '0;
    end else begin
      rel_notice_valid <= release_ok;
      free_valid <= release_ok;
      if (reset_tail) begin
        stale_releases <= 16'(release_stale) + 16'(release_before);
      end else if (release_stale && stale_releases != '1) begin
        stale_releases <= stale_releases + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rel_notice_source_port <= release_word.source_port;
    rel_notice_class <= release_word.class_id;
    rel_notice_charge <= release_word.charge;
    rel_notice_cells <= release_word.cells;
    free_index <= release_word.index;
    free_port <= release_word.port;
  end

endmodule
