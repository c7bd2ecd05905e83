// Enqueue writes waiting for their bank

module mmu_post_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 74
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic [1:0]                   pop,
  output logic [1:0][WIDTH-1:0]        head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count,
  output logic [$clog2(DEPTH+1)-1:0]   count_next
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_W-1:0]          kept;

  assign kept = count - COUNT_W'(pop[0]) - COUNT_W'(pop[1]);
  assign count_next = kept + COUNT_W'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Entries shift toward 0 on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             shift_in;
    logic             push_here;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_next;
    logic [WIDTH-1:0] entry_data;

    assign shift_in = pop != '0 && COUNT_W'(i) < kept;
    assign push_here = push && COUNT_W'(i) == kept;

    always_comb begin
      if (push_here) begin
        entry_next = push_data;
      end else if (pop[1] && i + 2 < DEPTH) begin
        entry_next = entry[(i + 2) % DEPTH];
      end else if (i + 1 < DEPTH) begin
        entry_next = entry[(i + 1) % DEPTH];
      end else begin
        entry_next = entry[i];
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

    assign entry[i] = entry_data;
  end

  assign head_data = {entry[1], entry[0]};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count_next) <= DEPTH)
        else $error("post queue overflow");
      assert (!pop[1] || pop[0])
        else $error("post queue: second pop without the first");
    end
  end

endmodule
