Balingen-MMU design review
==========================

The plan was reviewed before any design work in three independent passes, each of which read only the requirements and the plan. One pass worked through ordinary operation, one through limits, errors and mode changes, and one recomputed the budgets. A second review of the corrected plan, done the same way, found S1 to S6. Every finding below was shown with a concrete failing case and checked against the plan and the kit's files, and every fix is now in the specification, the plan or the RTL. A result stays open until the test or run in its row passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - Port 0 is backlogged with 1,500-byte frames that its link drains at 8.2 Mpps, while port 1 is offered 100 Mpps of 64-byte frames. The round robin keeps giving port 0 the single dequeue channel, which then waits on deq_ready, and port 1 falls to about 8 Mpps.
     - high
     - A port is eligible only while its packets dequeued and not yet released are below PORT_LIMIT.
     - Directed testbench run with one slow port among four, checking that the other ports keep their offered rate.
     - open
   * - R2
     - Bank 3's free list is 19, 27, 35. A pop reads 19, a release of 43 is then linked ahead of 19, and the pop's return sets the head to 27, so 43 is lost, or 19 is allocated twice if 43 stays the head.
     - high
     - A release to a bank with a pop in flight is held until the pop's link returns.
     - Murphi model of the descriptor store, and a directed testbench run with a release to the popping bank, both checking that every descriptor has exactly one owner.
     - open
   * - R3
     - A counter at 2^23 - 1 is read low half first (all ones), an increment then carries into the high half, and the high-half read returns 1, so the pair reads 2^24 - 1. At one update a cycle the read port is never idle, so an increment displaced by a configuration read never finds a slot.
     - medium
     - Reading the low half latches the high half. A displaced increment waits in a per-queue pending count and is merged into the next update and into the read data.
     - Directed testbench run reading counters across a carry during full-rate dequeue, with every counter compared with the reference model.
     - open
   * - R4
     - After core_rst_n alone the core's downstream credit is zero while the partner's buffer is empty, so the VC never becomes eligible again. After mac_rst_n alone the credit returns queued in the cleared FIFO are lost for good.
     - high
     - Credit messages carry running totals, and a reset of either domain starts the initialization exchange.
     - Murphi model of the credit protocol with a reset of each domain, and directed testbench runs resetting each domain alone in mid-traffic, checking credit conservation after recovery.
     - open
   * - R5
     - Descriptor 17 is with egress when core_rst_n pulses. Its release in the first cycle after reset puts it on a free list beside the fresh-index counter's copy of 17.
     - high
     - core_rst_n resets the port group's whole core domain, egress included. A release with nothing outstanding is discarded and counted.
     - Directed testbench run with a release in the first cycle after the core reset ends, checking STALE_RELEASES and that no descriptor has two owners.
     - open
   * - R6
     - With one-cell packets the 2,016 usable descriptors run out before the 4,096-cell pool while every cell threshold still passes, and a lossless packet within its reserve then finds no descriptor.
     - high
     - Free descriptors are a second admission resource, with the lossless allowance kept back (completed by S2).
     - Directed testbench run of a one-cell drop-eligible flood followed by lossless traffic within reserve, which must never be dropped.
     - open
   * - R7
     - scan_en is held by case analysis in every mode, so its tree to the scan flops and clock gates is never timed.
     - medium
     - scan_en is a timed input in shift mode, with 40% of the period outside the block.
     - Sign-off timing check in shift mode, which must show scan_en paths to scan flops and clock gates.
     - open
   * - R8
     - core_rst_n falls in mid-cycle while enq_ready and deq_valid are 1, and at the next edge a request is taken and a descriptor handed out by logic that is being reset.
     - medium
     - The handshake outputs are gated by the reset pin and fall as soon as it asserts.
     - Directed testbench run asserting each reset mid-cycle with valid and ready high, checking that no transfer completes.
     - open
   * - R9
     - The downstream credit counters sat with the credit FIFOs at the south centre, about 90 um from the pick logic, which added 130 to 170 ps at SS to a scheduler loop with no wire allowance.
     - high
     - The downstream counters and the upstream accrual sit beside the scheduler in the east. Only the FIFO halves stay at the south.
     - Placed timing run at SS, checking that the pick loop's worst path stays within the east region.
     - open
   * - R10
     - A depth counter gated by the admission decision puts the decision on a clock gate's enable, which needs about 30 ps more setup than a flop and is clocked about 35 ps earlier, so the loop loses about 60 ps.
     - medium
     - Loop registers are gated only by enables known at the start of the cycle.
     - Placed timing run at SS, checking that no worst path ends on a clock gate's enable.
     - open
   * - R11
     - The kit's Liberty already charges 2.55 mW for each 256x64 and 4.97 mW for each 32x46, so adding the assumed 4 and 1.5 mW counts 6.55 and 6.47 mW. The bank row draws 4.6 W/mm2 and, fed at one point a bump over a uniform mesh, exceeds the 2% limit.
     - medium
     - Power views without data-pin power and with the 32x46 clock at 0.3809 pJ an edge, macro_mw of 1.45 mW on each 256x64, feed points spread over each bump pad, wider M8 straps over the row and a full-density macro grid. All twelve SRAM clock pins are counted.
     - Sign-off power and IR checks, first on the first placed database, showing 4.0 and 1.5 mW a macro and a drop within 2% on each rail.
     - open
   * - R12
     - Sign-off's utilisation figure counts the macros and reads about 64% where the plan's 52% is standard cells over the core less macros, so the outline rule could be judged on the wrong figure.
     - medium
     - The outline rule uses the plan's definition, and both figures are reported.
     - Floorplan check script in CI, reporting both figures.
     - open
   * - S1
     - A 40-cell drop-eligible packet arrives for an empty queue with 2 shared cells free. The threshold test passes, so the packet is admitted into cells kept back for lossless traffic.
     - high
     - A drop-eligible packet is admitted only if its cells do not exceed the free shared cells, else it is dropped with reason 3.
     - Directed testbench run with a large drop-eligible packet with 2 shared cells free, checking reason 3 and that the lossless allowance is untouched.
     - open
   * - S2
     - The descriptor count kept back only the lossless VCs' unused reserve. A partner sending one-cell packets against its full credit found the descriptors taken by drop-eligible traffic once its packets reached the headroom.
     - high
     - The full configured allowance (reserve and headroom of every source VC) is kept back in both the cell and the descriptor free counts.
     - Directed testbench run of a one-cell drop-eligible flood beside credited one-cell lossless traffic up to its full allowance, checking that no lossless packet is dropped.
     - open
   * - S3
     - Eight classes are enqueued in turn and fresh indices are issued in order, so class c receives indices c, c+8, c+16 and so on, all in bank c. Its enqueue writes and refill reads then share one single-port bank, and the class falls below line rate.
     - high
     - Each bank has its own prefetch FIFO, and a new placeholder comes from the bank after the tail's bank.
     - Directed testbench run of the sustained workload with classes enqueued in turn, measuring enqueue_per_kcycle and dequeue_per_kcycle against 1,000.
     - open
   * - S4
     - A packet from the partner on port 2 leaves on egress port 0. Its release returned upstream credit on port 0's link, so partner 2 ran out of credit and partner 0 was over-credited.
     - high
     - source_port is carried through enqueue, descriptor, dequeue and release. Reserve and upstream credit follow the source VC, downstream credit the egress VC.
     - Directed testbench run with traffic between different source and egress ports, checking every partner's credit totals against the reference model.
     - open
   * - S5
     - Nothing initialized the counter memories, so after power-up or a core reset a counter read returned the memory's old contents and every increment added to them.
     - medium
     - Each counter has a valid bit in flops, cleared by core reset, and a counter whose bit is clear reads as 0.
     - Directed testbench run starting the counter memories with random contents, and the four-state reset simulation, checking that every counter reads 0 after reset.
     - open
   * - S6
     - A MAC reset alone cleared the core's read pointer of the inbound credit FIFO at once while the core's synchronized copy of the write pointer kept its old value, so the core read stale entries as new credit totals.
     - high
     - The live domain sees the other's reset through its own synchronizer, stops, clears its half synchronously, and restarts only when both halves report clear.
     - Murphi model of the credit FIFO reset handshake, and directed testbench runs resetting each domain alone in mid-traffic, checking that no credit appears that a partner did not grant.
     - open
