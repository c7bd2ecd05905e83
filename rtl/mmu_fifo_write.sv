// Write half of an asynchronous FIFO

module mmu_fifo_write #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 23
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Cleared and idle while active is low
  input  logic                              active,
  input  logic                              push,
  input  logic [WIDTH-1:0]                  push_data,
  output logic                              full,

  // Pointers across the clock boundary
  output logic [$clog2(DEPTH):0]            write_gray,
  input  logic [$clog2(DEPTH):0]            read_gray,

  output logic [DEPTH-1:0][WIDTH-1:0]       memory
);

  localparam int ADDRESS_W = $clog2(DEPTH);
  localparam int POINTER_W = ADDRESS_W + 1;

  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] read_gray_sync;
  logic [POINTER_W-1:0] read_gray_seen;
  logic                 write_now;

  mmu_sync #(
    .WIDTH(POINTER_W)
  ) u_read_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (read_gray),
    .data_out(read_gray_sync)
  );

  // One more stage, so a stop seen through the reset or run synchronizer
  // always arrives before a pointer that the other domain cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  assign full = write_gray == {~read_gray_seen[POINTER_W-1:POINTER_W-2], read_gray_seen[POINTER_W-3:0]};
  assign write_now = active && push && !full;
  assign write_binary_next = write_binary + POINTER_W'(write_now);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    mmu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_now && write_binary[ADDRESS_W-1:0] == ADDRESS_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= push_data;
    end

    assign memory[i] = word;
  end

endmodule
