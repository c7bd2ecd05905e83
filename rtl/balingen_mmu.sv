// Balingen-MMU top level

module balingen_mmu
  import mmu_pkg::*;
(
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mac_clk,
  input  logic        mac_rst_n,

  // Enqueue and response, west
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [95:0] enq_data,
  output logic        rsp_valid,
  output logic [23:0] rsp_data,

  // Dequeue and release, east
  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [63:0] deq_data,
  input  logic        rel_valid,
  input  logic [31:0] rel_data,

  // Credits, south, mac_clk
  input  logic        crd_in_valid,
  input  logic [31:0] crd_in_data,
  output logic        crd_out_valid,
  output logic [31:0] crd_out_data,

  // Scan, south
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

endmodule
