// Posted write queue of one bank

module mmu_write_queue #(
  parameter int DEPTH = 4,
  parameter int ADDRESS_W = 8,
  parameter int DATA_W = 58
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Enqueue write and free-list link, both may arrive in one cycle
  input  logic                         post_valid,
  input  logic [ADDRESS_W-1:0]         post_address,
  input  logic [DATA_W-1:0]            post_data,
  input  logic                         link_valid,
  input  logic [ADDRESS_W-1:0]         link_address,
  input  logic [DATA_W-1:0]            link_data,

  // Oldest entry, written to the bank when pop is set
  input  logic                         pop,
  output logic                         head_valid,
  output logic [ADDRESS_W-1:0]         head_address,
  output logic [DATA_W-1:0]            head_data,

  // Youngest queued write to an address, and the data of an entry found so
  input  logic [ADDRESS_W-1:0]         lookup_address,
  output logic                         lookup_hit,
  output logic [$clog2(DEPTH)-1:0]     lookup_entry,
  input  logic [$clog2(DEPTH)-1:0]     forward_entry,
  output logic [DATA_W-1:0]            forward_data,

  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][ADDRESS_W-1:0] entry_address;
  logic [DEPTH-1:0][DATA_W-1:0]    entry_data;
  logic [COUNT_W-1:0]              kept;
  logic [COUNT_W-1:0]              count_next;

  // Entries shift toward 0 on a pop, pushes land behind the kept ones
  assign kept = count - COUNT_W'(pop);
  assign count_next = kept + COUNT_W'(post_valid) + COUNT_W'(link_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                 shift_in;
    logic                 first_push;
    logic                 second_push;
    logic                 entry_enable;
    logic                 entry_clk;
    logic [ADDRESS_W-1:0] address_next;
    logic [DATA_W-1:0]    data_next;
    logic [ADDRESS_W-1:0] address_entry;
    logic [DATA_W-1:0]    data_entry;

    assign shift_in = pop && COUNT_W'(i) < kept;
    assign first_push = (post_valid || link_valid) && COUNT_W'(i) == kept;
    assign second_push = post_valid && link_valid && COUNT_W'(i) == kept + COUNT_W'(1);
    assign entry_enable = shift_in || first_push || second_push;

    // Select the shifted entry or a pushed write
    always_comb begin
      if (first_push && post_valid) begin
        address_next = post_address;
        data_next = post_data;
      end else if (first_push || second_push) begin
        address_next = link_address;
        data_next = link_data;
      end else if (i + 1 < DEPTH) begin
        address_next = entry_address[(i + 1) % DEPTH];
        data_next = entry_data[(i + 1) % DEPTH];
      end else begin
        address_next = entry_address[i];
        data_next = entry_data[i];
      end
    end

    mmu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_entry <= address_next;
      data_entry <= data_next;
    end

    assign entry_address[i] = address_entry;
    assign entry_data[i] = data_entry;
  end

  assign head_valid = count != '0;
  assign head_address = entry_address[0];
  assign head_data = entry_data[0];

  // Search from the youngest entry down
  always_comb begin
    lookup_hit = 1'b0;
    lookup_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_W'(i) < count && entry_address[i] == lookup_address) begin
        lookup_hit = 1'b1;
        lookup_entry = ($clog2(DEPTH))'(i);
      end
    end
  end

  assign forward_data = entry_data[forward_entry];

  // Never overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count_next) <= DEPTH)
        else $error("write queue overflow");
      assert (!pop || count != '0)
        else $error("write queue pop when empty");
    end
  end

endmodule
