// Configuration register

module mmu_config_register #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic register_clk;

  // Open the gate in reset too, so that the default loads
  mmu_clock_gate u_gate (
    .clk        (clk),
    .enable     (write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      value <= DEFAULT;
    end else begin
      value <= write_data;
    end
  end

endmodule
