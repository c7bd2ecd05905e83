// Enqueue input register and decode

module mmu_ingress
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reset_pin_n,
  input  logic                              scan_en,

  // Enqueue port
  input  logic                              enq_valid,
  output logic                              enq_ready,
  // Spare, ignored and unused configuration data bits are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]                       enq_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              store_stall,

  // Counter memory reads, issued from E0
  output logic                              drop_read_valid,
  output logic                              transmit_read_valid,
  output logic [QUEUE_W-1:0]                counter_read_queue,
  output logic                              counter_read_high,

  // Decoded request at E1
  output logic                              e1_request,
  output logic                              e1_packet,
  output logic                              e1_malformed,
  output logic                              e1_config_write,
  output logic                              e1_config_read,
  output logic [QUEUE_W-1:0]                e1_queue,
  output logic [CLASS_W-1:0]                e1_class,
  output logic [PORT_W-1:0]                 e1_source_port,
  output logic [$clog2(VC_COUNT)-1:0]       e1_pair,
  output logic                              e1_lossless,
  output logic [CELLS_W-1:0]                e1_cells,
  output logic [LENGTH_W-1:0]               e1_length,
  output logic [POINTER_W-1:0]              e1_pointer,
  output logic [TAG_W-1:0]                  e1_tag,
  output logic [REQUEST_ID_W-1:0]           e1_request_id,
  output logic [CONFIG_ADDR_W-1:0]          e1_address,
  output logic [LENGTH_W-1:0]               e1_data
);

  localparam int PAIR_W = $clog2(VC_COUNT);
  localparam int STARTUP_CYCLES = 6;

  // ---------------------------------------------------------------------------
  // Ready

  // Count out the cycles after reset. With the two synchronizer edges, ready
  // rises at the ninth edge after the reset pin is released.
  logic [2:0] startup_count;
  logic       ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (startup_count != 3'(STARTUP_CYCLES)) begin
        startup_count <= startup_count + 3'd1;
      end
      ready_q <= startup_count == 3'(STARTUP_CYCLES) && !store_stall;
    end
  end

  // Drop ready as soon as the reset pin falls, and hold it low until the
  // synchronized reset ends. A pulse between two edges clears ready_q only
  // at the next edge, when the pin may already be high again.
  assign enq_ready = ready_q && reset_pin_n && rst_n;

  // ---------------------------------------------------------------------------
  // E0 input register

  logic        take;
  logic        e0_valid;
  logic        e0_clk;
  logic [51:0] e0_head;
  logic [15:0] e0_id;

  assign take = enq_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= take;
    end
  end

  mmu_clock_gate u_e0_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (e0_clk)
  );

  // Keep the fields that any request type uses
  always_ff @(posedge e0_clk) begin
    e0_head <= enq_data[95:44];
    e0_id <= enq_data[39:24];
  end

  // ---------------------------------------------------------------------------
  // E1 decode

  logic [1:0]               kind;
  logic [LENGTH_W-1:0]      length;
  logic [CLASS_W-1:0]       class_id;
  logic [PORT_W-1:0]        source_port;
  logic                     lossless;
  logic [CONFIG_ADDR_W-1:0] address;
  logic                     length_zero;

  assign kind = e0_head[51:50];
  assign class_id = e0_head[47:45];
  assign source_port = e0_head[44:43];
  assign length = e0_head[42:29];
  assign address = e0_head[49:38];
  assign length_zero = length == '0;
  assign lossless = 32'(class_id) < LOSSLESS_VCS;

  // A counter read names its queue or VC in the same fields as a packet, so
  // the admission loop carries the entry to the decision slot
  logic                     counter_read;
  logic [QUEUE_W-1:0]       queue;
  logic [PAIR_W-1:0]        pair;
  logic                     address_vc_listed;

  assign counter_read = kind == REQ_CONFIG_READ;
  assign address_vc_listed = 32'(address[2:0]) < LOSSLESS_VCS;
  assign queue = counter_read ? address[4:0] : e0_head[49:45];
  assign pair = counter_read
              ? PAIR_W'(32'(address[4:3]) * LOSSLESS_VCS + (address_vc_listed ? 32'(address[2:0]) : 0))
              : PAIR_W'(32'(source_port) * LOSSLESS_VCS + (lossless ? 32'(class_id) : 0));

  // Start counter memory reads a cycle early for their fixed latency
  assign drop_read_valid = e0_valid && kind == REQ_CONFIG_READ && address[11:6] == 6'h04;
  assign transmit_read_valid = e0_valid && kind == REQ_CONFIG_READ && address[11:6] == 6'h05;
  assign counter_read_queue = address[5:1];
  assign counter_read_high = address[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_request <= 1'b0;
      e1_packet <= 1'b0;
      e1_malformed <= 1'b0;
      e1_config_write <= 1'b0;
      e1_config_read <= 1'b0;
    end else begin
      e1_request <= e0_valid;
      e1_packet <= e0_valid && kind == REQ_PACKET && !length_zero;
      e1_malformed <= e0_valid && (kind == 2'b11 || (kind == REQ_PACKET && length_zero));
      e1_config_write <= e0_valid && kind == REQ_CONFIG_WRITE;
      e1_config_read <= e0_valid && kind == REQ_CONFIG_READ;
    end
  end

  // Fields the admission loop indexes by, loaded when a request moves up
  logic e1_clk;

  mmu_clock_gate u_e1_gate (
    .clk        (clk),
    .enable     (e0_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    if (!rst_n) begin
      e1_queue <= '0;
      e1_class <= '0;
      e1_pair <= '0;
      e1_lossless <= 1'b0;
      e1_cells <= '0;
    end else begin
      e1_queue <= queue;
      e1_class <= class_id;
      e1_pair <= pair;
      e1_lossless <= lossless;
      e1_cells <= cells_of(length);
    end
  end

  // Fields that only travel with the request
  always_ff @(posedge e1_clk) begin
    e1_source_port <= source_port;
    e1_length <= length;
    e1_pointer <= e0_head[28:13];
    e1_tag <= e0_head[12:0];
    e1_request_id <= e0_id;
    e1_address <= address;
    e1_data <= e0_head[27:14];
  end

endmodule
