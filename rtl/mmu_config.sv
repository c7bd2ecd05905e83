// Configuration registers and response

module mmu_config
  import mmu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reset_pin_n,
  input  logic                              scan_en,

  // Request at E1
  input  logic                              e1_request,
  input  logic                              e1_malformed,
  input  logic                              e1_config_write,
  input  logic                              e1_config_read,
  input  logic [REQUEST_ID_W-1:0]           e1_request_id,
  input  logic [CONFIG_ADDR_W-1:0]          e1_address,
  input  logic [LENGTH_W-1:0]               e1_data,

  // Settings
  output logic [CLASSES-1:0][2:0]           class_exponent,
  output logic [VC_COUNT-1:0][11:0]         vc_reserve,
  output logic signed [13:0]                limit_cells,
  output logic signed [11:0]                limit_descriptors,
  output logic                              allowance_settled,
  output east_config_t                      east_config,

  // Decision and read data at E2
  input  logic                              decision_admit,
  input  logic [2:0]                        decision_reason,
  input  logic [1:0]                        decision_charge,
  input  logic                              decision_overrun,
  input  logic [12:0]                       west_read_data,
  input  logic [COUNTER_HALF_W-1:0]         drop_read_data,
  input  logic [COUNTER_HALF_W-1:0]         transmit_read_data,
  input  east_status_t                      east_status,

  // Response port
  output logic                              rsp_valid,
  output logic [23:0]                       rsp_data
);

  // Headroom settings, used here for the allowance and reads
  logic [VC_COUNT-1:0][11:0] vc_headroom;

  localparam int PAIR_W = $clog2(VC_COUNT);
  localparam int SUM_W = 18;
  localparam logic [14:0] BLOCK_NUMBER = 15'h0B10;
  localparam logic [7:0] REVISION = 8'h01;
  localparam int POOL_DEFAULT = 4096;
  localparam int ALLOWANCE_DEFAULT = 32;
  localparam int PARTIAL_DEFAULT = 2 * LOSSLESS_VCS * 32;
  localparam int LIMIT_CELLS_DEFAULT = 4096 - 2 * VC_COUNT * 32;
  localparam int LIMIT_DESCRIPTORS_DEFAULT = USABLE_DESCRIPTORS - 2 * VC_COUNT * 32;

  // ---------------------------------------------------------------------------
  // Write decode at E1

  logic [PAIR_W-1:0] pair;
  logic              vc_listed;
  logic              write_pool;
  logic              write_strict;
  logic              write_exponent;
  logic              write_quantum;
  logic              write_port_limit;
  logic              write_reserve;
  logic              write_headroom;
  logic              write_credit_init;

  assign pair = PAIR_W'(32'(e1_address[4:3]) * LOSSLESS_VCS + 32'(e1_address[2:0]));
  assign vc_listed = 32'(e1_address[2:0]) < LOSSLESS_VCS;

  assign write_pool = e1_config_write && e1_address == 12'h001;
  assign write_strict = e1_config_write && e1_address == 12'h002;
  assign write_credit_init = e1_config_write && e1_address == 12'h003;
  assign write_exponent = e1_config_write && e1_address[11:3] == 9'h002;
  assign write_quantum = e1_config_write && e1_address[11:3] == 9'h003;
  assign write_port_limit = e1_config_write && e1_address[11:2] == 10'h008;
  assign write_reserve = e1_config_write && e1_address[11:5] == 7'h02 && vc_listed;
  assign write_headroom = e1_config_write && e1_address[11:5] == 7'h04 && vc_listed;

  // ---------------------------------------------------------------------------
  // Registers, each behind its own clock gate

  logic [12:0]                      pool_cells;
  logic [CLASSES-1:0]               class_strict;
  logic [CLASSES-1:0][LENGTH_W-1:0] class_quantum;
  logic [PORTS-1:0][INDEX_W-1:0]    port_limit;

  mmu_config_register #(
    .WIDTH  (13),
    .DEFAULT(POOL_DEFAULT)
  ) u_pool (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write_pool),
    .write_data (e1_data[12:0]),
    .value      (pool_cells)
  );

  mmu_config_register #(
    .WIDTH  (CLASSES),
    .DEFAULT('0)
  ) u_strict (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write_strict),
    .write_data (e1_data[CLASSES-1:0]),
    .value      (class_strict)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    mmu_config_register #(
      .WIDTH  (3),
      .DEFAULT(1)
    ) u_exponent (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_exponent && e1_address[2:0] == 3'(c)),
      .write_data (e1_data[2:0]),
      .value      (class_exponent[c])
    );

    mmu_config_register #(
      .WIDTH  (LENGTH_W),
      .DEFAULT(2048)
    ) u_quantum (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_quantum && e1_address[2:0] == 3'(c)),
      .write_data (e1_data[LENGTH_W-1:0]),
      .value      (class_quantum[c])
    );
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    mmu_config_register #(
      .WIDTH  (INDEX_W),
      .DEFAULT(64)
    ) u_port_limit (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_port_limit && e1_address[1:0] == 2'(p)),
      .write_data (e1_data[INDEX_W-1:0]),
      .value      (port_limit[p])
    );
  end

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    mmu_config_register #(
      .WIDTH  (12),
      .DEFAULT(ALLOWANCE_DEFAULT)
    ) u_reserve (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_reserve && pair == PAIR_W'(v)),
      .write_data (e1_data[11:0]),
      .value      (vc_reserve[v])
    );

    mmu_config_register #(
      .WIDTH  (12),
      .DEFAULT(ALLOWANCE_DEFAULT)
    ) u_headroom (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_headroom && pair == PAIR_W'(v)),
      .write_data (e1_data[11:0]),
      .value      (vc_headroom[v])
    );
  end

  // ---------------------------------------------------------------------------
  // Lossless allowance and the pool limits, two stages after a write

  logic [VC_COUNT-1:0][12:0]  allowance;
  logic [PORTS-1:0][SUM_W-1:0] partial;
  logic [12:0]                 pool_staged;
  logic [PORTS-1:0][SUM_W-1:0] partial_next;
  logic signed [SUM_W+1:0]     cells_left;
  logic signed [SUM_W+1:0]     descriptors_left;
  logic [PORTS-1:0]            credit_init_q;

  // Sum each VC's allowance, then the VCs of each source port
  logic [VC_COUNT-1:0][12:0] allowance_next;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      allowance_next[v] = 13'(vc_reserve[v]) + 13'(vc_headroom[v]);
    end
    for (int s = 0; s < PORTS; s++) begin
      partial_next[s] = '0;
      for (int v = 0; v < LOSSLESS_VCS; v++) begin
        partial_next[s] = partial_next[s] + SUM_W'(allowance_next[s * LOSSLESS_VCS + v]);
      end
    end
  end

  // Subtract from the pool and the usable descriptors. The pool waits a
  // stage so that every write reaches the free counts at the same edge.
  always_comb begin
    cells_left = (SUM_W + 2)'(pool_staged);
    descriptors_left = (SUM_W + 2)'(USABLE_DESCRIPTORS);
    for (int s = 0; s < PORTS; s++) begin
      cells_left = cells_left - (SUM_W + 2)'(partial[s]);
      descriptors_left = descriptors_left - (SUM_W + 2)'(partial[s]);
    end
  end

  // A limit below zero is held at -1, which keeps the free counts' sign exact
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allowance <= {VC_COUNT{13'(2 * ALLOWANCE_DEFAULT)}};
      partial <= {PORTS{SUM_W'(PARTIAL_DEFAULT)}};
      pool_staged <= 13'(POOL_DEFAULT);
      limit_cells <= 14'(LIMIT_CELLS_DEFAULT < 0 ? -1 : LIMIT_CELLS_DEFAULT);
      limit_descriptors <= 12'(LIMIT_DESCRIPTORS_DEFAULT < 0 ? -1 : LIMIT_DESCRIPTORS_DEFAULT);
      credit_init_q <= '0;
    end else begin
      allowance <= allowance_next;
      partial <= partial_next;
      pool_staged <= pool_cells;
      limit_cells <= cells_left < 0 ? -14'sd1 : 14'(cells_left);
      limit_descriptors <= descriptors_left < 0 ? -12'sd1 : 12'(descriptors_left);
      credit_init_q <= write_credit_init ? e1_data[PORTS-1:0] : '0;
    end
  end

  assign east_config.class_strict = class_strict;
  assign east_config.class_quantum = class_quantum;
  assign east_config.port_limit = port_limit;
  assign east_config.vc_allowance = allowance;

  // Count out a reserve or headroom write until it has reached the free
  // counts, five edges after the allowance that the credit manager reads
  logic [2:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (write_reserve || write_headroom) begin
      settle_count <= 3'd6;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign allowance_settled = settle_count == '0;
  assign east_config.credit_init = credit_init_q;

  // ---------------------------------------------------------------------------
  // Revision field, from tie cells that a metal change can swap

  logic [7:0] revision_bits;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    mmu_revision_bit #(
      .VALUE(REVISION[b])
    ) u_bit (
      .value(revision_bits[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read select at E1

  logic [22:0] preselect;

  always_comb begin
    preselect = '0;
    if (e1_address == 12'h000) begin
      preselect = {BLOCK_NUMBER, revision_bits};
    end
    if (e1_address == 12'h001) begin
      preselect = 23'(pool_cells);
    end
    if (e1_address == 12'h002) begin
      preselect = 23'(class_strict);
    end
    if (e1_address == 12'h005) begin
      preselect = 23'(east_status.stale_releases);
    end
    if (e1_address == 12'h007) begin
      preselect = 23'(east_status.credit_errors);
    end
    if (e1_address[11:3] == 9'h002) begin
      preselect = 23'(class_exponent[e1_address[2:0]]);
    end
    if (e1_address[11:3] == 9'h003) begin
      preselect = 23'(class_quantum[e1_address[2:0]]);
    end
    if (e1_address[11:2] == 10'h008) begin
      preselect = 23'(port_limit[e1_address[1:0]]);
    end
    if (vc_listed) begin
      if (e1_address[11:5] == 7'h02) begin
        preselect = 23'(vc_reserve[pair]);
      end
      if (e1_address[11:5] == 7'h04) begin
        preselect = 23'(vc_headroom[pair]);
      end
      if (e1_address[11:5] == 7'h06) begin
        preselect = 23'(east_status.downstream_credit[pair]);
      end
      if (e1_address[11:5] == 7'h07) begin
        preselect = 23'(east_status.upstream_total[pair]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E2 request

  logic                    e2_request;
  logic                    e2_config;
  logic                    e2_malformed;
  logic                    e2_from_overruns;
  logic                    e2_from_malformed;
  logic                    e2_from_west;
  logic                    e2_from_drop;
  logic                    e2_from_transmit;
  logic [22:0]             e2_preselect;
  logic [REQUEST_ID_W-1:0] e2_request_id;
  logic                    e2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_request <= 1'b0;
      e2_config <= 1'b0;
      e2_malformed <= 1'b0;
      e2_from_overruns <= 1'b0;
      e2_from_malformed <= 1'b0;
      e2_from_west <= 1'b0;
      e2_from_drop <= 1'b0;
      e2_from_transmit <= 1'b0;
      e2_preselect <= '0;
    end else begin
      e2_request <= e1_request;
      e2_config <= e1_config_write || e1_config_read;
      e2_malformed <= e1_malformed;
      e2_from_overruns <= e1_config_read && e1_address == 12'h004;
      e2_from_malformed <= e1_config_read && e1_address == 12'h006;
      e2_from_west <= e1_config_read && e1_address[11:9] == 3'b001;
      e2_from_drop <= e1_config_read && e1_address[11:6] == 6'h04;
      e2_from_transmit <= e1_config_read && e1_address[11:6] == 6'h05;
      e2_preselect <= e1_config_read ? preselect : '0;
    end
  end

  mmu_clock_gate u_e2_gate (
    .clk        (clk),
    .enable     (e1_request),
    .test_enable(scan_en),
    .gated_clk  (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_request_id <= e1_request_id;
  end

  // ---------------------------------------------------------------------------
  // Error counters, as of the decision slot

  logic [15:0] lossless_overruns;
  logic [15:0] malformed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lossless_overruns <= '0;
      malformed_count <= '0;
    end else begin
      if (decision_overrun && lossless_overruns != 16'hFFFF) begin
        lossless_overruns <= lossless_overruns + 16'd1;
      end
      if (e2_malformed && malformed_count != 16'hFFFF) begin
        malformed_count <= malformed_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E3 response register

  logic [22:0] read_value;
  logic [23:0] response;
  logic        rsp_valid_q;
  logic        rsp_clk;

  always_comb begin
    read_value = e2_preselect;
    if (e2_from_overruns) begin
      read_value = 23'(lossless_overruns);
    end
    if (e2_from_malformed) begin
      read_value = 23'(malformed_count);
    end
    if (e2_from_west) begin
      read_value = 23'(west_read_data);
    end
    if (e2_from_drop) begin
      read_value = drop_read_data;
    end
    if (e2_from_transmit) begin
      read_value = transmit_read_data;
    end
  end

  always_comb begin
    if (e2_config) begin
      response = {1'b1, read_value};
    end else if (e2_malformed) begin
      response = {1'b0, 1'b0, REASON_MALFORMED, CHARGE_SHARED, 1'b0, e2_request_id};
    end else begin
      response = {1'b0, decision_admit, decision_reason, decision_charge, 1'b0, e2_request_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= e2_request;
    end
  end

  mmu_clock_gate u_rsp_gate (
    .clk        (clk),
    .enable     (e2_request || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= response;
    end
  end

  // Drop valid as soon as the reset pin falls, and until the synchronized
  // reset ends, for a pulse that no clock edge sees
  assign rsp_valid = rsp_valid_q && reset_pin_n && rst_n;

endmodule
