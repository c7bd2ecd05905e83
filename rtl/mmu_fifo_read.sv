// Read half of an asynchronous FIFO

module mmu_fifo_read #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 23
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Cleared and idle while active is low
  input  logic                              active,

  // Pointers across the clock boundary
  input  logic [$clog2(DEPTH):0]            write_gray,
  output logic [$clog2(DEPTH):0]            read_gray,

  // Words of the write half, taken one per cycle
  input  logic [DEPTH-1:0][WIDTH-1:0]       memory,
  output logic                              out_valid,
  output logic [WIDTH-1:0]                  out_data
);

  localparam int ADDRESS_W = $clog2(DEPTH);
  localparam int POINTER_W = ADDRESS_W + 1;

  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] write_gray_sync;
  logic [POINTER_W-1:0] write_gray_seen;
  logic                 read_now;

  mmu_sync #(
    .WIDTH(POINTER_W)
  ) u_write_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (write_gray),
    .data_out(write_gray_sync)
  );

  // One more stage, so a stop seen through the reset or run synchronizer
  // always arrives before a pointer that the other domain cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign read_now = active && read_gray != write_gray_seen;
  assign read_binary_next = read_binary + POINTER_W'(read_now);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      read_binary <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      out_valid <= read_now;
    end
  end

  // The word is taken only once the synchronized pointer shows it written
  always_ff @(posedge clk) begin
    if (read_now) begin
      out_data <= memory[read_binary[ADDRESS_W-1:0]];
    end
  end

endmodule
