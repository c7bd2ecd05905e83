// Idle activity window of a final netlist

module idle_power_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real MAC_PERIOD = 1.2412;
  localparam int RESET_CYCLES = 16;

  logic        core_clk = 0;
  logic        mac_clk = 0;
  logic        core_rst_n = 0;
  logic        mac_rst_n = 0;
  logic        enq_valid = 0;
  logic [95:0] enq_data = '0;
  logic        deq_ready = 1;
  logic        rel_valid = 0;
  logic [31:0] rel_data = '0;
  logic        crd_in_valid = 0;
  logic [31:0] crd_in_data = '0;
  logic        scan_en = 0;
  logic [11:0] scan_in = '0;

  logic        enq_ready;
  logic        rsp_valid;
  logic [23:0] rsp_data;
  logic        deq_valid;
  logic [63:0] deq_data;
  logic        crd_out_valid;
  logic [31:0] crd_out_data;
  logic [11:0] scan_out;

  balingen_mmu dut (.*);

  // Take core_clk's period in ps from +core_period_ps for a speed grade other than 900 MHz
  real core_period = 1.111;
  initial begin
    int period_ps;
    if ($value$plusargs("core_period_ps=%d", period_ps)) begin
      core_period = period_ps / 1000.0;
    end
    forever #(core_period / 2) core_clk = !core_clk;
  end
  always #(MAC_PERIOD / 2) mac_clk = !mac_clk;

  // Count transfers at the outputs, in start-up and in the window apart
  bit in_window = 0;
  int ready_cycle = -1;
  int core_cycle = 0;
  int credit_messages[2] = '{0, 0};
  int responses[2] = '{0, 0};
  int dequeues[2] = '{0, 0};

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n && ready_cycle < 0 && enq_ready === 1'b1) begin
      ready_cycle = core_cycle;
    end
    responses[in_window] += rsp_valid === 1'b1;
    dequeues[in_window] += deq_valid === 1'b1;
  end

  always @(posedge mac_clk) begin
    if (crd_out_valid === 1'b1) begin
      credit_messages[in_window]++;
      if (!in_window) begin
        $display("idle_power: credit message %h at core cycle %0d", crd_out_data, core_cycle);
      end
    end
  end

  initial begin
    string vcd_file;
    int settle_cycles;
    int window_cycles;
    realtime window_start;
    int failures;

    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "idle_power: FAIL, no +vcd=FILE");
    end
    if (!$value$plusargs("settle=%d", settle_cycles)) begin
      settle_cycles = 1500;
    end
    if (!$value$plusargs("window=%d", window_cycles)) begin
      window_cycles = 2000;
    end

    // Hold both resets, then release them between edges
    $display("idle_power: resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    mac_rst_n = 1;
    core_cycle = 0;

    // Let the block start up: enq_ready after its delay, the credit initialization after 1,024 cycles
    $display("idle_power: resets released, %0d cycles of start-up", settle_cycles);
    repeat (settle_cycles) @(posedge core_clk);
    failures = 0;
    if (ready_cycle < 0) begin
      $error("idle_power: enq_ready did not rise within %0d cycles", settle_cycles);
      failures++;
    end else begin
      $display("idle_power: enq_ready high from core cycle %0d", ready_cycle);
    end
    if ($isunknown({enq_ready, rsp_valid, deq_valid, crd_out_valid})) begin
      $error("idle_power: a control output is unknown before the window");
      failures++;
    end
    $display("idle_power: start-up gave %0d credit messages, %0d responses, %0d dequeues",
             credit_messages[0], responses[0], dequeues[0]);

    // Dump the dut alone, from a falling core_clk edge, for a whole number of core cycles
    @(negedge core_clk);
    window_start = $realtime;
    in_window = 1;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    repeat (window_cycles) @(negedge core_clk);
    in_window = 0;
    $dumpflush;
    $display("idle_power: window of %0d core cycles, %0.3f ns to %0.3f ns, in %s", window_cycles,
             window_start, $realtime, vcd_file);
    $display("idle_power: window gave %0d credit messages, %0d responses, %0d dequeues",
             credit_messages[1], responses[1], dequeues[1]);
    if (failures > 0) begin
      $fatal(1, "idle_power: FAIL, the block did not start up");
    end
    $display("idle_power: PASS");
    $finish;
  end

endmodule
