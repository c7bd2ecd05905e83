// MAC side of the credit interface

module mmu_credit_mac
  import mmu_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int WIDTH = 23
) (
  input  logic                          mac_clk,
  input  logic                          mac_rst_n,
  input  logic                          scan_en,

  // Pins
  input  logic                          crd_in_valid,
  // The spare field of a message is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   crd_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          crd_out_valid,
  output logic [31:0]                   crd_out_data,

  // Handshake with the core side
  input  logic                          core_reset_pin_n,
  input  logic                          core_run,
  output logic [1:0]                    mac_state,

  // Outbound FIFO, read here
  input  logic [$clog2(DEPTH):0]        out_write_gray,
  output logic [$clog2(DEPTH):0]        out_read_gray,
  input  logic [DEPTH-1:0][WIDTH-1:0]   out_memory,

  // Inbound FIFO, written here
  output logic [$clog2(DEPTH):0]        in_write_gray,
  input  logic [$clog2(DEPTH):0]        in_read_gray,
  output logic [DEPTH-1:0][WIDTH-1:0]   in_memory
);

  // Link states in Gray order, so the core never sees a false state
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] RUN = 2'b01;
  localparam logic [1:0] STOPPING = 2'b11;
  localparam logic [1:0] WAIT_LOW = 2'b10;

  // Core reset and run request, synchronized. The core reset asserts here at
  // once, so no message from before it leaves after the reset pin falls.
  logic core_alive;
  logic core_run_seen;

  mmu_reset_sync u_core_reset_sync (
    .clk      (mac_clk),
    .rst_n_in (core_reset_pin_n),
    .rst_n_out(core_alive)
  );

  mmu_sync #(
    .WIDTH(1)
  ) u_core_run_sync (
    .clk     (mac_clk),
    .rst_n   (mac_rst_n),
    .data_in (core_run),
    .data_out(core_run_seen)
  );

  // Run only while the core asks for it and is out of reset
  logic active;

  assign active = mac_state == RUN && core_run_seen && core_alive;

  // After its own reset the MAC side waits for the core to drop its request,
  // so the core has cleared its halves before both restart
  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      mac_state <= WAIT_LOW;
    end else begin
      unique case (mac_state)
        IDLE: begin
          if (core_run_seen && core_alive) begin
            mac_state <= RUN;
          end
        end
        RUN: begin
          if (!active) begin
            mac_state <= STOPPING;
          end
        end
        STOPPING: begin
          mac_state <= WAIT_LOW;
        end
        WAIT_LOW: begin
          if (!core_run_seen) begin
            mac_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Credit-in register at the pins, without the spare bits
  logic               in_valid;
  logic [WIDTH-1:0]   in_data;
  logic               in_full;

  always_ff @(posedge mac_clk) begin
    if (!mac_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= crd_in_valid;
    end
  end

  always_ff @(posedge mac_clk) begin
    in_data <= {crd_in_data[31:25], crd_in_data[15:0]};
  end

  mmu_fifo_write #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_in_write (
    .clk       (mac_clk),
    .rst_n     (mac_rst_n),
    .scan_en   (scan_en),
    .active    (active),
    .push      (in_valid),
    .push_data (in_data),
    .full      (in_full),
    .write_gray(in_write_gray),
    .read_gray (in_read_gray),
    .memory    (in_memory)
  );

  // Credit-out register at the pins
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  credit_word_t     out_word;

  mmu_fifo_read #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_out_read (
    .clk       (mac_clk),
    .rst_n     (mac_rst_n),
    .active    (active),
    .write_gray(out_write_gray),
    .read_gray (out_read_gray),
    .memory    (out_memory),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always_comb begin
    out_word = '0;
    {out_word.kind, out_word.port, out_word.vc, out_word.total} = out_data;
  end

  // The valid output falls with either reset, not at the next edge
  assign crd_out_valid = out_valid && mac_rst_n && core_alive;
  assign crd_out_data = out_word;

  always_ff @(posedge mac_clk) begin
    if (mac_rst_n) begin
      assert (!(in_valid && active && in_full))
        else $error("credit in: inbound FIFO full");
    end
  end

endmodule
