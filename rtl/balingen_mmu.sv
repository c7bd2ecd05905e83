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
  // Read only by the chains that are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets

  logic core_rst_n_sync;
  logic mac_rst_n_sync;

  mmu_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_rst_n_sync)
  );

  mmu_reset_sync u_mac_reset_sync (
    .clk      (mac_clk),
    .rst_n_in (mac_rst_n),
    .rst_n_out(mac_rst_n_sync)
  );

  // Chains are stitched after synthesis
  assign scan_out = {CHAINS{1'b0}};

  // ---------------------------------------------------------------------------
  // Boundary between the west and east units

  logic                        enq_post_valid;
  logic [QUEUE_W-1:0]          enq_post_queue;
  descriptor_t                 enq_post_descriptor;
  east_config_t                east_config;
  logic [VC_COUNT-1:0][CELL_COUNT_W-1:0] lossless_used;
  logic                        descriptors_kept;
  logic                        allowance_settled;

  logic                        store_stall;
  logic                        deq_notice_valid;
  logic [QUEUE_W-1:0]          deq_notice_queue;
  logic [CELLS_W-1:0]          deq_notice_cells;
  logic [LENGTH_W-1:0]         deq_notice_length;
  logic                        rel_notice_valid;
  logic [PORT_W-1:0]           rel_notice_source_port;
  logic [CLASS_W-1:0]          rel_notice_class;
  logic [1:0]                  rel_notice_charge;
  logic [CELLS_W-1:0]          rel_notice_cells;
  east_status_t                east_status;

  // ---------------------------------------------------------------------------
  // West units

  logic                          drop_read_valid;
  logic                          transmit_read_valid;
  logic [QUEUE_W-1:0]            counter_read_queue;
  logic                          counter_read_high;
  logic                          e1_request;
  logic                          e1_packet;
  logic                          e1_malformed;
  logic                          e1_config_write;
  logic                          e1_config_read;
  logic [QUEUE_W-1:0]            e1_queue;
  logic [CLASS_W-1:0]            e1_class;
  logic [PORT_W-1:0]             e1_source_port;
  logic [$clog2(VC_COUNT)-1:0]   e1_pair;
  logic                          e1_lossless;
  logic [CELLS_W-1:0]            e1_cells;
  logic [LENGTH_W-1:0]           e1_length;
  logic [POINTER_W-1:0]          e1_pointer;
  logic [TAG_W-1:0]              e1_tag;
  logic [REQUEST_ID_W-1:0]       e1_request_id;
  logic [CONFIG_ADDR_W-1:0]      e1_address;
  logic [LENGTH_W-1:0]           e1_data;

  logic [CLASSES-1:0][2:0]       class_exponent;
  logic [VC_COUNT-1:0][11:0]     vc_reserve;
  logic signed [13:0]            limit_cells;
  logic signed [11:0]            limit_descriptors;

  logic                          decision_admit;
  logic [2:0]                    decision_reason;
  logic [1:0]                    decision_charge;
  logic                          decision_overrun;
  logic [12:0]                   west_read_data;
  logic                          drop_valid;
  logic [QUEUE_W-1:0]            drop_queue;
  logic [LENGTH_W-1:0]           drop_bytes;
  logic [COUNTER_HALF_W-1:0]     drop_read_data;
  logic [COUNTER_HALF_W-1:0]     transmit_read_data;

  mmu_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .reset_pin_n        (core_rst_n),
    .scan_en            (scan_en),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_data           (enq_data),
    .store_stall        (store_stall),
    .drop_read_valid    (drop_read_valid),
    .transmit_read_valid(transmit_read_valid),
    .counter_read_queue (counter_read_queue),
    .counter_read_high  (counter_read_high),
    .e1_request         (e1_request),
    .e1_packet          (e1_packet),
    .e1_malformed       (e1_malformed),
    .e1_config_write    (e1_config_write),
    .e1_config_read     (e1_config_read),
    .e1_queue           (e1_queue),
    .e1_class           (e1_class),
    .e1_source_port     (e1_source_port),
    .e1_pair            (e1_pair),
    .e1_lossless        (e1_lossless),
    .e1_cells           (e1_cells),
    .e1_length          (e1_length),
    .e1_pointer         (e1_pointer),
    .e1_tag             (e1_tag),
    .e1_request_id      (e1_request_id),
    .e1_address         (e1_address),
    .e1_data            (e1_data)
  );

  mmu_admission u_admission (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n_sync),
    .scan_en               (scan_en),
    .e1_request            (e1_request),
    .e1_packet             (e1_packet),
    .e1_queue              (e1_queue),
    .e1_class              (e1_class),
    .e1_source_port        (e1_source_port),
    .e1_pair               (e1_pair),
    .e1_lossless           (e1_lossless),
    .e1_cells              (e1_cells),
    .e1_length             (e1_length),
    .e1_pointer            (e1_pointer),
    .e1_tag                (e1_tag),
    .e1_config_read        (e1_config_read),
    .e1_address            (e1_address),
    .class_exponent        (class_exponent),
    .vc_reserve            (vc_reserve),
    .vc_allowance          (east_config.vc_allowance),
    .limit_cells           (limit_cells),
    .limit_descriptors     (limit_descriptors),
    .deq_notice_valid      (deq_notice_valid),
    .deq_notice_queue      (deq_notice_queue),
    .deq_notice_cells      (deq_notice_cells),
    .rel_notice_valid      (rel_notice_valid),
    .rel_notice_source_port(rel_notice_source_port),
    .rel_notice_class      (rel_notice_class),
    .rel_notice_charge     (rel_notice_charge),
    .rel_notice_cells      (rel_notice_cells),
    .decision_admit        (decision_admit),
    .decision_reason       (decision_reason),
    .decision_charge       (decision_charge),
    .decision_overrun      (decision_overrun),
    .read_data             (west_read_data),
    .enq_post_valid        (enq_post_valid),
    .enq_post_queue        (enq_post_queue),
    .enq_post_descriptor   (enq_post_descriptor),
    .drop_valid            (drop_valid),
    .drop_queue            (drop_queue),
    .drop_bytes            (drop_bytes),
    .lossless_used         (lossless_used),
    .descriptors_kept      (descriptors_kept)
  );

  mmu_config u_config (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .reset_pin_n       (core_rst_n),
    .scan_en           (scan_en),
    .e1_request        (e1_request),
    .e1_malformed      (e1_malformed),
    .e1_config_write   (e1_config_write),
    .e1_config_read    (e1_config_read),
    .e1_request_id     (e1_request_id),
    .e1_address        (e1_address),
    .e1_data           (e1_data),
    .class_exponent    (class_exponent),
    .vc_reserve        (vc_reserve),
    .limit_cells       (limit_cells),
    .limit_descriptors (limit_descriptors),
    .allowance_settled (allowance_settled),
    .east_config       (east_config),
    .decision_admit    (decision_admit),
    .decision_reason   (decision_reason),
    .decision_charge   (decision_charge),
    .decision_overrun  (decision_overrun),
    .west_read_data    (west_read_data),
    .drop_read_data    (drop_read_data),
    .transmit_read_data(transmit_read_data),
    .east_status       (east_status),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

  // Drop counters, south-west, fed at E3
  mmu_statistics u_drop_stats (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .update_valid(drop_valid),
    .update_queue(drop_queue),
    .update_bytes(drop_bytes),
    .read_valid  (drop_read_valid),
    .read_queue  (counter_read_queue),
    .read_high   (counter_read_high),
    .read_data   (drop_read_data)
  );

  // Transmit counters, south-east, fed by the dequeue notice
  mmu_statistics u_transmit_stats (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .scan_en     (scan_en),
    .update_valid(deq_notice_valid),
    .update_queue(deq_notice_queue),
    .update_bytes(deq_notice_length),
    .read_valid  (transmit_read_valid),
    .read_queue  (counter_read_queue),
    .read_high   (counter_read_high),
    .read_data   (transmit_read_data)
  );

  // ---------------------------------------------------------------------------
  // East units

  // Store and scheduler
  logic [1:0]                         enqueue_valid;
  logic [1:0][QUEUE_W-1:0]            enqueue_queue;
  logic                               refill_valid;
  logic [QUEUE_W-1:0]                 refill_queue;
  logic [INDEX_W-1:0]                 refill_index;
  logic                               refill_return_valid;
  logic                               refill_return_nack;
  logic [QUEUE_W-1:0]                 refill_return_queue;
  descriptor_t                        refill_return_descriptor;
  logic [BANKS-1:0]                   bank_blocked;

  // Scheduler and egress
  logic                               pick_valid;
  deq_word_t                          pick_word;
  logic                               egress_slot_free;
  logic                               free_valid;
  logic [INDEX_W-1:0]                 free_index;
  logic [PORT_W-1:0]                  free_port;
  logic [15:0]                        stale_releases;

  // Credit manager and scheduler
  logic [PORTS-1:0]                   downstream_hold;
  logic [PORTS-1:0]                   downstream_clear;
  logic                               downstream_total_valid;
  logic [PORT_W-1:0]                  downstream_total_port;
  logic [CLASS_W-1:0]                 downstream_total_vc;
  logic [CREDIT_W-1:0]                downstream_total;
  logic [VC_COUNT-1:0][CREDIT_W-1:0]  downstream_credit;
  logic [PORTS-1:0]                   lossless_idle;

  mmu_desc_store u_desc_store (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n_sync),
    .scan_en                  (scan_en),
    .enq_post_valid           (enq_post_valid),
    .enq_post_queue           (enq_post_queue),
    .enq_post_descriptor      (enq_post_descriptor),
    .store_stall              (store_stall),
    .enqueue_valid            (enqueue_valid),
    .enqueue_queue            (enqueue_queue),
    .refill_valid             (refill_valid),
    .refill_queue             (refill_queue),
    .refill_index             (refill_index),
    .refill_return_valid      (refill_return_valid),
    .refill_return_nack       (refill_return_nack),
    .refill_return_queue      (refill_return_queue),
    .refill_return_descriptor (refill_return_descriptor),
    .bank_blocked             (bank_blocked),
    .free_valid               (free_valid),
    .free_index               (free_index)
  );

  mmu_scheduler u_scheduler (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n_sync),
    .scan_en                  (scan_en),
    .class_strict             (east_config.class_strict),
    .class_quantum            (east_config.class_quantum),
    .port_limit               (east_config.port_limit),
    .enqueue_valid            (enqueue_valid),
    .enqueue_queue            (enqueue_queue),
    .refill_valid             (refill_valid),
    .refill_queue             (refill_queue),
    .refill_index             (refill_index),
    .refill_return_valid      (refill_return_valid),
    .refill_return_nack       (refill_return_nack),
    .refill_return_queue      (refill_return_queue),
    .refill_return_descriptor (refill_return_descriptor),
    .bank_blocked             (bank_blocked),
    .pick_valid               (pick_valid),
    .pick_word                (pick_word),
    .egress_slot_free         (egress_slot_free),
    .free_valid               (free_valid),
    .free_port                (free_port),
    .free_class               (rel_notice_class),
    .downstream_hold          (downstream_hold),
    .downstream_clear         (downstream_clear),
    .downstream_total_valid   (downstream_total_valid),
    .downstream_total_port    (downstream_total_port),
    .downstream_total_vc      (downstream_total_vc),
    .downstream_total         (downstream_total),
    .downstream_credit        (downstream_credit),
    .lossless_idle            (lossless_idle)
  );

  mmu_egress u_egress (
    .clk                      (core_clk),
    .rst_n                    (core_rst_n_sync),
    .scan_en                  (scan_en),
    .deq_valid                (deq_valid),
    .deq_ready                (deq_ready),
    .deq_data                 (deq_data),
    .rel_valid                (rel_valid),
    .rel_data                 (rel_data),
    .pick_valid               (pick_valid),
    .pick_word                (pick_word),
    .egress_slot_free         (egress_slot_free),
    .deq_notice_valid         (deq_notice_valid),
    .deq_notice_queue         (deq_notice_queue),
    .deq_notice_cells         (deq_notice_cells),
    .deq_notice_length        (deq_notice_length),
    .rel_notice_valid         (rel_notice_valid),
    .rel_notice_source_port   (rel_notice_source_port),
    .rel_notice_class         (rel_notice_class),
    .rel_notice_charge        (rel_notice_charge),
    .rel_notice_cells         (rel_notice_cells),
    .free_valid               (free_valid),
    .free_index               (free_index),
    .free_port                (free_port),
    .stale_releases           (stale_releases)
  );

  mmu_credit u_credit (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n_sync),
    .mac_clk                  (mac_clk),
    .mac_rst_n                (mac_rst_n_sync),
    .core_reset_pin_n         (core_rst_n),
    .scan_en                  (scan_en),
    .crd_in_valid             (crd_in_valid),
    .crd_in_data              (crd_in_data),
    .crd_out_valid            (crd_out_valid),
    .crd_out_data             (crd_out_data),
    .vc_allowance             (east_config.vc_allowance),
    .credit_init              (east_config.credit_init),
    .lossless_used            (lossless_used),
    .allowance_kept           (descriptors_kept && allowance_settled),
    .rel_notice_valid         (rel_notice_valid),
    .rel_notice_source_port   (rel_notice_source_port),
    .rel_notice_class         (rel_notice_class),
    .rel_notice_charge        (rel_notice_charge),
    .rel_notice_cells         (rel_notice_cells),
    .downstream_hold          (downstream_hold),
    .downstream_clear         (downstream_clear),
    .downstream_total_valid   (downstream_total_valid),
    .downstream_total_port    (downstream_total_port),
    .downstream_total_vc      (downstream_total_vc),
    .downstream_total         (downstream_total),
    .downstream_credit        (downstream_credit),
    .lossless_idle            (lossless_idle),
    .stale_releases           (stale_releases),
    .east_status              (east_status)
  );

endmodule
