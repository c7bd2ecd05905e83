// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 1 << 16;

  // Both functional clocks take the shift clock, resets stay released
  logic        shift_clk = 0;
  logic        scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  balingen_mmu dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .mac_clk      (shift_clk),
    .mac_rst_n    (1'b1),
    .enq_valid    (1'b0),
    .enq_ready    (),
    .enq_data     (96'd0),
    .rsp_valid    (),
    .rsp_data     (),
    .deq_valid    (),
    .deq_ready    (1'b0),
    .deq_data     (),
    .rel_valid    (1'b0),
    .rel_data     (32'd0),
    .crd_in_valid (1'b0),
    .crd_in_data  (32'd0),
    .crd_out_valid(),
    .crd_out_data (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  // Shift one word a cycle; record scan_out late in the high phase of each edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: give +pattern=FILE +trace=FILE +cycles=N");
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    $display("scan_shift: %0d cycles with scan_en held at 1", cycles);
    for (int k = 0; k < cycles; k++) begin
      scan_in = pattern[k];
      #5 shift_clk = 1;
      #4 $fdisplay(trace, "%b", scan_out);
      #1 shift_clk = 0;
    end
    $fclose(trace);
    $display("scan_shift: trace written");
    $finish;
  end

endmodule
