# Changes of the low-power revision's RTL against the ECN revision's, other than the revision constant.
# One a line: file | line in the revision | changed lines | reason (the power breakdown's group, its
# registers and its power in the compact derivative's release 1.3 sign-off) | first changed line.
# make source-change requires each to match exactly one difference; rewrite the list when a power patch changes.
mmu_admission.sv | 62 | 2 | lossless VC use counts behind one gate a VC, enabled on the registered entry changes (u_admission.lossless_used: 104 registers, 0.113 mW in the compact derivative's breakdown); lint waiver for one array on several gated clocks | // Each VC's use is written on its own gated clock
mmu_admission.sv | 65 | 1 | lossless VC use counts behind one gate a VC, enabled on the registered entry changes (u_admission.lossless_used: 104 registers, 0.113 mW in the compact derivative's breakdown); lint waiver for one array on several gated clocks | /* verilator lint_on MULTIDRIVEN */
mmu_admission.sv | 483 | 1 | lossless VC use counts behind one gate a VC, enabled on the registered entry changes (u_admission.lossless_used: 104 registers, 0.113 mW) | end
mmu_admission.sv | 484 | 26 | lossless VC use counts behind one gate a VC, enabled on the registered entry changes (u_admission.lossless_used: 104 registers, 0.113 mW) | // Lossless use follows the entries by one edge, so their enables,
mmu_config.sv | 233 | 29 | configuration sums behind a gate opened at the edge after a reserve or headroom write (u_config.allowance and partial: 176 registers, 0.193 mW) | // Clock the sums only at the edge after a reserve or headroom write
mmu_config.sv | 265 | 2 | configuration sums behind a gate opened at the edge after a reserve or headroom write (u_config.allowance and partial: 176 registers, 0.193 mW) | allowance <= {VC_COUNT{13'(2 * ALLOWANCE_DEFAULT)}};
mmu_config.sv | 270 | 2 | configuration sums behind a gate opened at the edge after a reserve or headroom write (u_config.allowance and partial: 176 registers, 0.193 mW) | allowance <= allowance_next;
mmu_config.sv | 377 | 1 | read value register behind a gate opened on a configuration read and the edge after (u_config.e2_preselect: 23 registers, 0.025 mW) | logic                    preselect_clk;
mmu_config.sv | 390 | 1 | read value register behind a gate opened on a configuration read and the edge after (u_config.e2_preselect: 23 registers, 0.025 mW) | e2_preselect <= '0;
mmu_config.sv | 400 | 15 | read value register behind a gate opened on a configuration read and the edge after (u_config.e2_preselect: 23 registers, 0.025 mW) | end
mmu_credit.sv | 211 | 2 | upstream credit exchange numbers behind one gate a port, opened on a queued initialization (u_credit.exchange: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | // Each port's number is written on its own gated clock
mmu_credit.sv | 214 | 1 | upstream credit exchange numbers behind one gate a port, opened on a queued initialization (u_credit.exchange: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | /* verilator lint_on MULTIDRIVEN */
mmu_credit.sv | 245 | 2 | upstream credit exchange numbers behind one gate a port, opened on a queued initialization (u_credit.exchange: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | logic exchange_clk;
mmu_credit.sv | 249 | 7 | upstream credit exchange numbers behind one gate a port, opened on a queued initialization (u_credit.exchange: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | mmu_clock_gate u_gate (
mmu_credit.sv | 257 | 2 | upstream credit exchange numbers behind one gate a port, opened on a queued initialization (u_credit.exchange: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | always_ff @(posedge exchange_clk) begin
mmu_credit.sv | 260 | 2 | upstream credit exchange numbers behind one gate a port, opened on a queued initialization (u_credit.exchange: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | end else begin
mmu_egress.sv | 173 | 2 | per-port outstanding counts behind one gate a port, opened when transfers and releases differ (u_egress.outstanding: 44 registers, 0.051 mW); lint waiver for one array on several gated clocks | // Each port's count is written on its own gated clock
mmu_egress.sv | 176 | 1 | per-port outstanding counts behind one gate a port, opened when transfers and releases differ (u_egress.outstanding: 44 registers, 0.051 mW); lint waiver for one array on several gated clocks | /* verilator lint_on MULTIDRIVEN */
mmu_egress.sv | 186 | 1 | per-port outstanding counts behind one gate a port, opened when transfers and releases differ (u_egress.outstanding: 44 registers, 0.051 mW); lint waiver for one array on several gated clocks | logic outstanding_clk;
mmu_egress.sv | 191 | 10 | per-port outstanding counts behind one gate a port, opened when transfers and releases differ (u_egress.outstanding: 44 registers, 0.051 mW); lint waiver for one array on several gated clocks | // A transfer and a release of the port in one cycle cancel
mmu_free_list.sv | 86 | 42 | free-list count, fresh index and list head and count behind three gates a bank, each opened on its own change (u_free_list.prefetch_count, fresh, list_head, list_count: 216 registers, 0.240 mW) | pop_busy <= 1'b0;
mmu_free_list.sv | 129 | 7 | free-list count, fresh index and list head and count behind three gates a bank, each opened on its own change (u_free_list.prefetch_count, fresh, list_head, list_count: 216 registers, 0.240 mW) | end else begin
mmu_free_list.sv | 138 | 9 | free-list count, fresh index and list head and count behind three gates a bank, each opened on its own change (u_free_list.prefetch_count, fresh, list_head, list_count: 216 registers, 0.240 mW) | end else begin
mmu_free_list.sv | 149 | 4 | free-list count, fresh index and list head and count behind three gates a bank, each opened on its own change (u_free_list.prefetch_count, fresh, list_head, list_count: 216 registers, 0.240 mW) | end else if (link_valid) begin
mmu_free_list.sv | 153 | 19 | free-list count, fresh index and list head and count behind three gates a bank, each opened on its own change (u_free_list.prefetch_count, fresh, list_head, list_count: 216 registers, 0.240 mW) | list_head <= pop_next;
mmu_queue_head.sv | 82 | 1 | per-queue cache and refill flags behind one gate each a queue, enabled from the registered cache state, refill issue and return (u_queue_head.cache_valid, base_eligible, pick_refilled, refill_busy, retry: 160 registers, 0.183 mW) | logic                  eligible_next;
mmu_queue_head.sv | 97 | 8 | per-queue cache and refill flags behind one gate each a queue, enabled from the registered cache state, refill issue and return (u_queue_head.cache_valid, base_eligible, pick_refilled, refill_busy, retry: 160 registers, 0.183 mW) | assign eligible_next = valid_next && bank_free && (credit_fits || !lossless);
mmu_queue_head.sv | 121 | 17 | per-queue cache and refill flags behind one gate each a queue, enabled from the registered cache state, refill issue and return (u_queue_head.cache_valid, base_eligible, pick_refilled, refill_busy, retry: 160 registers, 0.183 mW) | // Gate the head flags on a cached head, a return or a pick's refill
mmu_queue_head.sv | 139 | 27 | per-queue cache and refill flags behind one gate each a queue, enabled from the registered cache state, refill issue and return (u_queue_head.cache_valid, base_eligible, pick_refilled, refill_busy, retry: 160 registers, 0.183 mW) | base_eligible <= 1'b0;
mmu_queue_head.sv | 168 | 22 | per-queue cache and refill flags behind one gate each a queue, enabled from the registered cache state, refill issue and return (u_queue_head.cache_valid, base_eligible, pick_refilled, refill_busy, retry: 160 registers, 0.183 mW) | end else begin
mmu_queue_head.sv | 191 | 21 | per-queue cache and refill flags behind one gate each a queue, enabled from the registered cache state, refill issue and return (u_queue_head.cache_valid, base_eligible, pick_refilled, refill_busy, retry: 160 registers, 0.183 mW) | end else begin
mmu_queue_head.sv | 213 | 23 | per-queue head index and pending count behind one gate each a queue, enabled on the registered pick, the registered enqueue notice and the registered refill issue (u_queue_head.head_index and pending: 704 registers, 0.747 mW) | head_index <= cached.next;
mmu_queue_head.sv | 225 | 4 | assertions that the refill gate's exact next values rest on (a refused read has a refill in flight; a retry is never set with a hit or a pick's refill) | assert (!(return_nack && !refill_busy))
mmu_scheduler.sv | 287 | 22 | per-port lossless outstanding count behind one gate a port, opened when picks and frees differ (u_scheduler.lossless_outstanding: 44 registers, 0.049 mW) | // Gate the count on a pick or a release of this port
mmu_scheduler.sv | 311 | 1 | per-port lossless outstanding count behind one gate a port, opened when picks and frees differ (u_scheduler.lossless_outstanding: 44 registers, 0.049 mW) | lossless_outstanding <= '0;
mmu_scheduler.sv | 314 | 1 | per-port lossless outstanding count behind one gate a port, opened when picks and frees differ (u_scheduler.lossless_outstanding: 44 registers, 0.049 mW) | lossless_outstanding <= lossless_outstanding + INDEX_W'(lossless_picked) - INDEX_W'(lossless_freed);
mmu_statistics.sv | 41 | 2 | statistics word flags behind one gate a flag, opened on its registered update (word_valid: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | // Each flag is written on its own gated clock
mmu_statistics.sv | 44 | 1 | statistics word flags behind one gate a flag, opened on its registered update (word_valid: 64 registers, 0.070 mW); lint waiver for one array on several gated clocks | /* verilator lint_on MULTIDRIVEN */
mmu_statistics.sv | 170 | 1 | staged increment behind a gate opened on an update, a pending flag or a non-zero increment (stage_increment: 52 registers, 0.058 mW) | stage_increment <= '0;
mmu_statistics.sv | 178 | 1 | staged increment behind a gate opened on an update, a pending flag or a non-zero increment (stage_increment: 52 registers, 0.058 mW) | stage_increment <= pending_sum;
mmu_statistics.sv | 181 | 22 | staged increment behind a gate opened on an update, a pending flag or a non-zero increment (stage_increment: 52 registers, 0.058 mW) | end
mmu_statistics.sv | 238 | 1 | statistics word flags behind one gate a flag, opened on its registered update (word_valid: 64 registers, 0.070 mW) | word_valid <= '0;
mmu_statistics.sv | 240 | 21 | statistics word flags behind one gate a flag, opened on its registered update (word_valid: 64 registers, 0.070 mW) | end
mmu_statistics.sv | 289 | 19 | read data and high latch behind gates opened on a registered read (read_data and high_latch: 92 registers, 0.100 mW) | logic read_clk;
mmu_statistics.sv | 309 | 1 | read data and high latch behind gates opened on a registered read (read_data and high_latch: 92 registers, 0.100 mW) | high_latch <= '0;
mmu_statistics.sv | 311 | 3 | read data and high latch behind gates opened on a registered read (read_data and high_latch: 92 registers, 0.100 mW) | end else begin
mmu_statistics.sv | 316 | 8 | read data and high latch behind gates opened on a registered read (read_data and high_latch: 92 registers, 0.100 mW) | always_ff @(posedge latch_clk) begin
mmu_write_queue.sv | 47 | 16 | write-queue count behind a gate opened when pushes and the pop differ in number (u_write_queue.count: 24 registers, 0.031 mW) | // Clock the count only when pushes and the pop differ in number
