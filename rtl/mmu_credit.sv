// Credit manager

module mmu_credit
  import mmu_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   mac_clk,
  input  logic                                   mac_rst_n,
  input  logic                                   core_reset_pin_n,
  input  logic                                   scan_en,

  // Pins, mac_clk
  input  logic                                   crd_in_valid,
  input  logic [31:0]                            crd_in_data,
  output logic                                   crd_out_valid,
  output logic [31:0]                            crd_out_data,

  // Settings and lossless use from the west
  input  logic [VC_COUNT-1:0][CELL_COUNT_W-1:0]  vc_allowance,
  input  logic [PORTS-1:0]                       credit_init,
  input  logic [VC_COUNT-1:0][CELL_COUNT_W-1:0]  lossless_used,
  input  logic                                   allowance_kept,

  // Valid releases, registered at e+1
  input  logic                                   rel_notice_valid,
  input  logic [PORT_W-1:0]                      rel_notice_source_port,
  input  logic [CLASS_W-1:0]                     rel_notice_class,
  input  logic [1:0]                             rel_notice_charge,
  input  logic [CELLS_W-1:0]                     rel_notice_cells,

  // Downstream credit, kept beside the scheduler
  output logic [PORTS-1:0]                       downstream_hold,
  output logic [PORTS-1:0]                       downstream_clear,
  output logic                                   downstream_total_valid,
  output logic [PORT_W-1:0]                      downstream_total_port,
  output logic [CLASS_W-1:0]                     downstream_total_vc,
  output logic [CREDIT_W-1:0]                    downstream_total,
  input  logic [VC_COUNT-1:0][CREDIT_W-1:0]      downstream_credit,
  input  logic [PORTS-1:0]                       lossless_idle,

  input  logic [15:0]                            stale_releases,
  output east_status_t                           east_status
);

  localparam int WIDTH = 23;
  localparam int GRAY_W = $clog2(DEPTH) + 1;
  localparam int VC_W = $clog2(VC_COUNT);

  // MAC link states, as the MAC side encodes them
  localparam logic [1:0] MAC_IDLE = 2'b00;
  localparam logic [1:0] MAC_RUN = 2'b01;

  // ---------------------------------------------------------------------------
  // Link handshake with the MAC side

  typedef enum logic [1:0] {
    LINK_STOP,
    LINK_START,
    LINK_RUN
  } link_state_t;

  link_state_t  link_state;
  logic         core_run;
  logic         mac_alive;
  logic [1:0]   mac_state;
  logic [1:0]   mac_state_seen;
  logic         active;

  mmu_sync #(
    .WIDTH(1)
  ) u_mac_reset_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (mac_rst_n),
    .data_out(mac_alive)
  );

  mmu_sync #(
    .WIDTH(2)
  ) u_mac_state_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (mac_state),
    .data_out(mac_state_seen)
  );

  // Start only from an idle MAC side, which has seen the request low
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_state <= LINK_STOP;
      core_run <= 1'b0;
    end else begin
      unique case (link_state)
        LINK_STOP: begin
          if (mac_alive && mac_state_seen == MAC_IDLE) begin
            link_state <= LINK_START;
            core_run <= 1'b1;
          end
        end
        LINK_START: begin
          if (!mac_alive || mac_state_seen[1]) begin
            link_state <= LINK_STOP;
            core_run <= 1'b0;
          end else if (mac_state_seen == MAC_RUN) begin
            link_state <= LINK_RUN;
          end
        end
        LINK_RUN: begin
          if (!active) begin
            link_state <= LINK_STOP;
            core_run <= 1'b0;
          end
        end
        default: begin
          link_state <= LINK_STOP;
          core_run <= 1'b0;
        end
      endcase
    end
  end

  assign active = link_state == LINK_RUN && mac_alive && mac_state_seen == MAC_RUN;

  // ---------------------------------------------------------------------------
  // FIFO halves of the core side and the MAC side

  logic [GRAY_W-1:0]           out_write_gray;
  logic [GRAY_W-1:0]           out_read_gray;
  logic [DEPTH-1:0][WIDTH-1:0]    out_memory;
  logic [GRAY_W-1:0]           in_write_gray;
  logic [GRAY_W-1:0]           in_read_gray;
  logic [DEPTH-1:0][WIDTH-1:0]    in_memory;
  logic                           out_push;
  logic [WIDTH-1:0]               out_data;
  logic                           out_full;
  logic                           in_valid;
  logic [WIDTH-1:0]               in_data;

  mmu_fifo_write #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_out_write (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .active    (active),
    .push      (out_push),
    .push_data (out_data),
    .full      (out_full),
    .write_gray(out_write_gray),
    .read_gray (out_read_gray),
    .memory    (out_memory)
  );

  mmu_fifo_read #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_in_read (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .active    (active),
    .write_gray(in_write_gray),
    .read_gray (in_read_gray),
    .memory    (in_memory),
    .out_valid (in_valid),
    .out_data  (in_data)
  );

  mmu_credit_mac #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_mac (
    .mac_clk       (mac_clk),
    .mac_rst_n     (mac_rst_n),
    .scan_en       (scan_en),
    .crd_in_valid  (crd_in_valid),
    .crd_in_data   (crd_in_data),
    .crd_out_valid (crd_out_valid),
    .crd_out_data  (crd_out_data),
    .core_reset_pin_n(core_reset_pin_n),
    .core_run      (core_run),
    .mac_state     (mac_state),
    .out_write_gray(out_write_gray),
    .out_read_gray (out_read_gray),
    .out_memory    (out_memory),
    .in_write_gray (in_write_gray),
    .in_read_gray  (in_read_gray),
    .in_memory     (in_memory)
  );
  // ---------------------------------------------------------------------------
  // Initialization exchange per port

  // A port waits for its exchange from the trigger to the acknowledge. The
  // init is queued only once the port holds no lossless packet in egress and,
  // after a core reset, once the partner has had time to answer any init
  // from before the reset, whose number may be reused.
  localparam int SETTLE_CYCLES = 1024;
  localparam int SETTLE_W = $clog2(SETTLE_CYCLES) + 1;

  logic [PORTS-1:0]                init_send;
  logic [PORTS-1:0]                init_wait;
  logic [PORTS-1:0]                init_ready;
  logic [PORTS-1:0]                init_queued;
  logic [PORTS-1:0]                acknowledged;
  logic [PORTS-1:0][CREDIT_W-1:0]  exchange;
  logic [SETTLE_W-1:0]             settle_count;
  logic                            settled;
  logic                            send_init;
  logic [PORT_W-1:0]               init_port;

  assign settled = settle_count[SETTLE_W-1];
  assign downstream_hold = init_send | init_wait;
  assign init_ready = init_send & lossless_idle & {PORTS{settled}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + SETTLE_W'(1);
    end
  end

  // Lowest port first
  always_comb begin
    send_init = 1'b0;
    init_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (init_ready[p]) begin
        send_init = 1'b1;
        init_port = PORT_W'(p);
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : gen_exchange
    assign init_queued[p] = out_push && send_init && init_port == PORT_W'(p);

    // Numbers run on across MAC resets, so a late acknowledge never matches
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        exchange[p] <= '0;
      end else if (init_queued[p]) begin
        exchange[p] <= exchange[p] + CREDIT_W'(1);
      end
    end
  end

  // While the link is down every port waits for a new exchange
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || link_state != LINK_RUN) begin
      init_send <= '1;
      init_wait <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (credit_init[p]) begin
          init_send[p] <= 1'b1;
          init_wait[p] <= 1'b0;
        end else if (acknowledged[p]) begin
          init_wait[p] <= 1'b0;
        end else if (init_queued[p]) begin
          init_send[p] <= 1'b0;
          init_wait[p] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Received messages

  logic [1:0]          in_kind;
  logic [PORT_W-1:0]   in_port;
  logic [2:0]          in_vc;
  logic [CREDIT_W-1:0] in_total;
  logic                in_vc_ok;
  logic                take_total;
  logic                take_acknowledge;
  logic                credit_error;
  logic [15:0]         credit_errors;

  assign {in_kind, in_port, in_vc, in_total} = in_data;
  assign in_vc_ok = 32'(in_vc) < LOSSLESS_VCS;

  // Totals of a port in its exchange, acknowledges of another exchange and
  // inbound inits are dropped without an error
  assign take_total = in_valid && in_kind == CREDIT_TOTAL && in_vc_ok && !downstream_hold[in_port];
  assign take_acknowledge = in_valid && in_kind == CREDIT_INIT_ACK && in_vc_ok
                         && init_wait[in_port] && in_total == exchange[in_port];
  assign credit_error = in_valid && (in_kind == 2'b11 || !in_vc_ok);

  for (genvar p = 0; p < PORTS; p++) begin : gen_acknowledged
    assign acknowledged[p] = take_acknowledge && in_port == PORT_W'(p);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      downstream_total_valid <= 1'b0;
      downstream_clear <= '0;
      credit_errors <= '0;
    end else begin
      downstream_total_valid <= take_total;
      downstream_clear <= acknowledged;
      if (credit_error && credit_errors != '1) begin
        credit_errors <= credit_errors + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    downstream_total_port <= in_port;
    downstream_total_vc <= in_vc;
    downstream_total <= in_total;
  end

  // ---------------------------------------------------------------------------
  // Upstream totals

  // A release reaches U at the edge at which lossless_used drops by it, so
  // the reload at an acknowledge counts every release exactly once
  logic                    release_lossless;
  logic [VC_W-1:0]         release_vc;
  logic                    accrue_valid;
  logic [VC_W-1:0]         accrue_vc;
  logic [VC_COUNT-1:0]     accrue_hit;
  logic [1:0][CELLS_W-1:0] accrue_cells;

  assign release_lossless = rel_notice_valid
                         && 32'(rel_notice_class) < LOSSLESS_VCS
                         && (rel_notice_charge == CHARGE_RESERVE || rel_notice_charge == CHARGE_HEADROOM);
  assign release_vc = VC_W'(32'(rel_notice_source_port) * LOSSLESS_VCS + 32'(rel_notice_class));

  // Decode the VC in the second stage, so the totals start from flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accrue_valid <= 1'b0;
      accrue_hit <= '0;
    end else begin
      accrue_valid <= release_lossless;
      for (int v = 0; v < VC_COUNT; v++) begin
        accrue_hit[v] <= accrue_valid && accrue_vc == VC_W'(v);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    accrue_vc <= release_vc;
    accrue_cells <= {accrue_cells[0], rel_notice_cells};
  end

  logic [VC_COUNT-1:0][CREDIT_W-1:0] upstream_total;
  logic [VC_COUNT-1:0] dirty;
  logic [VC_COUNT-1:0] sendable;
  logic [VC_W-1:0]     send_vc;
  logic [VC_W-1:0]     last_sent;
  logic                send_total;

  for (genvar s = 0; s < PORTS; s++) begin : gen_upstream_port
    for (genvar v = 0; v < LOSSLESS_VCS; v++) begin : gen_upstream_vc
      localparam int VC = s * LOSSLESS_VCS + v;

      logic                arriving;
      logic                accrue_here;
      logic                reload;
      logic [CREDIT_W-1:0] accrued;
      logic signed [14:0]  reload_left;
      logic [CREDIT_W-1:0] reload_total;
      logic                total_enable;
      logic                total_clk;
      logic [CREDIT_W-1:0] total;

      // U holds still from the trigger to the acknowledge, which reloads it
      assign arriving = accrue_hit[VC];
      assign accrue_here = arriving && !downstream_hold[s];
      assign reload = acknowledged[s];
      assign accrued = arriving ? CREDIT_W'(accrue_cells[1]) : '0;

      // Hold U at zero where the use passes an allowance lowered under it
      assign reload_left = 15'(vc_allowance[VC]) - 15'(lossless_used[VC]) + 15'(accrued);
      assign reload_total = reload_left < 0 ? '0 : CREDIT_W'(reload_left);
      assign total_enable = !core_rst_n || accrue_here || reload;
      assign sendable[VC] = dirty[VC] && !downstream_hold[s] && !credit_init[s] && allowance_kept;

      mmu_clock_gate u_gate (
        .clk        (core_clk),
        .enable     (total_enable),
        .test_enable(scan_en),
        .gated_clk  (total_clk)
      );

      always_ff @(posedge total_clk) begin
        if (!core_rst_n) begin
          total <= '0;
        end else if (reload) begin
          total <= reload_total;
        end else begin
          total <= total + accrued;
        end
      end

      assign upstream_total[VC] = total;

      // Dirty until a message with the latest total is queued
      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          dirty[VC] <= 1'b0;
        end else if (accrue_here || reload) begin
          dirty[VC] <= 1'b1;
        end else if (send_total && send_vc == VC_W'(VC)) begin
          dirty[VC] <= 1'b0;
        end
      end
    end
  end

  // Round robin over the VCs with a changed total
  always_comb begin
    send_total = 1'b0;
    send_vc = '0;
    for (int step = VC_COUNT; step >= 1; step--) begin
      if (sendable[VC_W'(32'(last_sent) + step)]) begin
        send_total = 1'b1;
        send_vc = VC_W'(32'(last_sent) + step);
      end
    end
    send_total = send_total && !send_init && active && !out_full;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_sent <= '0;
    end else if (send_total) begin
      last_sent <= send_vc;
    end
  end

  // Outbound message: an init first, else a total
  logic [PORT_W-1:0]   send_port;
  logic [2:0]          send_class;
  logic [CREDIT_W-1:0] init_number;

  assign send_port = PORT_W'(32'(send_vc) / LOSSLESS_VCS);
  assign send_class = 3'(32'(send_vc) % LOSSLESS_VCS);
  assign init_number = exchange[init_port] + CREDIT_W'(1);
  assign out_push = (send_init && active && !out_full) || send_total;
  assign out_data = send_init ? {CREDIT_INIT, init_port, 3'd0, init_number}
                              : {CREDIT_TOTAL, send_port, send_class, upstream_total[send_vc]};

  // ---------------------------------------------------------------------------
  // East status

  always_comb begin
    east_status.downstream_credit = downstream_credit;
    east_status.upstream_total = upstream_total;
    east_status.stale_releases = stale_releases;
    east_status.credit_errors = credit_errors;
  end

endmodule
