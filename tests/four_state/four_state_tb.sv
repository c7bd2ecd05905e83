// Four-state reset test

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.111;
  localparam real MAC_PERIOD = 1.2412;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 1200;
  localparam int TAIL_CYCLES = 300;

  // Resets and every input start unknown
  logic        core_clk = 0;
  logic        mac_clk = 0;
  logic        core_rst_n;
  logic        mac_rst_n;
  logic        enq_valid;
  logic [95:0] enq_data;
  logic        deq_ready;
  logic        rel_valid;
  logic [31:0] rel_data;
  logic        crd_in_valid;
  logic [31:0] crd_in_data;
  logic        scan_en;
  logic [11:0] scan_in;

  logic        enq_ready;
  logic        rsp_valid;
  logic [23:0] rsp_data;
  logic        deq_valid;
  logic [63:0] deq_data;
  logic        crd_out_valid;
  logic [31:0] crd_out_data;
  logic [11:0] scan_out;

  balingen_mmu dut (.*);

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(MAC_PERIOD / 2) mac_clk = !mac_clk;

  // Check the control outputs at every edge of either clock once the resets are asserted
  bit checking = 0;
  int unknown_count = 0;
  int edge_count = 0;

  task automatic check_controls(string clock);
    logic [3:0] controls;
    controls = {enq_ready, rsp_valid, deq_valid, crd_out_valid};
    if (!checking) begin
      return;
    end
    edge_count++;
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("%0.3f ns, %s edge: enq_ready=%b rsp_valid=%b deq_valid=%b crd_out_valid=%b",
               $realtime, clock, enq_ready, rsp_valid, deq_valid, crd_out_valid);
      end
    end
  endtask

  always @(posedge core_clk) check_controls("core_clk");
  always @(posedge mac_clk) check_controls("mac_clk");

  // Count transfers as each edge samples them
  int accepted = 0;
  int responses = 0;
  int dequeues = 0;
  int credit_messages = 0;
  bit enq_taken;
  bit deq_taken;
  logic [63:0] deq_word;
  logic [31:0] crd_word;
  bit crd_seen;

  always @(posedge core_clk) begin
    enq_taken = checking && enq_valid === 1'b1 && enq_ready === 1'b1;
    deq_taken = checking && deq_valid === 1'b1 && deq_ready === 1'b1;
    deq_word = deq_data;
    accepted += enq_taken;
    responses += (checking && rsp_valid === 1'b1);
    dequeues += deq_taken;
  end

  always @(posedge mac_clk) begin
    crd_seen = checking && crd_out_valid === 1'b1;
    crd_word = crd_out_data;
    credit_messages += crd_seen;
  end

  // Return each dequeued descriptor at once with its cells
  always @(negedge core_clk) begin
    if (checking) begin
      rel_valid = deq_taken;
      rel_data = {deq_word[62:54], deq_word[53:43], 7'(({1'b0, deq_word[42:29]} + 15'd255) >> 8), 5'd0};
      deq_taken = 0;
    end
  end

  // Acknowledge every credit initialization, echoing its exchange number
  always @(negedge mac_clk) begin
    if (checking) begin
      crd_in_valid = crd_seen && crd_word[31:30] == 2'b01;
      crd_in_data = {2'b10, crd_word[29:0]};
      crd_seen = 0;
    end
  end

  function automatic logic [95:0] packet(int port, int class_id, int source, int length, int id);
    logic [95:0] word = '0;
    word[95:94] = 2'b00;
    word[93:92] = 2'(port);
    word[91:89] = 3'(class_id);
    word[88:87] = 2'(source);
    word[86:73] = 14'(length);
    word[72:57] = 16'(id * 4);
    word[56:44] = 13'(id);
    word[39:24] = 16'(id);
    return word;
  endfunction

  function automatic logic [95:0] config_read(int address);
    logic [95:0] word = '0;
    word[95:94] = 2'b10;
    word[93:82] = 12'(address);
    return word;
  endfunction

  // Offer a request until an edge takes it
  task automatic send(logic [95:0] word);
    @(negedge core_clk);
    enq_valid = 1;
    enq_data = word;
    do @(negedge core_clk); while (!enq_taken);
    enq_valid = 0;
    enq_data = '0;
  endtask

  initial begin
    logic [95:0] requests[$];

    // Assert both resets before the first edge, with every register unknown and the inputs idle
    #0.3;
    core_rst_n = 0;
    mac_rst_n = 0;
    enq_valid = 0;
    enq_data = '0;
    deq_ready = 0;
    rel_valid = 0;
    rel_data = '0;
    crd_in_valid = 0;
    crd_in_data = '0;
    scan_en = 0;
    scan_in = '0;
    #0.1;
    checking = 1;
    $display("four_state: resets asserted at %0.3f ns, checking from here", $realtime);
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Release the two resets apart, neither aligned to its clock
    #0.37;
    mac_rst_n = 1;
    repeat (3) @(posedge core_clk);
    #0.21;
    core_rst_n = 1;

    // Stay idle past the credit initialization, which starts 1,024 cycles after the core reset
    $display("four_state: resets released, %0d idle cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Send a few requests: packets of drop-eligible classes, a lossless one, a read, a malformed one
    $display("four_state: sending requests");
    @(negedge core_clk);
    deq_ready = 1;
    requests.push_back(packet(0, 4, 1, 64, 1));
    requests.push_back(packet(1, 5, 2, 700, 2));
    requests.push_back(config_read(12'h005));
    requests.push_back(packet(2, 7, 0, 1500, 3));
    requests.push_back(packet(3, 0, 3, 128, 4));
    requests.push_back({2'b11, 94'd0});
    requests.push_back(config_read(12'h200));
    requests.push_back(packet(0, 6, 2, 9000, 5));
    foreach (requests[i]) begin
      send(requests[i]);
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);

    // Report and judge
    $display("four_state: %0d edges checked, %0d with an unknown control output", edge_count, unknown_count);
    $display("four_state: %0d requests accepted, %0d responses, %0d dequeues, %0d credit messages",
             accepted, responses, dequeues, credit_messages);
    if (unknown_count > 0) begin
      $fatal(1, "four_state: FAIL, control outputs unknown after reset");
    end
    if (accepted != requests.size() || responses != requests.size() || dequeues == 0) begin
      $fatal(1, "four_state: FAIL, the requests did not all pass through");
    end
    $display("four_state: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $fatal(1, "four_state: FAIL, time-out");
  end

endmodule
