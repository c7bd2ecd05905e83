// Balingen-MMU testbench

module balingen_mmu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mmu_pkg::*;
  import mmu_model_pkg::*;

  localparam int COUNTER_LAG = 16;
  localparam longint UNSETTLED = 64'h4000_0000_0000_0000;
  localparam int EAST_LAG = 6;
  localparam int CREDIT_ERROR_LAG = 48;
  localparam real WATCHDOG_NS = 300000.0;

  // Clocks and resets
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        mac_clk = 0;
  logic        mac_rst_n = 0;

  // Enqueue and response
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [95:0] enq_data = '0;
  logic        rsp_valid;
  logic [23:0] rsp_data;

  // Dequeue and release
  logic        deq_valid;
  logic        deq_ready = 0;
  logic [63:0] deq_data;
  logic        rel_valid = 0;
  logic [31:0] rel_data = '0;

  // Credits
  logic        crd_in_valid = 0;
  logic [31:0] crd_in_data = '0;
  logic        crd_out_valid;
  logic [31:0] crd_out_data;

  // Scan, held off
  logic        scan_en = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  balingen_mmu dut (.*);

  // Values the bench posts for the input pins
  logic        drive_core_rst_n = 0;
  logic        drive_mac_rst_n = 0;
  logic        drive_enq_valid = 0;
  logic [95:0] drive_enq_data = '0;
  logic        drive_deq_ready = 0;
  logic        drive_rel_valid = 0;
  logic [31:0] drive_rel_data = '0;
  logic        drive_crd_in_valid = 0;
  logic [31:0] drive_crd_in_data = '0;
  event        drive_pins;

  // Apply posted values from module code, so that logic fed by the pins follows at once
  always @(drive_pins) begin
    core_rst_n = drive_core_rst_n;
    mac_rst_n = drive_mac_rst_n;
    enq_valid = drive_enq_valid;
    enq_data = drive_enq_data;
    deq_ready = drive_deq_ready;
    rel_valid = drive_rel_valid;
    rel_data = drive_rel_data;
    crd_in_valid = drive_crd_in_valid;
    crd_in_data = drive_crd_in_data;
  end

  // Clocks, core period from +period_ns=
  real     core_period = 1.111;
  real     mac_period = 1.2412;
  realtime last_core_edge = 0;

  initial begin
    string text;
    real   high;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period = text.atoreal();
    end
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    #1.0;
    forever begin
      core_clk = 1;
      last_core_edge = $realtime;
      #(high);
      core_clk = 0;
      #(core_period - high);
    end
  end

  initial begin
    real high;
    high = $rtoi(mac_period * 500.0 + 0.5) / 1000.0;
    #1.37;
    forever begin
      mac_clk = 1;
      #(high);
      mac_clk = 0;
      #(mac_period - high);
    end
  end

  `include "mmu_bench.svh"

  // Run the test named by +test=
  initial begin
    mmu_bench bench;
    bench = new();
    bench.run();
  end

endmodule
