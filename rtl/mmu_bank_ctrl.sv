// Descriptor bank controller

module mmu_bank_ctrl
  import mmu_pkg::*;
#(
  parameter int BANK = 0,
  parameter int WRITE_DEPTH = 4,
  parameter int BLOCK_LEVEL = 3,
  parameter int URGENT_LEVEL = 3,
  parameter int DATA_W = 58
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Refill read from the scheduler, registered here
  input  logic                             read_valid_in,
  input  logic [7:0]                       read_address_in,
  input  logic [QUEUE_W-1:0]               read_queue_in,

  // Release from egress, registered here
  input  logic                             release_valid_in,
  input  logic [7:0]                       release_address_in,

  // Enqueue write from the post stage
  input  logic                             post_valid,
  input  logic [7:0]                       post_address,
  input  logic [DATA_W-1:0]                post_data,

  // Allocation of a prefetched index
  input  logic                             allocate,
  output logic [2:0]                       prefetch_count,
  output logic [7:0]                       prefetch_front,
  output logic                             more_to_come,

  // Refill return, one cycle after the bank read
  output logic                             return_valid,
  output logic                             return_nack,
  output logic [QUEUE_W-1:0]               return_queue,
  output logic [DATA_W-1:0]                return_data,

  output logic [$clog2(WRITE_DEPTH+1)-1:0] write_count,
  output logic                             blocked,

  // Bank macro
  output logic                             sram_enable,
  output logic                             sram_write,
  output logic [7:0]                       sram_address,
  output logic [63:0]                      sram_write_data,
  // Mark, class and spare bits are written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                      sram_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Input registers beside the bank
  logic               read_valid;
  logic [7:0]         read_address;
  logic [QUEUE_W-1:0] read_queue;
  logic               release_valid;
  logic [7:0]         release_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= read_valid_in;
      release_valid <= release_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_address_in;
    read_queue <= read_queue_in;
    release_address <= release_address_in;
  end

  // Free list and prefetch
  logic       pop_request;
  logic [7:0] pop_address;
  logic       pop_grant;
  logic       pop_return;
  logic       link_valid;
  logic [7:0] link_address;
  logic [7:0] link_next;

  mmu_free_list u_free_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .release_valid  (release_valid),
    .release_address(release_address),
    .allocate       (allocate),
    .prefetch_count (prefetch_count),
    .prefetch_front (prefetch_front),
    .more_to_come   (more_to_come),
    .pop_request    (pop_request),
    .pop_address    (pop_address),
    .pop_grant      (pop_grant),
    .pop_return     (pop_return),
    .pop_next       (return_data[DATA_W-5 -: 8]),
    .link_valid     (link_valid),
    .link_address   (link_address),
    .link_next      (link_next)
  );

  // Posted writes
  logic               write_pop;
  logic               write_head_valid;
  logic [7:0]         write_head_address;
  logic [DATA_W-1:0]  write_head_data;
  logic [7:0]         lookup_address;
  logic               lookup_hit;
  logic [$clog2(WRITE_DEPTH)-1:0] lookup_entry;
  logic [$clog2(WRITE_DEPTH)-1:0] forward_entry;
  logic [DATA_W-1:0]  forward_data;
  logic [DATA_W-1:0]  link_data;

  // A link word carries only the next index
  assign link_data = {4'd0, link_next, 3'(BANK), (DATA_W - 15)'(0)};

  mmu_write_queue #(
    .DEPTH    (WRITE_DEPTH),
    .ADDRESS_W(8),
    .DATA_W   (DATA_W)
  ) u_write_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .post_valid    (post_valid),
    .post_address  (post_address),
    .post_data     (post_data),
    .link_valid    (link_valid),
    .link_address  (link_address),
    .link_data     (link_data),
    .pop           (write_pop),
    .head_valid    (write_head_valid),
    .head_address  (write_head_address),
    .head_data     (write_head_data),
    .lookup_address(lookup_address),
    .lookup_hit    (lookup_hit),
    .lookup_entry  (lookup_entry),
    .forward_entry (forward_entry),
    .forward_data  (forward_data),
    .count         (write_count)
  );

  // Reads go first unless the write queue is close to full
  logic urgent;
  logic read_now;
  logic nack_now;

  assign urgent = 32'(write_count) >= URGENT_LEVEL;
  assign read_now = read_valid && !urgent;
  assign nack_now = read_valid && urgent;
  assign pop_grant = !read_valid && !urgent && pop_request;
  assign write_pop = write_head_valid && !read_now && !pop_grant;
  assign lookup_address = read_valid ? read_address : pop_address;

  assign blocked = 32'(write_count) >= BLOCK_LEVEL;

  // Bank access
  descriptor_t write_word;

  always_comb begin
    write_word = '0;
    {write_word.source_port,
     write_word.charge,
     write_word.next,
     write_word.length,
     write_word.pointer,
     write_word.tag} = write_head_data;
  end

  assign sram_enable = read_now || pop_grant || write_pop;
  assign sram_write = write_pop;
  assign sram_address = write_pop ? write_head_address : lookup_address;
  assign sram_write_data = write_word;

  // Return stage: bank data or the forwarded queued write. The entry found
  // stays in place for the return cycle, because a read cycle pops nothing
  // and pushes land behind it, so only its position is kept.
  logic              return_pop;
  logic              forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_nack <= 1'b0;
      return_pop <= 1'b0;
    end else begin
      return_valid <= read_valid;
      return_nack <= nack_now;
      return_pop <= pop_grant;
    end
  end

  always_ff @(posedge clk) begin
    return_queue <= read_queue;
    forward <= lookup_hit;
    forward_entry <= lookup_entry;
  end

  // Stored fields of the word: source port to next, length and pointer, tag
  assign return_data = forward ? forward_data : {sram_read_data[62:48],
                                                 sram_read_data[44:15],
                                                 sram_read_data[12:0]};
  assign pop_return = return_pop;

  // A read and a pop never meet in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop_grant && read_valid))
        else $error("bank %0d: pop granted with a read", BANK);
    end
  end

endmodule
