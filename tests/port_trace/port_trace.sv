// Port trace of balingen_mmu

module port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        mac_clk,
  input logic        mac_rst_n,
  input logic        enq_valid,
  input logic        enq_ready,
  input logic [95:0] enq_data,
  input logic        rsp_valid,
  input logic [23:0] rsp_data,
  input logic        deq_valid,
  input logic        deq_ready,
  input logic [63:0] deq_data,
  input logic        rel_valid,
  input logic [31:0] rel_data,
  input logic        crd_in_valid,
  input logic [31:0] crd_in_data,
  input logic        crd_out_valid,
  input logic [31:0] crd_out_data,
  input logic        scan_en,
  input logic [11:0] scan_in,
  input logic [11:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int file = 0;

  initial begin
    string name;
    if ($value$plusargs("port_trace=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $fatal(1, "port_trace: cannot open %s", name);
      end
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

  // Format every port but the clocks, as the edge samples them
  function automatic string sampled_ports();
    return $sformatf({"core_rst_n=%h mac_rst_n=%h enq_valid=%h enq_ready=%h enq_data=%h rsp_valid=%h ",
                      "rsp_data=%h deq_valid=%h deq_ready=%h deq_data=%h rel_valid=%h rel_data=%h ",
                      "crd_in_valid=%h crd_in_data=%h crd_out_valid=%h crd_out_data=%h scan_en=%h ",
                      "scan_in=%h scan_out=%h"},
                     core_rst_n, mac_rst_n, enq_valid, enq_ready, enq_data, rsp_valid,
                     rsp_data, deq_valid, deq_ready, deq_data, rel_valid, rel_data,
                     crd_in_valid, crd_in_data, crd_out_valid, crd_out_data, scan_en,
                     scan_in, scan_out);
  endfunction

  // Write one line per rising edge of each clock. The values are taken at the edge, before
  // any register updates, and the line is written 1 ps (core) or 2 ps (mac) later, so two
  // edges at the same time always appear core first and show both clocks high.
  task automatic write_line(string clock, realtime delay);
    realtime edge_time;
    string   ports;
    edge_time = $realtime;
    ports = sampled_ports();
    #(delay);
    $fdisplay(file, "%0.3f %s core_clk=%h mac_clk=%h %s", edge_time, clock, core_clk, mac_clk, ports);
  endtask

  always @(posedge core_clk) begin
    if (file != 0) begin
      write_line("core", 0.001);
    end
  end

  always @(posedge mac_clk) begin
    if (file != 0) begin
      write_line("mac", 0.002);
    end
  end

endmodule

bind balingen_mmu port_trace u_port_trace (.*);
