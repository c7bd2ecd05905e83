--- a/rtl/balingen_mmu.sv
+++ b/rtl/balingen_mmu.sv
@@ -83,6 +83,14 @@
   east_status_t                east_status;
   logic                        clear_stale_releases;
   logic                        clear_credit_errors;
+  logic                        clear_ecc_corrected;
+  logic                        clear_ecc_uncorrected;
+  logic                        clear_ecc_where;
+  logic                        write_ecc_inject;
+  logic [15:0]                 ecc_corrected;
+  logic [15:0]                 ecc_uncorrected;
+  logic [21:0]                 ecc_error_where;
+  logic [18:0]                 ecc_inject;
 
   // ---------------------------------------------------------------------------
   // West units
@@ -107,7 +115,7 @@
   logic [TAG_W-1:0]              e1_tag;
   logic [REQUEST_ID_W-1:0]       e1_request_id;
   logic [CONFIG_ADDR_W-1:0]      e1_address;
-  logic [15:0]                   e1_data;
+  logic [18:0]                   e1_data;
 
   logic [CLASSES-1:0][2:0]       class_exponent;
   logic [VC_COUNT-1:0][11:0]     vc_reserve;
@@ -238,6 +246,14 @@
     .clear_credit_errors(clear_credit_errors),
     .ecn_read_data     (ecn_read_data),
     .ecn_marked        (ecn_marked),
+    .ecc_corrected     (ecc_corrected),
+    .ecc_uncorrected   (ecc_uncorrected),
+    .ecc_error_where   (ecc_error_where),
+    .ecc_inject        (ecc_inject),
+    .clear_ecc_corrected  (clear_ecc_corrected),
+    .clear_ecc_uncorrected(clear_ecc_uncorrected),
+    .clear_ecc_where   (clear_ecc_where),
+    .write_ecc_inject  (write_ecc_inject),
     .rsp_valid         (rsp_valid),
     .rsp_data          (rsp_data)
   );
@@ -251,7 +267,7 @@
     .e1_config_write(e1_config_write),
     .e1_class       (e1_class),
     .e1_address     (e1_address),
-    .e1_data        (e1_data),
+    .e1_data        (e1_data[15:0]),
     .decision_depth (decision_depth),
     .mark           (ecn_mark),
     .enq_post_valid (enq_post_valid),
@@ -301,6 +317,7 @@
   logic                               refill_return_nack;
   logic [QUEUE_W-1:0]                 refill_return_queue;
   descriptor_t                        refill_return_descriptor;
+  logic                               refill_error_found;
   logic [BANKS-1:0]                   bank_blocked;
 
   // Scheduler and egress
@@ -341,8 +358,18 @@
     .refill_return_queue      (refill_return_queue),
     .refill_return_descriptor (refill_return_descriptor),
     .bank_blocked             (bank_blocked),
+    .refill_error_found       (refill_error_found),
     .free_valid               (free_valid),
-    .free_index               (free_index)
+    .free_index               (free_index),
+    .clear_ecc_corrected      (clear_ecc_corrected),
+    .clear_ecc_uncorrected    (clear_ecc_uncorrected),
+    .clear_ecc_where          (clear_ecc_where),
+    .write_ecc_inject         (write_ecc_inject),
+    .ecc_inject_data          (e1_data),
+    .ecc_corrected            (ecc_corrected),
+    .ecc_uncorrected          (ecc_uncorrected),
+    .ecc_error_where          (ecc_error_where),
+    .ecc_inject               (ecc_inject)
   );
 
   mmu_scheduler u_scheduler (
@@ -361,6 +388,7 @@
     .refill_return_nack       (refill_return_nack),
     .refill_return_queue      (refill_return_queue),
     .refill_return_descriptor (refill_return_descriptor),
+    .refill_error_found       (refill_error_found),
     .bank_blocked             (bank_blocked),
     .pick_valid               (pick_valid),
     .pick_word                (pick_word),
--- a/rtl/mmu_bank_ctrl.sv
+++ b/rtl/mmu_bank_ctrl.sv
@@ -22,10 +22,15 @@
   input  logic                             release_valid_in,
   input  logic [7:0]                       release_address_in,
 
-  // Enqueue write from the post stage
+  // Enqueue write from the post stage, with its check bits
   input  logic                             post_valid,
   input  logic [7:0]                       post_address,
-  input  logic [DATA_W-1:0]                post_data,
+  input  logic [WORD_W-1:0]                post_data,
+
+  // Flips for the link word that enters the write queue in this cycle
+  input  logic                             inject_link,
+  input  logic [LINK_CHECK_W+LINK_W-1:0]   inject_flips,
+  output logic                             link_push,
 
   // Allocation of a prefetched index
   input  logic                             allocate,
@@ -37,7 +42,13 @@
   output logic                             return_valid,
   output logic                             return_nack,
   output logic [QUEUE_W-1:0]               return_queue,
-  output logic [DATA_W-1:0]                return_data,
+  output logic [WORD_W-1:0]                return_data,
+
+  // Checked pop of the list head
+  output logic                             pop_corrected,
+  output logic                             pop_uncorrected,
+  output logic [LINK_CHECK_W-1:0]          pop_syndrome,
+  output logic [7:0]                       pop_row,
 
   output logic [$clog2(WRITE_DEPTH+1)-1:0] write_count,
   output logic                             blocked,
@@ -47,7 +58,7 @@
   output logic                             sram_write,
   output logic [7:0]                       sram_address,
   output logic [67:0]                      sram_write_data,
-  // Check bits and the last bit are written as 0 and never read
+  // The last bit is written as 0 and never read
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [67:0]                      sram_read_data
   /* verilator lint_on UNUSEDSIGNAL */
@@ -84,6 +95,7 @@
   logic       link_valid;
   logic [7:0] link_address;
   logic [7:0] link_next;
+  logic [7:0] pop_next;
 
   mmu_free_list u_free_list (
     .clk            (clk),
@@ -99,7 +111,7 @@
     .pop_address    (pop_address),
     .pop_grant      (pop_grant),
     .pop_return     (pop_return),
-    .pop_next       (return_data[DATA_W-6 -: 8]),
+    .pop_next       (pop_next),
     .link_valid     (link_valid),
     .link_address   (link_address),
     .link_next      (link_next)
@@ -109,21 +121,29 @@
   logic               write_pop;
   logic               write_head_valid;
   logic [7:0]         write_head_address;
-  logic [DATA_W-1:0]  write_head_data;
+  logic [WORD_W-1:0]  write_head_data;
   logic [7:0]         lookup_address;
   logic               lookup_hit;
   logic [$clog2(WRITE_DEPTH)-1:0] lookup_entry;
   logic [$clog2(WRITE_DEPTH)-1:0] forward_entry;
-  logic [DATA_W-1:0]  forward_data;
-  logic [DATA_W-1:0]  link_data;
-
-  // A link word carries only the next index
-  assign link_data = {5'd0, link_next, 3'(BANK), (DATA_W - 16)'(0)};
+  logic [WORD_W-1:0]  forward_data;
+  logic [WORD_W-1:0]  link_data;
+  logic [LINK_W-1:0]  link_word;
+  logic [LINK_W-1:0]  link_stored;
+  logic [LINK_CHECK_W-1:0] link_check_stored;
+
+  // Encode the link word, which carries only the next index. Its unused bits
+  // are never checked, so an injected flip is applied to the coded bits only.
+  assign link_word = {link_next, 3'(BANK)};
+  assign link_stored = link_word ^ (inject_link ? inject_flips[LINK_W-1:0] : '0);
+  assign link_check_stored = link_check(link_word) ^ (inject_link ? inject_flips[LINK_CHECK_W+LINK_W-1:LINK_W] : '0);
+  assign link_data = {3'd0, link_check_stored, 5'd0, link_stored, (DATA_W - 16)'(0)};
+  assign link_push = link_valid;
 
   mmu_write_queue #(
     .DEPTH    (WRITE_DEPTH),
     .ADDRESS_W(8),
-    .DATA_W   (DATA_W)
+    .DATA_W   (WORD_W)
   ) u_write_queue (
     .clk           (clk),
     .rst_n         (rst_n),
@@ -164,7 +184,7 @@
   assign sram_enable = read_now || pop_grant || write_pop;
   assign sram_write = write_pop;
   assign sram_address = write_pop ? write_head_address : lookup_address;
-  assign sram_write_data = {9'd0, write_head_data};
+  assign sram_write_data = {1'b0, write_head_data};
 
   // Return stage: bank data or the forwarded queued write. The entry found
   // stays in place for the return cycle, because a read cycle pops nothing
@@ -190,10 +210,26 @@
     forward_entry <= lookup_entry;
   end
 
-  // Stored fields of the word: mark to next, length and pointer, tag
-  assign return_data = forward ? forward_data : sram_read_data[DATA_W-1:0];
+  // Stored fields of the word and its check bits
+  assign return_data = forward ? forward_data : sram_read_data[WORD_W-1:0];
   assign pop_return = return_pop;
 
+  // Check the popped link and correct the next index within the cycle. Every
+  // odd syndrome of the link code is a column or a check bit.
+  logic [LINK_W-1:0] link_read;
+  // The bank bits of a link are counted but never loaded
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [LINK_W-1:0] link_flipped;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign link_read = return_data[DATA_W-6 -: LINK_W];
+  assign pop_syndrome = return_data[DATA_W+4 -: LINK_CHECK_W] ^ link_check(link_read);
+  assign link_flipped = link_flips(pop_syndrome);
+  assign pop_next = link_read[LINK_W-1:3] ^ link_flipped[LINK_W-1:3];
+  assign pop_corrected = return_pop && ^pop_syndrome;
+  assign pop_uncorrected = return_pop && pop_syndrome != '0 && !(^pop_syndrome);
+  assign pop_row = pop_address;
+
   // A read and a pop never meet in one cycle
   always_ff @(posedge clk) begin
     if (rst_n) begin
--- a/rtl/mmu_config.sv
+++ b/rtl/mmu_config.sv
@@ -43,6 +43,16 @@
   input  logic [15:0]                       ecn_read_data,
   input  logic [15:0]                       ecn_marked,
 
+  // Error registers of the descriptor store, read at E1 and written from E1
+  input  logic [15:0]                       ecc_corrected,
+  input  logic [15:0]                       ecc_uncorrected,
+  input  logic [21:0]                       ecc_error_where,
+  input  logic [18:0]                       ecc_inject,
+  output logic                              clear_ecc_corrected,
+  output logic                              clear_ecc_uncorrected,
+  output logic                              clear_ecc_where,
+  output logic                              write_ecc_inject,
+
   // Response port
   output logic                              rsp_valid,
   output logic [23:0]                       rsp_data
@@ -94,6 +104,10 @@
   assign clear_stale_releases = e1_config_write && e1_address == 12'h005;
   assign clear_malformed = e1_config_write && e1_address == 12'h006;
   assign clear_credit_errors = e1_config_write && e1_address == 12'h007;
+  assign clear_ecc_corrected = e1_config_write && e1_address == 12'h008;
+  assign clear_ecc_uncorrected = e1_config_write && e1_address == 12'h009;
+  assign clear_ecc_where = e1_config_write && e1_address == 12'h00A;
+  assign write_ecc_inject = e1_config_write && e1_address == 12'h340;
 
   // ---------------------------------------------------------------------------
   // Registers, each behind its own clock gate
@@ -331,6 +345,18 @@
     if (e1_address == 12'h007) begin
       preselect = 23'(east_status.credit_errors);
     end
+    if (e1_address == 12'h008) begin
+      preselect = 23'(ecc_corrected);
+    end
+    if (e1_address == 12'h009) begin
+      preselect = 23'(ecc_uncorrected);
+    end
+    if (e1_address == 12'h00A) begin
+      preselect = 23'(ecc_error_where);
+    end
+    if (e1_address == 12'h340) begin
+      preselect = 23'(ecc_inject);
+    end
     if (e1_address[11:3] == 9'h002) begin
       preselect = 23'(class_exponent[e1_address[2:0]]);
     end
--- a/rtl/mmu_desc_store.sv
+++ b/rtl/mmu_desc_store.sv
@@ -34,13 +34,27 @@
   output descriptor_t           refill_return_descriptor,
   output logic [BANKS-1:0]      bank_blocked,
 
+  // A refill that found an error holds its queue for a cycle
+  output logic                  refill_error_found,
+
   // Released descriptors
   input  logic                  free_valid,
-  input  logic [INDEX_W-1:0]    free_index
+  input  logic [INDEX_W-1:0]    free_index,
+
+  // Error registers, cleared or written from the configuration
+  input  logic                  clear_ecc_corrected,
+  input  logic                  clear_ecc_uncorrected,
+  input  logic                  clear_ecc_where,
+  input  logic                  write_ecc_inject,
+  input  logic [18:0]           ecc_inject_data,
+  output logic [15:0]           ecc_corrected,
+  output logic [15:0]           ecc_uncorrected,
+  output logic [21:0]           ecc_error_where,
+  output logic [18:0]           ecc_inject
 );
 
-  localparam int DATA_W = 59;
-  localparam int POST_W = 3 + 8 + DATA_W + QUEUE_W;
+  localparam int DATA_W = WORD_DATA_W;
+  localparam int POST_W = 3 + 8 + WORD_W + QUEUE_W;
   localparam int POST_COUNT_W = $clog2(POST_DEPTH + 1);
 
   // Per-bank state seen by the post stage
@@ -50,6 +64,7 @@
   logic [BANKS-1:0]             allocate;
   logic [BANKS-1:0][2:0]        write_count;
   logic [BANKS-1:0]             post_push;
+  logic [BANKS-1:0]             link_push;
 
   // ---------------------------------------------------------------------------
   // Allocation and tails
@@ -140,6 +155,7 @@
 
   // Writes wait in order while their bank's queue is too full, and up to two
   // leave a cycle, so a backlog drains while posts keep arriving
+  logic [WORD_CHECK_W-1:0] post_check;
   logic [POST_W-1:0]       post_entry;
   logic [1:0]              waiting_pop;
   logic                    waiting_push;
@@ -150,12 +166,15 @@
   logic [1:0][POST_W-1:0]  offer;
   logic [1:0][2:0]         offer_bank;
   logic [1:0][7:0]         offer_address;
-  logic [1:0][DATA_W-1:0]  offer_data;
+  logic [1:0][WORD_W-1:0]  offer_data;
+  logic [1:0][WORD_W-1:0]  offer_word;
   logic [1:0][QUEUE_W-1:0] offer_queue;
   logic [1:0]              offer_room;
   logic [1:0]              offer_taken;
 
-  assign post_entry = {post_bank, post_address, post_data, post_queue};
+  // Encode the descriptor in the post stage, where the data come from flops
+  assign post_check = descriptor_check(post_data);
+  assign post_entry = {post_bank, post_address, post_check, post_data, post_queue};
 
   // The two oldest writes, from the waiting queue first
   assign offer_valid[0] = waiting_count != '0 || post_valid;
@@ -200,9 +219,60 @@
     .count_next(waiting_count_next)
   );
 
+  // ---------------------------------------------------------------------------
+  // Injected flips, for the next word that enters the chosen bank's write queue
+
+  logic              inject_armed;
+  logic [2:0]        inject_bank;
+  logic [WORD_W-1:0] inject_flips;
+  logic [1:0]        inject_offer;
+  logic [BANKS-1:0]  inject_link;
+  logic              inject_used;
+
+  assign inject_armed = ecc_inject[18];
+  assign inject_bank = ecc_inject[17:15];
+
+  // Positions above the stored word flip nothing
+  for (genvar i = 0; i < WORD_W; i++) begin : gen_inject_flip
+    assign inject_flips[i] = ecc_inject[6:0] == 7'(i) || (ecc_inject[14] && ecc_inject[13:7] == 7'(i));
+  end
+
+  for (genvar k = 0; k < 2; k++) begin : gen_inject_offer
+    assign inject_offer[k] = inject_armed && offer_taken[k] && offer_bank[k] == inject_bank;
+    assign offer_word[k] = offer_data[k] ^ (inject_offer[k] ? inject_flips : '0);
+  end
+
+  // A post and a link for one bank enter together, the post first
+  for (genvar b = 0; b < BANKS; b++) begin : gen_inject_link
+    assign inject_link[b] = inject_armed && inject_bank == 3'(b) && link_push[b] && !post_push[b];
+  end
+
+  assign inject_used = inject_offer != '0 || inject_link != '0;
+
+  // Arm on a write, disarm once the flips are placed
+  logic inject_enable;
+  logic inject_clk;
+
+  assign inject_enable = !rst_n || write_ecc_inject || inject_used;
+
+  mmu_clock_gate u_inject_gate (
+    .clk        (clk),
+    .enable     (inject_enable),
+    .test_enable(scan_en),
+    .gated_clk  (inject_clk)
+  );
+
+  always_ff @(posedge inject_clk) begin
+    if (!rst_n) begin
+      ecc_inject <= '0;
+    end else begin
+      ecc_inject <= write_ecc_inject ? ecc_inject_data : '0;
+    end
+  end
+
   // Route each taken write to its bank
   logic [BANKS-1:0][7:0]        push_address;
-  logic [BANKS-1:0][DATA_W-1:0] push_data;
+  logic [BANKS-1:0][WORD_W-1:0] push_data;
 
   for (genvar b = 0; b < BANKS; b++) begin : gen_post_push
     logic first_here;
@@ -212,7 +282,7 @@
     assign second_here = offer_taken[1] && offer_bank[1] == 3'(b);
     assign post_push[b] = first_here || second_here;
     assign push_address[b] = first_here ? offer_address[0] : offer_address[1];
-    assign push_data[b] = first_here ? offer_data[0] : offer_data[1];
+    assign push_data[b] = first_here ? offer_word[0] : offer_word[1];
   end
 
   // Tell the scheduler once the write is in its bank queue
@@ -296,7 +366,11 @@
   logic [BANKS-1:0]                  return_valid;
   logic [BANKS-1:0]                  return_nack;
   logic [BANKS-1:0][QUEUE_W-1:0]     return_queue;
-  logic [BANKS-1:0][DATA_W-1:0]      return_data;
+  logic [BANKS-1:0][WORD_W-1:0]      return_data;
+  logic [BANKS-1:0]                  pop_corrected;
+  logic [BANKS-1:0]                  pop_uncorrected;
+  logic [BANKS-1:0][LINK_CHECK_W-1:0] pop_syndrome;
+  logic [BANKS-1:0][7:0]             pop_row;
 
   for (genvar b = 0; b < BANKS; b++) begin : gen_bank
     logic        sram_enable;
@@ -320,6 +394,9 @@
       .post_valid        (post_push[b]),
       .post_address      (push_address[b]),
       .post_data         (push_data[b]),
+      .inject_link       (inject_link[b]),
+      .inject_flips      ({inject_flips[DATA_W+4 -: LINK_CHECK_W], inject_flips[DATA_W-6 -: LINK_W]}),
+      .link_push         (link_push[b]),
       .allocate          (allocate[b]),
       .prefetch_count    (prefetch_count[b]),
       .prefetch_front    (prefetch_front[b]),
@@ -328,6 +405,10 @@
       .return_nack       (return_nack[b]),
       .return_queue      (return_queue[b]),
       .return_data       (return_data[b]),
+      .pop_corrected     (pop_corrected[b]),
+      .pop_uncorrected   (pop_uncorrected[b]),
+      .pop_syndrome      (pop_syndrome[b]),
+      .pop_row           (pop_row[b]),
       .write_count       (write_count[b]),
       .blocked           (bank_blocked[b]),
       .sram_enable       (sram_enable),
@@ -347,22 +428,85 @@
     );
   end
 
-  // Gather the one refill return of the cycle
-  logic [DATA_W-1:0] gathered_data;
+  // ---------------------------------------------------------------------------
+  // Refill returns and their check
 
+  logic                    refill_error;
+  logic [WORD_CHECK_W-1:0] refill_syndrome;
+  logic [DATA_W-1:0]       refill_word;
+  logic [DATA_W-1:0]       refill_fixed;
+  logic [WORD_W-1:0]       gathered_word;
+  logic [DATA_W-1:0]       gathered_data;
+  logic [2:0]              gathered_bank;
+  logic                    bank_nack;
+  logic                    refill_hit;
+  logic [WORD_CHECK_W-1:0] syndrome_found;
+
+  // Gather the one refill return of the cycle. In the cycle after an error the
+  // head cache takes the corrected word, so a return then is refused and its
+  // queue repeats the read.
   always_comb begin
     refill_return_valid = 1'b0;
-    refill_return_nack = 1'b0;
+    bank_nack = 1'b0;
     refill_return_queue = '0;
-    gathered_data = '0;
+    gathered_word = '0;
+    gathered_bank = '0;
     for (int b = 0; b < BANKS; b++) begin
       refill_return_valid = refill_return_valid | return_valid[b];
-      refill_return_nack = refill_return_nack | return_nack[b];
+      bank_nack = bank_nack | return_nack[b];
       refill_return_queue = refill_return_queue | (return_valid[b] ? return_queue[b] : '0);
-      gathered_data = gathered_data | (return_valid[b] ? return_data[b] : '0);
+      gathered_word = gathered_word | (return_valid[b] && !refill_error ? return_data[b] : '0);
+      gathered_bank = gathered_bank | (return_valid[b] ? 3'(b) : '0);
+    end
+  end
+
+  assign refill_return_nack = bank_nack || (refill_return_valid && refill_error);
+  assign refill_hit = refill_return_valid && !refill_return_nack;
+  assign refill_fixed = refill_word ^ descriptor_flips(refill_syndrome);
+  assign gathered_data = gathered_word[DATA_W-1:0] | (refill_error ? refill_fixed : '0);
+
+  // Check beside the use, the syndrome registered
+  assign syndrome_found = gathered_word[WORD_W-1:DATA_W] ^ descriptor_check(gathered_word[DATA_W-1:0]);
+  assign refill_error_found = refill_hit && syndrome_found != '0;
+
+  // Row of each refill, carried to its check
+  logic [7:0] refill_row_issued;
+  logic [7:0] refill_row_read;
+  logic [7:0] refill_row;
+  logic [2:0] refill_bank;
+
+  always_ff @(posedge clk) begin
+    refill_row_issued <= refill_index[10:3];
+    refill_row_read <= refill_row_issued;
+  end
+
+  logic refill_check_enable;
+  logic refill_check_clk;
+
+  assign refill_check_enable = !rst_n || refill_hit || refill_error;
+
+  mmu_clock_gate u_refill_check_gate (
+    .clk        (clk),
+    .enable     (refill_check_enable),
+    .test_enable(scan_en),
+    .gated_clk  (refill_check_clk)
+  );
+
+  always_ff @(posedge refill_check_clk) begin
+    if (!rst_n) begin
+      refill_error <= 1'b0;
+    end else begin
+      refill_error <= refill_error_found;
     end
   end
 
+  always_ff @(posedge refill_check_clk) begin
+    refill_syndrome <= syndrome_found;
+    refill_row <= refill_row_read;
+    refill_bank <= gathered_bank;
+    refill_word <= gathered_word[DATA_W-1:0];
+  end
+
   always_comb begin
     refill_return_descriptor = '0;
     {refill_return_descriptor.mark,
@@ -374,6 +518,148 @@
      refill_return_descriptor.tag} = gathered_data;
   end
 
+  // ---------------------------------------------------------------------------
+  // Pop checks: the first uncorrected pop, else the first corrected one
+
+  logic       pop_found;
+  logic       pop_kind;
+  logic [2:0] pop_bank;
+  logic [3:0] pop_corrected_count;
+  logic [3:0] pop_uncorrected_count;
+
+  always_comb begin
+    pop_found = 1'b0;
+    pop_kind = 1'b0;
+    pop_bank = '0;
+    pop_corrected_count = '0;
+    pop_uncorrected_count = '0;
+    for (int b = BANKS - 1; b >= 0; b--) begin
+      pop_corrected_count = pop_corrected_count + 4'(pop_corrected[b]);
+      pop_uncorrected_count = pop_uncorrected_count + 4'(pop_uncorrected[b]);
+      if (pop_corrected[b] && !(pop_found && pop_kind)) begin
+        pop_found = 1'b1;
+        pop_bank = 3'(b);
+      end
+    end
+    for (int b = BANKS - 1; b >= 0; b--) begin
+      if (pop_uncorrected[b]) begin
+        pop_found = 1'b1;
+        pop_kind = 1'b1;
+        pop_bank = 3'(b);
+      end
+    end
+  end
+
+  // Held only while errors are in flight
+  logic [3:0]              pop_corrected_held;
+  logic [3:0]              pop_uncorrected_held;
+  logic [2:0]              pop_bank_held;
+  logic [7:0]              pop_row_held;
+  logic [LINK_CHECK_W-1:0] pop_syndrome_held;
+  logic                    pop_check_enable;
+  logic                    pop_check_clk;
+
+  assign pop_check_enable = !rst_n || pop_found || pop_corrected_held != '0 || pop_uncorrected_held != '0;
+
+  mmu_clock_gate u_pop_check_gate (
+    .clk        (clk),
+    .enable     (pop_check_enable),
+    .test_enable(scan_en),
+    .gated_clk  (pop_check_clk)
+  );
+
+  always_ff @(posedge pop_check_clk) begin
+    if (!rst_n) begin
+      pop_corrected_held <= '0;
+      pop_uncorrected_held <= '0;
+    end else begin
+      pop_corrected_held <= pop_corrected_count;
+      pop_uncorrected_held <= pop_uncorrected_count;
+    end
+  end
+
+  always_ff @(posedge pop_check_clk) begin
+    pop_bank_held <= pop_bank;
+    pop_row_held <= pop_row[pop_bank];
+    pop_syndrome_held <= pop_syndrome[pop_bank];
+  end
+
+  // ---------------------------------------------------------------------------
+  // Error counters and the held error
+
+  logic        refill_corrected;
+  logic        refill_uncorrected;
+  logic [3:0]  ecc_corrected_found;
+  logic [3:0]  ecc_uncorrected_found;
+  logic        found_any;
+  logic [21:0] found_first;
+
+  assign refill_corrected = refill_error && descriptor_correctable(refill_syndrome);
+  assign refill_uncorrected = refill_error && !descriptor_correctable(refill_syndrome);
+  assign ecc_corrected_found = pop_corrected_held + 4'(refill_corrected);
+  assign ecc_uncorrected_found = pop_uncorrected_held + 4'(refill_uncorrected);
+  assign found_any = refill_error || pop_corrected_held != '0 || pop_uncorrected_held != '0;
+
+  // Uncorrected first, then the refill before the pops
+  always_comb begin
+    if (refill_uncorrected || (refill_corrected && pop_uncorrected_held == '0)) begin
+      found_first = {1'b1, refill_uncorrected, 1'b0, refill_bank, refill_row, refill_syndrome};
+    end else begin
+      found_first = {1'b1, pop_uncorrected_held != '0, 1'b1, pop_bank_held, pop_row_held,
+                     3'd0, pop_syndrome_held};
+    end
+  end
+
+  logic count_enable;
+  logic count_clk;
+  logic where_enable;
+  logic where_clk;
+
+  assign count_enable = !rst_n || clear_ecc_corrected || clear_ecc_uncorrected || found_any;
+
+  // Take an error when none is held, or an uncorrected one over a corrected one
+  assign where_enable = !rst_n || clear_ecc_where
+                     || (found_any && (!ecc_error_where[21] || (!ecc_error_where[20] && found_first[20])));
+
+  mmu_clock_gate u_count_gate (
+    .clk        (clk),
+    .enable     (count_enable),
+    .test_enable(scan_en),
+    .gated_clk  (count_clk)
+  );
+
+  mmu_clock_gate u_where_gate (
+    .clk        (clk),
+    .enable     (where_enable),
+    .test_enable(scan_en),
+    .gated_clk  (where_clk)
+  );
+
+  // Count from 0 after a clear, so that errors counted at the clear's edge stay
+  logic [16:0] corrected_sum;
+  logic [16:0] uncorrected_sum;
+
+  assign corrected_sum = (clear_ecc_corrected ? 17'd0 : 17'(ecc_corrected)) + 17'(ecc_corrected_found);
+  assign uncorrected_sum = (clear_ecc_uncorrected ? 17'd0 : 17'(ecc_uncorrected)) + 17'(ecc_uncorrected_found);
+
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
+      ecc_corrected <= '0;
+      ecc_uncorrected <= '0;
+    end else begin
+      ecc_corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
+      ecc_uncorrected <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];
+    end
+  end
+
+  always_ff @(posedge where_clk) begin
+    if (!rst_n) begin
+      ecc_error_where <= '0;
+    end else begin
+      ecc_error_where <= found_any ? found_first : '0;
+    end
+  end
+
   // One post a cycle always finds a free index
   always_ff @(posedge clk) begin
     if (rst_n) begin
--- a/rtl/mmu_ingress.sv
+++ b/rtl/mmu_ingress.sv
@@ -40,7 +40,7 @@
   output logic [TAG_W-1:0]                  e1_tag,
   output logic [REQUEST_ID_W-1:0]           e1_request_id,
   output logic [CONFIG_ADDR_W-1:0]          e1_address,
-  output logic [15:0]                       e1_data
+  output logic [18:0]                       e1_data
 );
 
   localparam int PAIR_W = $clog2(VC_COUNT);
@@ -192,7 +192,7 @@
     e1_tag <= e0_head[12:0];
     e1_request_id <= e0_id;
     e1_address <= address;
-    e1_data <= e0_head[29:14];
+    e1_data <= e0_head[32:14];
   end
 
 endmodule
--- a/rtl/mmu_pkg.sv
+++ b/rtl/mmu_pkg.sv
@@ -147,4 +147,59 @@
     cells_of = {1'b0, length[LENGTH_W-1:8]} + {6'd0, |length[7:0]};
   endfunction
 
+  // SECDED codes of the descriptor store. Check bit j is the XOR of the bits
+  // set in row j, and a bit's column is the set of check bits it enters.
+  parameter int WORD_DATA_W = 59;
+  parameter int WORD_CHECK_W = 8;
+  parameter int WORD_W = WORD_DATA_W + WORD_CHECK_W;
+  parameter int LINK_W = 11;
+  parameter int LINK_CHECK_W = 5;
+
+  parameter logic [WORD_CHECK_W-1:0][WORD_DATA_W-1:0] DESCRIPTOR_CODE = {
+    59'h0FFFFF800000000, 59'h0FC0007FFF00000, 59'h683E007C00FFC00, 59'h5421E043C0F03F0,
+    59'h32111C22388E38E, 59'h710893112649A6D, 59'h70844A88952555B, 59'h704225844B12CB7
+  };
+
+  parameter logic [LINK_CHECK_W-1:0][LINK_W-1:0] LINK_CODE = {
+    11'h7F0, 11'h78E, 11'h66D, 11'h55B, 11'h4B7
+  };
+
+  function automatic logic [WORD_CHECK_W-1:0] descriptor_check(input logic [WORD_DATA_W-1:0] data);
+    for (int j = 0; j < WORD_CHECK_W; j++) begin
+      descriptor_check[j] = ^(data & DESCRIPTOR_CODE[j]);
+    end
+  endfunction
+
+  function automatic logic [LINK_CHECK_W-1:0] link_check(input logic [LINK_W-1:0] link);
+    for (int j = 0; j < LINK_CHECK_W; j++) begin
+      link_check[j] = ^(link & LINK_CODE[j]);
+    end
+  endfunction
+
+  // Data bits whose column equals the syndrome
+  function automatic logic [WORD_DATA_W-1:0] descriptor_flips(input logic [WORD_CHECK_W-1:0] syndrome);
+    for (int i = 0; i < WORD_DATA_W; i++) begin
+      logic [WORD_CHECK_W-1:0] column;
+      for (int j = 0; j < WORD_CHECK_W; j++) begin
+        column[j] = DESCRIPTOR_CODE[j][i];
+      end
+      descriptor_flips[i] = syndrome == column;
+    end
+  endfunction
+
+  function automatic logic [LINK_W-1:0] link_flips(input logic [LINK_CHECK_W-1:0] syndrome);
+    for (int i = 0; i < LINK_W; i++) begin
+      logic [LINK_CHECK_W-1:0] column;
+      for (int j = 0; j < LINK_CHECK_W; j++) begin
+        column[j] = LINK_CODE[j][i];
+      end
+      link_flips[i] = syndrome == column;
+    end
+  endfunction
+
+  // Corrected: a data bit's column or a single check bit
+  function automatic logic descriptor_correctable(input logic [WORD_CHECK_W-1:0] syndrome);
+    descriptor_correctable = $countones(syndrome) == 1 || descriptor_flips(syndrome) != '0;
+  endfunction
+
 endpackage
--- a/rtl/mmu_queue_head.sv
+++ b/rtl/mmu_queue_head.sv
@@ -23,6 +23,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  descriptor_t                  return_descriptor,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                         refill_error,
 
   // Decisions of the pick loop, and the pick of the cycle before
   input  logic                         grant,
@@ -32,6 +33,7 @@
 
   // Eligibility, registered
   output logic                         base_eligible,
+  output logic                         check_hold,
 
   // State for refills, the deficit charge and the dequeue word
   output logic                         need_refill,
@@ -49,13 +51,17 @@
   logic [INDEX_W-1:0]    pending;
 
   // ---------------------------------------------------------------------------
-  // Head cache, written only by a refill return
+  // Head cache, written by a refill return and by its corrected word a cycle
+  // later, which the return bus carries while check_hold is set
 
+  logic cache_load;
   logic cache_clk;
 
+  assign cache_load = return_hit || check_hold;
+
   mmu_clock_gate u_cache_gate (
     .clk        (clk),
-    .enable     (return_hit),
+    .enable     (cache_load),
     .test_enable(scan_en),
     .gated_clk  (cache_clk)
   );
@@ -83,8 +89,8 @@
   logic                  credit_fits;
   logic                  bank_free;
 
-  assign length_next = return_hit ? return_descriptor.length : cached.length;
-  assign next_bank = return_hit ? return_descriptor.next[2:0] : cached.next[2:0];
+  assign length_next = cache_load ? return_descriptor.length : cached.length;
+  assign next_bank = cache_load ? return_descriptor.next[2:0] : cached.next[2:0];
   assign valid_next = return_hit || (cache_valid && !grant);
 
   // Credit in cells covers the head when 256 times the credit reaches its length
@@ -138,10 +144,12 @@
       cache_valid <= 1'b0;
       base_eligible <= 1'b0;
       pick_refilled <= 1'b0;
+      check_hold <= 1'b0;
     end else begin
       cache_valid <= valid_next;
       base_eligible <= eligible_next;
       pick_refilled <= pick_refill;
+      check_hold <= return_hit && refill_error;
     end
   end
 
--- a/rtl/mmu_scheduler.sv
+++ b/rtl/mmu_scheduler.sv
@@ -24,6 +24,7 @@
   input  logic                               refill_return_nack,
   input  logic [QUEUE_W-1:0]                 refill_return_queue,
   input  descriptor_t                        refill_return_descriptor,
+  input  logic                               refill_error_found,
   input  logic [BANKS-1:0]                   bank_blocked,
 
   // Egress
@@ -50,6 +51,7 @@
 
   // Per-queue state
   logic [QUEUES-1:0]                 base_eligible;
+  logic [QUEUES-1:0]                 check_hold;
   logic [QUEUES-1:0]                 fit;
   logic [QUEUES-1:0]                 settling;
   logic [QUEUES-1:0]                 need_refill;
@@ -125,11 +127,13 @@
       .return_nack            (refill_return_valid && refill_return_nack
                                && refill_return_queue == QUEUE_W'(q)),
       .return_descriptor      (refill_return_descriptor),
+      .refill_error           (refill_error_found),
       .grant                  (grant[q]),
       .pick_refill            (pick_refill[q]),
       .other_refill           (other_refill[q]),
       .picked                 (pick_valid && pick_queue == QUEUE_W'(q)),
       .base_eligible          (base_eligible[q]),
+      .check_hold             (check_hold[q]),
       .need_refill            (need_refill[q]),
       .backlogged             (backlogged[q]),
       .head_reading           (head_reading[q]),
@@ -153,7 +157,9 @@
   for (genvar p = 0; p < PORTS; p++) begin : gen_port
     logic [CLASSES-1:0] candidate;
 
+    // A queue whose refill found an error waits for the corrected word
     assign candidate = base_eligible[p*CLASSES +: CLASSES]
+                     & ~check_hold[p*CLASSES +: CLASSES]
                      & ~strict_barred
                      & {CLASSES{port_ok[p] && egress_ok}};
 
