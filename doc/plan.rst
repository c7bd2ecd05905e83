Balingen-MMU plan
=================

Balingen-MMU admits or drops the packet descriptors of one 400G port group, keeps the admitted ones in 32 queues (four egress ports of eight classes), hands one of them to egress in every cycle, and frees each descriptor when egress releases its cells. It makes one admission and one dequeue decision in every cycle of core_clk at 900 MHz in ASAP7. Descriptors are held in eight single-port SRAM banks, the per-queue statistics in two small two-port SRAMs, and everything else in flops. Link credits are exchanged with the MAC on mac_clk, which is asynchronous to core_clk. The block is built flat, as the single level ``balingen_mmu``, in a base revision and an ECN revision that share one outline and pin placement.

What is seen at the ports and registers is specified in *Balingen-MMU interface*. This plan specifies how the block is built, and you should read the two together. A rule that came from the design review carries its row there (R1 to R12, S1 to S6) in parentheses.

Design and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 52 18

   * - Unit
     - Region
     - Contents
     - Storage
   * - Ingress
     - west
     - E0 input register at the pins, E1 decode (request kind, queue, cell count, one-hot queue select), enq_ready
     - flops
   * - Admission
     - west
     - E2 decision loop, depth and packet counters, shared free counts, reserve and headroom counters, tail index and byte count of each queue
     - flops
   * - Configuration
     - west
     - registers written and read by configuration requests, answered from E3
     - flops
   * - Descriptor store
     - band under the bank row
     - eight bank controllers, per-bank write queues and prefetch FIFOs, free lists, bank crossbar
     - 8 x fakeram_256x64
   * - Scheduler
     - east
     - per-port strict priority and DWRR, port round robin, head-descriptor cache, deficits, refill state, downstream credit counters
     - flops
   * - Egress
     - east
     - dequeue output register and skid buffer, release input register
     - flops
   * - Credit manager
     - east and south centre
     - upstream credit accrual and coalescing (east), both asynchronous FIFOs and the mac_clk registers (south centre)
     - flops
   * - Statistics
     - south-west and south-east corners
     - drop counters (west) and transmit counters (east), pending counts, latched high halves, valid bits
     - 2 x fakeregfile_32x46
   * - ECN (ECN revision only)
     - west
     - per-class marking thresholds and probability ramp beside E2
     - flops

An enqueue request taken at edge k is held in the E0 register at the west pins from edge k, decoded into E1 at edge k+1 and decided at edge k+2, when the loop registers take its updates. The E3 register at the west pins takes the response at edge k+3, and the same stage posts the descriptor write to its bank's write queue and the drop-counter update. The response therefore leaves three cycles after the request, within the specification's limit of five. Configuration requests use the same stages.

On the dequeue side the scheduler's pick is registered, and the next cycle moves the picked queue's cached head descriptor into the egress register at the east pins and issues the read that refills the cache. deq_valid holds until deq_ready, and the skid buffer keeps deq_ready out of the pick logic.

Every signal between regions is registered at both ends and lies outside the two loops: the enqueue notice (west to east), the dequeue notice and releases (east to west), credit totals (south to east) and upstream totals (east to south). A release or dequeue transferred at edge e reaches the west at edge e+1 and is applied at edge e+2, in the same update as the decision for the request taken at edge e, which gives the visibility rule of the interface (Admission).

Cycle budget
~~~~~~~~~~~~

Both loops are closed at SS (0.63 V, 100 C) with 5% OCV and 33 ps of uncertainty. Every loop register is a scan flop after insertion, so the budget uses SDFHx1_ASAP7_75t_R from the kit's SS sequential Liberty (RVT), read at 20 ps clock slew, 40 ps data slew and 2.88 fF load. The setup figure is the worse of the rising and falling tables.

==============================================  =====
Item                                            ps
==============================================  =====
core_clk period                                 1,111
setup uncertainty                               -33
SDFHx1 setup at D                               -37
5% OCV on the launching path (1,041 / 1.05)     -50
SDFHx1 clock to QN (96.6 rising, 98.7 falling)  -99
OCV on the unshared clock tree, local skew      -15
left for logic and wire                         877
==============================================  =====

From the kit's SS combinational Liberty at 40 ps input slew and 2.88 fF, a NAND2x1 takes 42 ps in RVT and 30 ps in SLVT, and an INVx1 37 ps and 25 ps. At about 40 ps a level, 20 levels take 800 ps and leave about 75 ps for wire, which covers a loop inside one region (about 50 um across) but not a trip to another region. SLVT cells go on the loops' longest paths, within the specification's limit of 35% SLVT cells.

Admission loop
~~~~~~~~~~~~~~

A decision reads the depth and packet count of its queue, the shared free counts and the source VC's reserve and headroom counters, and writes them back at the same edge. The free counts are held as signed registers of POOL_CELLS - R - used, so the threshold needs no subtraction, and a write to POOL_CELLS, VC_RESERVE or VC_HEADROOM is folded into them as a change within four edges, as the interface allows.

The loop is shortened by working one request ahead. In E1 the next request's depth, packet count, reserve and headroom entries are selected from the 32 queues and the 4 x LOSSLESS_VCS pairs, and the next request's thresholds are formed for both outcomes of the current decision (the free count with and without the current packet, clamped at 0 and shifted by the next request's CLASS_EXPONENT). Every counter's next value is likewise formed for both outcomes. The decision therefore compares registered values and only selects among results that are ready, and when the next request repeats the current queue or VC the updated entry is forwarded to it.

=======================================================================  ======
Step on the longest path                                                 Levels
=======================================================================  ======
compares of the registered entries against the registered thresholds     5
decision, reason and charge from the four checks                         3
select of the precomputed next values and the next request's thresholds  2
forwarding when the next request repeats the queue or VC                 2
fan-out of the decision to the written registers                         3
total                                                                    15
=======================================================================  ======

The longest path that does not pass through the decision (free count less the packet's cells, clamp and shift) takes about 12 levels before the same select, so both stay under 20 levels with the buffering that placement adds.

The ECN mark reads the selected depth but writes no loop register, so it adds no level to the loop (ECN marking, below).

ECN marking
~~~~~~~~~~~

The ECN revision decides the mark of each packet beside the admission decision, from values that are ready at the start of E2, and registers it at E3 with the rest of the posted descriptor. The rule is the interface specification's (ECN marking). For a request taken at edge k, the E1 register holds it from edge k+1 and the E2 registers, current_depth among them, from edge k+2. The decision is formed in the cycle after edge k+2 and takes effect at edge k+3, when the loop registers, the E3 post register and the response register load.

In E1, from edge k+1 to k+2, the request's class selects ECN_MIN, ECN_MAX, ECN_SLOPE and the enable bit, and the generator's low byte r is multiplied by ECN_SLOPE. The product shifted right by 8 (16 bits), ECN_MIN, ECN_MAX and the enable bit are registered into E2 at edge k+2, and the generator steps eight places at the same edge when E1 holds a decided packet. A core reset presets the generator to 0xACE1, since a cleared generator would stay at 0. The multiply is the longest step: about 3 levels of class select, 1 of partial products, 8 of reduction and 8 of carry propagation into bits 23:8, 20 levels in all, which is the plan's limit for one cycle. The synthesis and layout slack of this path is reported in the run records of the ECN revision.

In E2, from edge k+2 to k+3, current_depth holds the depth that this request's decision compares, and it is compared with ECN_MIN and ECN_MAX, and depth - ECN_MIN with the registered product. These are about 10 levels from registers to the mark flop of the E3 post register at edge k+3. Only admitted packets are posted, so the mark flop needs no term from the decision. ECN_MARKED is incremented from the E3 register (a posted packet with its mark set), and a read adds the mark still held there, so a request taken at edge k+1, whose read is taken in its own E2 cycle, already counts the packet taken at edge k, as the specification requires. Nothing is added to the decision's fan-out. The mark reads the loop register current_depth and writes no loop register: it adds three comparator loads to each depth bit and no level to the admission loop. On the dequeue side the mark rides in the descriptor, so the scheduler loop is unchanged.

The descriptor store keeps the mark in bit 63 of the 64-bit bank word, which the base revision writes as 0. The word that the post queue and the write queues carry grows from 58 to 59 bits, with the mark as its top bit, and the refill path, the head cache and the egress skid buffer each carry it, so the egress register puts it on deq_data bit 63.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Cells
   * - ECN_MIN, ECN_MAX, ECN_SLOPE of 8 classes, ECN_ENABLE
     - 344
     - about 500
   * - generator, E2 registers, ECN_MARKED
     - 80
     - about 200
   * - 8 x 16 multiply, compares, class select
     -
     - about 650
   * - register decode and read select
     -
     - about 300
   * - mark bit in the post queue, write queues, head cache and skid buffer
     - about 80
     - about 150
   * - total
     - about 500
     - about 1,800

That is about 4% of the base revision's cells, half the 8% that the architecture allowed, which put the ECN revision at 56% utilization. Sign-off counts 50,488 synthesized cells for the ECN revision against 48,614 for the base revision with the post-queue fix, 1,874 cells (3.9%) and 496 flops more (run record "Sign-off of both revisions"), so the planned size of the ECN revision is corrected to about 4% over the base. At that growth the ECN revision lands near 51.5% x 1.04 = 53.6% in the frozen outline, and the routed layout measures 53.5%. The 56% target stays the limit that the ECN revision's own utilization check holds it to, and the routed figure is in the run records of the ECN revision.

Scheduler loop
~~~~~~~~~~~~~~

Each port picks among its eligible queues, one port is granted per cycle, and the deficit, credit and round-robin updates of the pick are seen by the next pick. Downstream credit is held per (port, VC) as S, the cells scheduled since the last initialization, and C = G - S, so eligibility is a single compare. A pick subtracts its cells from C and adds them to S. A total G from the credit FIFO arrives as a registered update and sets C to G - S directly.

=================================================================  ======
Step on the longest path                                           Levels
=================================================================  ======
deficit flags and C against head cells, per queue                  2
earliest finish round among the waiting queues, from the registers 3
strict priority, then DWRR from the round-robin pointer, per port  4
round robin over the ports with an eligible queue                  3
select of the precomputed deficit, credit and pointer updates      2
fan-out of the grant                                               3
total                                                              17
=================================================================  ======

A DWRR queue may be picked while its deficit is not negative, and one packet may overdraw it. Each port counts its rounds (17 bits, modulo 2^17). A charge that overdraws its queue by a debt of D bytes sets the queue's finish round to a base round plus ceil(D / Q), Q the queue's quantum (a quantum of 0 counts as 1 byte), and keeps the rest of the last quantum, ceil(D / Q) x Q - D, as the deficit that the queue will hold once that round is reached. The base is the port's round count, or the queue's own finish round where rounds have passed it (below). ceil(D / Q) comes from a division of two bits a row, seven rows over four cycles from the charge, so the finish round is known at the cycle in which the queue's next head is back from its refill; until then the queue is settling. When no eligible queue of the port fits, the port's pick is a round pick: its count goes in one step to the earliest finish round among the eligible waiting queues, and that queue is picked. Every waiting queue gets the same rounds up to its own finish round, so the quanta alone set the shares whatever the packet lengths.

A round pick can find a queue of the port that can't be picked yet: a queue whose next head is being read and that ranks first, fits, or is being charged or in its division, or an eligible queue whose division ends in this cycle beside other eligible queues. The round then waits a cycle, and the port makes no request, where that costs no dequeue: while another port requests without waiting, or while three or more picked words wait in the egress. Otherwise the port picks its earliest eligible queue, and rounds may pass the queue that could not be picked. That queue keeps them. Its next finish round counts on from its own finish round rather than from the count, for up to 2^(14 - m) rounds behind the count with a quantum of 2^m to 2^(m+1) - 1 bytes, about one longest packet (16 to 32 KB). While its division runs it stays fit, so it can be picked again as soon as its head is back. Where that division ends ahead of the count, the pick was made without deficit, and the next finish round counts on from there, so the pick is charged to the queue. A queue held for its downstream credit or a blocked bank with deficit left, or emptied by a pick, takes none of the rounds that pass it and starts again from the count. A queue whose division ends in the cycle in which it becomes eligible again is picked alone when it is the port's only eligible queue. A DWRR queue alone on its port is served without its deficit and leaves it at zero.

The order of each port's finish rounds is kept in registers, one a pair of the port's queues, rewritten for the queue whose division ends, so the pick loop finds the earliest waiting queue from registers in a few gates. The waits decide no more than whether a port requests, from its queues' registered state and the egress count, so they add a term to each port's request ahead of the round robin over the ports.

A register written by either loop is gated only by an enable known at the start of the cycle (a valid stage with its queue index), never by the loop's own decision. ICGx1's enable setup is 66 ps against 37 ps at a flop's D, and the gate is clocked about 35 ps ahead of the registers behind it, so a gated loop register would cost about 60 ps (R10).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 10 44

   * - Clock
     - Pin
     - func period
     - shift period
     - Domain (registers are estimates)
   * - core_clk
     - south edge, centre
     - 1.111 ns
     - 10 ns
     - all logic except the MAC side of the credit FIFOs, with about 10,000 registers, 300 clock gates and 12 SRAM clock pins
   * - mac_clk
     - south edge, beside core_clk
     - 1.2412 ns
     - 10 ns
     - crd_in capture, crd_out launch and the MAC halves of both credit FIFOs, with about 400 registers

The two clocks are asynchronous. A multi-bit value crosses only through an asynchronous FIFO with Gray-coded pointers, and a single control bit through a two-stage ``mmu_sync``. Every crossing path is bounded by set_max_delay of one core_clk period (1.111 ns), so that the bits of a Gray pointer arrive within one period of each other. No crossing is declared false.

In ``func`` both clocks run at speed and scan_en is set to 0 by case analysis. In ``shift`` both clocks run at 10 ns and scan_en is an input with 40% of the period as its outside delay, so its tree to every scan flop and clock gate is timed (R7). Capture cycles use the functional clocks and are covered by ``func``.

Resets
~~~~~~

Each domain has its own active-low reset pin, asserted asynchronously and released through ``mmu_reset_sync`` in its own domain two edges after the pin rises. The kit's scan flops have no asynchronous clear, so every register except those of the reset synchronizers clears synchronously from the synchronized reset. The domain's clock must run while its reset is asserted, and the synchronizer gives at least two edges of reset for a pulse of any length. The handshake outputs fall as soon as the reset pin asserts, so no port completes a transfer with the logic behind it in reset (R8). enq_ready and rsp_valid are gated by core_rst_n itself and by the synchronized core reset, whose asynchronous clear also follows the pin, so they stay low until the domain has left reset even after a pulse between two clock edges, which the registers behind them see only at the next edge. deq_valid is gated by the synchronized core reset and crd_out_valid by the MAC domain's synchronized resets.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - core domain
     - MAC domain
   * - core_rst_n alone
     - Clears queues, counters, configuration, free lists and the counters' valid bits. enq_ready stays 0 until the ninth rising edge of core_clk after core_rst_n rises, while the prefetch FIFOs are loaded from the fresh-index counters. The initialization exchange then runs for every port.
     - Sees the core reset through its own synchronizer, stops, clears its FIFO halves and waits for the handshake below.
   * - mac_rst_n alone
     - Keeps queues, counters and credit totals. Sees the MAC reset through its own synchronizer, stops, clears its FIFO halves, and after the restart runs the initialization exchange for every port.
     - Clears its registers and FIFO halves. crd_out_valid is 0 from the assertion.

The counter memories are not cleared by reset. Each counter has a valid bit in flops, cleared by core reset, and a counter whose bit is clear reads as 0 and is written whole at its first update (S5).

Credit FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each credit FIFO has a write half in one domain and a read half in the other. A reset must never clear the live domain's half asynchronously, because a pointer that changes under the live domain can show an entry that was never written and inject a credit (S6). The halves are cleared by a handshake instead. Each side holds its FIFO halves cleared and idle unless it is running, and sees the other side's reset and handshake state only through its own synchronizers. The core side holds a run request, and the MAC side a state that steps through idle, run, stopping and waiting, Gray-coded so that the core never reads a false state across the crossing.

1. The core side raises its request only when it sees the MAC side idle and out of reset.
2. The MAC side goes from idle to run when it sees the request with the core out of reset, and the core side runs once it sees the MAC side in run.
3. A side stops and clears its halves as soon as it sees the other side in reset or no longer running. The core side drops its request when it stops.
4. The MAC side passes through stopping and then waits until it sees the request low, which shows that the core side has stopped and cleared its halves, before it returns to idle.
5. Both sides therefore restart from zero pointers only when both halves are clear. Messages in the FIFOs are lost, and the running totals they carried are restored by the initialization exchange, which starts after the restart.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 7 16 10 21 12

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Signal pins
     - Clock pins
   * - Descriptor banks
     - fakeram_256x64
     - 8
     - 16.72 x 42.00
     - 702.2
     - 139, left edge, M4, every 0.288 um
     - clk
   * - Drop and transmit counters
     - fakeregfile_32x46
     - 2
     - 6.08 x 16.80
     - 102.1
     - 152, left edge, M4
     - rclk, wclk

The ten macros cover 5,822 um2. Both have a typical-corner Liberty only (0.7 V, 25 C), with one flat value in every table. Their timing at SS and FF is therefore an estimate, and the constraints derate their delays and checks by 10% at every corner. Every result that rests on these figures (the read path, hold at the macro inputs, macro power) is marked as an estimate where it is reported.

=====================  ============  =====================
Figure                 Liberty (TT)  used, +10% (estimate)
=====================  ============  =====================
clock to read data     218 ps        240 ps
setup at every input   50 ps         55 ps
hold at every input    50 ps         55 ps
minimum clock period   157 ps        173 ps
clock pin capacitance  25 fF         25 fF
=====================  ============  =====================

The testbench uses the project's own models of both macros, written from their LEF pins. The kit's fakeregfile_32x46 model does not compile (a trailing comma leaves a null port, and an ``else`` follows the end of its block), and it ignores the write mask. Both kit models also OR the write data into the stored word instead of replacing it. The 32x46 wrapper ties the mask to all ones and both clocks to core_clk.

Descriptor store
----------------

The 2,048 descriptors are interleaved over the eight banks by index bits 2:0, with bits 10:3 as the row. Each queue owns one placeholder at its tail, so 2,016 descriptors are usable. An enqueue is one full-word write into the tail placeholder, with its next link set to a newly allocated placeholder, so no read-modify-write is needed.

The new placeholder comes from the bank after the tail's bank ((tail bank + 1) mod 8). Consecutive descriptors of one queue therefore sit in consecutive banks, and a queue at line rate spreads its enqueue writes and refill reads over all eight banks (S3). If that bank has no prefetched index, the next bank in order that has one is used. Each bank keeps up to four free indices in a prefetch FIFO in flops, refilled by a free-list pop in an idle cycle of that bank. A released index goes straight into its bank's prefetch FIFO when there is room, and is otherwise linked onto the bank's free list by one write. A release to a bank whose pop is still in flight is held until the pop's next link returns, so the list head is never written twice (R2). After reset a fresh-index counter per bank hands out that bank's rows once, so no memory sweep is needed.

Per cycle the store sees at most two reads (a refill and a pop) and two writes (an enqueue and a free-list link) over eight single-port banks. Reads go first, and writes wait in per-bank write queues. A read of a descriptor whose write is still queued is answered from the write queue. When a write queue reaches its high-water mark, enq_ready falls and the scheduler skips queues whose next read falls in that bank, so a release is never refused.

The ownership and ordering rules (free lists, placeholders, posted writes, forwarding and pops in flight) are checked in a Murphi model of the store before its RTL is written.

Credit protocol
---------------

Credits move as running totals per (port, VC) modulo 2^16, so a lost or coalesced message loses no credit. The fields, the rules for each direction and the initialization exchange are given in *Balingen-MMU interface*, sections Credits and Resets.

Downstream, a total arriving on crd_in crosses the inbound FIFO to the east, where it sets C = G - S from the stored S, and every lossless pick subtracts its cells from C. Upstream, U of each (source port, VC) grows by the cells of every valid release charged to reserve or headroom, and a changed flag marks the pair. The core side pushes the current total of a flagged pair whenever the outbound FIFO has room, and while it is full further releases only update U. Returns are thereby coalesced, and the mac_clk side sends at most one message a cycle (805.66 M/s). Reserve and upstream credit follow the source VC, downstream credit the egress VC, and source_port is carried through enqueue, descriptor, dequeue and release for that purpose (S4).

The initialization exchange runs after a core reset, after a MAC reset alone and on a write to CREDIT_INIT, once the FIFOs have restarted. The protocol, with its reset handshake and initialization exchange, is checked in a second Murphi model before its RTL is written.

Size
----

LOSSLESS_VCS (per port, accepted 2 to 6) moves the size most. One step adds four (port, VC) pairs, each with reserve and headroom counters and limits, G, C and U, and their adders and compares. The figures below are estimates until the first synthesis.

=========================  ===========  ==============  ===================
Unit                       Region       Cells at 4 VCs  Cells a step of VCs
=========================  ===========  ==============  ===================
Ingress and configuration  west         6,500           400
Admission                  west         4,000           500
Descriptor store           band         9,000           0
Scheduler and head cache   east         14,000          200
Egress                     east         1,500           0
Credit manager             east, south  6,000           700
Statistics                 corners      2,500           0
Total                      all          43,500          1,800
=========================  ===========  ==============  ===================

The first synthesis, at the slow corner with the real clocks and every register kept, measured 53,867 cells at 4 VCs, 48,613 at 2 and 60,193 at 6, so one step of two VCs costs about 5,700 cells, three times the estimate above. The pending counts of the statistics units and the head cache were larger than estimated. LOSSLESS_VCS is therefore 2, the value nearest 48,000 (a step of one VC would put 3 near 51,000). No logic was added or removed to reach the count. The architecture allowed 8% for the ECN revision. The plan for ECN marking (Admission loop, ECN marking) estimated about 1,800 cells, and sign-off counts 1,874 more (3.9%), 50,488 cells at 2 VCs. The run record "First synthesis and LOSSLESS_VCS" gives the figures.

Floorplan
---------

Core size
~~~~~~~~~

The first core is sized from an estimate of the routed cell area at 48,000 cells.

=======================================================================  ======
Item                                                                     um2
=======================================================================  ======
scan flops, about 10,000 x 0.3645 (SDFHx1)                               3,645
clock gates, about 300 x 0.262 (ICGx1)                                   79
other cells, about 37,700 x 0.09 (two-input gates, AOIs, XORs, buffers)  3,393
taps, about 4,300 x 0.029                                                125
buffers and sizing from placement, the tree and repair, 20%              1,448
cell area                                                                8,690
core less macros at 52% (8,690 / 0.52)                                   16,712
macros                                                                   5,822
core                                                                     22,534
=======================================================================  ======

At 3:2 that is 183.9 x 122.6 um, and the first core is 186 x 124 um (23,064 um2), snapped to rows of 0.27 um and sites of 0.054 um. The die adds 2 um on each side (190 x 128 um) for pin access and the first wire from each pin to its port register.

Bank row
~~~~~~~~

The eight banks form one row along the north edge, which carries no pins. They form four pairs. In each pair the west bank is mirrored (MY) and the east bank is not (R0), so both pin edges face a shared channel, and adjacent pairs abut back to back. The row is 8 x 16.72 + 4 x 8 = 165.76 um wide against a 186 um core, and 42 um tall, which leaves 82 um of core height below it.

Each channel carries the 278 signal pins of its two banks (139 each, every 0.288 um on M4). In a channel the vertical tracks are M3, M5 and M7 at 36, 48 and 64 nm, 64.2 tracks per um, of which the straps take about 5%. At a routing use of 60%, 278 nets need 278 / (64.2 x 0.95 x 0.6) = 7.6 um, so the channel is 8 um. The channels are soft placement blockages. Logic is kept out of them, but hold buffers for the macro inputs may be placed there.

The row is flush with the north core edge and centred in the core's width. The channels are snapped up to the site grid (149 sites, 8.046 um), so the row is 165.944 um wide. In the frozen outline (191.376 um) that leaves strips of 12.69 um at the west end and 12.742 um at the east end, whose rows outside the 2 um halo (10.69 and 10.742 um) each hold a tap cell at both ends and one spare island a strip. If you change the core, keep its width at least 180 um, so that each strip keeps rows of about 5 um or more outside the halo.

The bank controllers and write queues sit in a band just south of the row, each pair at the mouth of its channel. At the first core's density the descriptor store's 9,000 cells fill about 3,000 um2, a band about 18 um tall across the row.

Counter memories
~~~~~~~~~~~~~~~~

The drop counters sit in the south-west corner, mirrored (MY) so that their pins face east into the west region. The transmit counters sit in the south-east corner (R0) with their pins facing west into the east region. Both are flush with the south edge and their side edge, and each is 6.08 um wide and 16.8 um tall.

Logic regions
~~~~~~~~~~~~~

The cell areas below are at the first core's average of 0.33 um2 of core a cell (0.187 um2 of cell area at a placement density of 56%).

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 12 16

   * - Region
     - Units
     - Cells
     - Area (um2)
     - Place
   * - West
     - ingress, configuration, admission, enqueue-side queue state, drop-counter logic
     - 11,750
     - 3,900
     - x 0 to 63 um, below the band
   * - Band
     - descriptor store
     - 9,000
     - 3,000
     - y 62 to 80 um
   * - South centre
     - credit FIFOs, mac_clk registers
     - 1,500
     - 500
     - at the south pins, about 23 x 20 um
   * - East
     - scheduler, head cache, credit counters and accrual, egress, transmit-counter logic
     - 21,250
     - 7,000
     - x 87 to 186 um below the band, and the strip east of the row

The regions are not fenced. The port registers at the pins, the bank controllers under the channels and the counter memories pull each unit to its side, and the placed timing run confirms where the loops land. No one-cycle loop spans two regions (R9). The admission loop's registers are all in the west. The scheduler loop's registers, including the downstream credit counters, are all in the east, and only the FIFO halves sit at the south centre. A round trip of about 90 um between regions costs 130 to 170 ps at SS, which the loop's 75 ps wire allowance cannot absorb, so every signal between regions is registered.

Pins
~~~~

The north edge carries no pin. The counts below follow the port list, and the pins are placed by script at fixed positions, identical in both revisions. Horizontal pins (west and east) alternate between M4 (48 nm pitch) and M6 (64 nm), vertical pins (south) between M5 (48 nm) and M7 (64 nm).

.. list-table::
   :header-rows: 1
   :widths: 8 30 26 36

   * - Edge
     - Pins
     - Span
     - Spacing
   * - West
     - 123 (enqueue 98, response 25)
     - 62.64 um, from y 22.96 (above the drop counters' halo) to y 85.6 (below the bank row's halo)
     - 0.509 um on average, spread over the whole span. Each layer has a pin about every 1 um (20 M4 or 16 M6 tracks).
   * - East
     - 99 (dequeue 66, release 33)
     - 62.64 um, the same span as the west edge
     - 0.633 um on average, spread over the whole span.
   * - South
     - 95 (credits 66, clocks and resets 4, scan 25)
     - 171.2 um between the counter memories' halos
     - 1 um steps in five groups: the credits in and out (33 pins each) with the clocks and resets between them in the centre, and each chain's scan_in and scan_out at the west or east end.
   * - North
     - 0
     -
     -

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

In this plan utilization is standard-cell area (taps included, fill and decap excluded) over core area less macro area. At RTL freeze the outline is set from the first routed base revision. The core less macros is its routed cell area divided by 0.52, the macros' 5,822 um2 are added, and the result is drawn at 3:2, snapped to rows and sites and no narrower than 180 um. The ECN revision then uses the same outline and lands near 52% x 1.08 = 56%.

The RTL was frozen at commit af998eb, after the first whole sign-off run and the fixes it called for. One fix came after the freeze. A bench case found that the post queue of the descriptor store could overflow, and lose a descriptor, when a bank's write queue stays at its high-water mark under full-rate enqueues, because the stall was set one entry too late. The stall level was lowered by one (run record "Surviving mutants", and the case in the store run), which changes no outline figure. The first routed base revision, on the core derived from synthesis (189.2 x 129.6 um), had 9,630 um2 of cells and taps. That gives a core less macros of 9,630 / 0.52 = 18,519 um2 and a core of 24,341 um2, which drawn at 3:2 and snapped to the 0.432 x 2.16 um grid is 191.376 x 127.44 um. The die adds 2.16 um on each side, 195.696 x 131.76 um (25,785 um2). The floorplan generator holds this outline as its default. On it the routed base revision measures 9,597 um2 of cells and taps, 51.7% by this plan's definition and 63.2% as sign-off counts it, and the ECN revision, at the 8% more cells that the architecture allowed, would land at 55.8%.

The channels (4 x 8 x 42 = 1,344 um2) hold only buffers, so the placement density in the rest of the core is higher than the utilization. Sign-off's utilisation_pct counts cells, taps and macros over the whole core, about 12 points above this plan's figure. The floorplan check script reports both figures (R12).

==============================  =======================  =======================
First core (23,064 um2)         base, 52%                ECN, 56%
==============================  =======================  =======================
cell area                       0.52 x 17,242 = 8,966    0.56 x 17,242 = 9,655
placement density off channels  8,966 / 15,898 = 56.4%   9,655 / 15,898 = 60.7%
sign-off utilisation_pct        14,788 / 23,064 = 64.1%  15,477 / 23,064 = 67.1%
==============================  =======================  =======================

Margins
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Margin
     - Size
     - Reason
   * - die to core, each side
     - 2 um
     - pin access and the wire from each pin to its port register
   * - bank row to the north core edge
     - 0
     - no short rows above the row
   * - each end of the bank row
     - 12.69 and 12.742 um
     - the rest of the core width, split evenly, each strip with rows long enough for taps
   * - channels
     - 8.046 um (149 sites)
     - escape of 278 macro pins
   * - halo on macro edges that face logic
     - 2 um
     - pin access and the macro grid's connections
   * - counter memories to their corners
     - 0
     - no short rows beside them

Power plan
----------

The supply enters through a mesh on M8 and M9, which carry no signals, and reaches the cells through straps on M7, M6 and M5 and the follow-pin rails on M1 and M2. Over the macros the M5 straps run at full density and connect to the macros' M4 rails (the macro grid). Signals route on M2 to M7 only.

======  ==========  ======================  ===================  ============================
Layer   Direction   Width (um)              Pitch a net (um)     Use
======  ==========  ======================  ===================  ============================
M1, M2  along rows  0.018                   0.54                 follow-pin rails, every row
M5      vertical    0.12                    5.4                  straps, also over the macros
M6      horizontal  0.288                   5.4                  straps
M7      vertical    0.544                   10.8                 straps
M8      horizontal  1.6 (2.0 over the row)  20 (8 over the row)  mesh
M9      vertical    2.0                     20                   mesh, bump feed points
======  ==========  ======================  ===================  ============================

The estimate under IR drop below was made for the first drawn mesh, with M8 and M9 at 1.6 um every 10.8 um. The grid as built (table above) has fewer and wider top straps, and sign-off measures its drop at every release (1.2% on the ECN revision in release 1.2).

The straps take about 7% of the M5 tracks, 14% of M6 and 12% of M7.

Power density
~~~~~~~~~~~~~

At the assumed 4 mW a bank, the row draws 8 x 4 = 32 mW over 165.76 x 42 = 6,962 um2, or 4.6 W/mm2 (5.7 W/mm2 over a bank alone). The logic is estimated at about 15 mW over the rest of the core, about 0.9 W/mm2, so the row draws about five times the logic's density. A counter memory concentrates 1.5 mW in 102 um2 (14.7 W/mm2), but its 2.1 mA is a fifth of a bump's share under the row. These logic figures are estimates until the first workload run.

IR drop
~~~~~~~

The limit is 2% per rail. Sign-off computes power at the typical corner (0.7 V), so the limit is 14 mV on VDD and 14 mV on VSS. The design is flat, so the whole limit belongs to this level. The supply is fed at C4 bump sites on a 40 um pitch per rail (VDD from (20, 20) um, VSS shifted by 20 um in x and y). Each site feeds the straps of its rail under a 16 um square pad, with feed points along every M9 strap inside the pad, not at one point. The feed points are listed in the sign-off configuration.

Under the row a bump cell of 40 x 40 um carries 4.6 W/mm2 x 1,600 um2 / 0.7 V = 10.5 mA a rail. The drop in a mesh fed at points is about k x I x Rs, with I the current of one bump cell and Rs the mesh's sheet resistance. A resistive-sheet calculation of a periodic 40 um cell gives k = 0.45 for a single 1.6 um feed point and 0.20 for a feed along one strap over a 16 um pad. M8 and M9 are taken at about 0.4 ohm a square, so the mesh is 0.4 x 10.8 / 1.6 = 2.7 ohm a square over the logic, and about 2.0 ohm a square over the row (M8 at 0.4 x 7.2 / 2.0 = 1.44, M9 at 2.7).

======================================  ===========================  ==========================  ==========================
Part of the path under the row          one point, uniform mesh      spread feed, uniform mesh   spread feed, wider M8
======================================  ===========================  ==========================  ==========================
M8 and M9 mesh, bump to farthest point  0.45 x 10.5 x 2.7 = 12.8 mV  0.20 x 10.5 x 2.7 = 5.7 mV  0.20 x 10.5 x 2.0 = 4.2 mV
M7 to M5 straps and their vias          1.4 mV                       1.4 mV                      1.4 mV
macro grid, M4-M5 vias, macro M4 rails  0.5 mV                       0.5 mV                      0.5 mV
total (estimate)                        14.7 mV (2.1%)               7.6 mV (1.1%)               6.1 mV (0.9%)
======================================  ===========================  ==========================  ==========================

A single feed point a bump would miss the limit. The spread feed brings the drop to about half of it, and the wider M8 straps over the row keep a margin for the uncertainty of this estimate (R11). IR drop is first run on the first placed database, and then at every sign-off.

Macro power in the power and IR checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification assumes 4 mW for each 256x64 and 1.5 mW for each 32x46. Sign-off charges each macro its Liberty power at the workload's activity and adds macro_mw on top, so the check is set up so that each macro counts exactly the assumed figure, whatever the workload.

* The kit's Liberty charges 1.345 pJ on each edge of a clock pin and 128.9 uW of leakage. One clock pin at 900 MHz costs 2 x 1.345 pJ x 0.9 GHz = 2.421 mW, so a 256x64 (one clock pin) counts 2.550 mW and a 32x46 (two clock pins) 4.971 mW before any data activity.
* The data and address pins add 0.013 pJ a transition, which depends on the workload (up to 74 x 0.013 pJ x 0.9 GHz = 0.87 mW for a 256x64 whose inputs all toggle every cycle).
* make writes a power view of each macro into the build folder from the kit's Liberty, with the internal power of the data and address pins set to 0 and, for the 32x46, the clock energy set to 0.3809 pJ an edge. The timing tables are copied unchanged. The sign-off configuration names these views for the two macros.
* macro_mw adds 1.45 mW to each 256x64 and nothing to the 32x46.
* The twelve SRAM clock pins are never gated, so the clock term is the same in every workload.

=================  ================================  ==========  =======  =========  ========  ========
Macro              clock                             clock (mW)  leakage  data pins  macro_mw  counted
=================  ================================  ==========  =======  =========  ========  ========
fakeram_256x64     1 pin x 2 x 1.345 pJ x 0.9 GHz    2.421       0.129    0          1.450     4.000 mW
fakeregfile_32x46  2 pins x 2 x 0.3809 pJ x 0.9 GHz  1.371       0.129    0          0         1.500 mW
=================  ================================  ==========  =======  =========  ========  ========

The clock energy of the 32x46 view is (1.5 - 0.1289) mW / (4 edges x 0.9 GHz) = 0.3809 pJ. A macro_mw of -3.47 mW would reach 1.5 mW on average too, but it leaves the data pins' share to the workload, and sign-off documents macro_mw only as an addition.

Clock tree
----------

core_clk is one balanced tree from the south-centre pin over the registers, the clock gates and the twelve SRAM clock pins (clk on each bank, rclk and wclk on each counter memory). The SRAM clock pins are taken off the clock net before the tree is built and joined to leaf nets of the register tree near each macro afterwards, so each SRAM is clocked with the registers that launch into it and capture from it. Left on their own, they would form a separate macro tree clocked early, and hold repair at their inputs would grow. An SRAM clock pin loads 25 fF, as much as 56 flop clock pins (0.448 fF each), so each gets its own leaf buffer. The target is under 40 ps of skew at SS.

Clock gates (ICGx1, SE tied to scan_en) cover every register group with a common enable: queue-state entries, counters, configuration registers and the head cache. The SRAM clock pins are on ungated branches, and loop registers follow the rule under Scheduler loop.

mac_clk has its own small tree from its south pin over about 400 registers within about 30 um of the pin, with the same skew target.

Test
----

Full scan uses 12 chains. Eleven are on core_clk and balanced within a few flops (about 910 flops each at 10,000 registers), and one holds the mac_clk registers (about 400). No chain mixes clocks, so no lockup latch is needed. Chains are stitched after a first global placement, cut into equal lengths clock gate by clock gate (flops on no gate by stripes west to east), and joined again leaf by leaf once the clock tree stands, before hold repair, since hold repair buffers a scan hop between two gates' trees far more often than one within a leaf (section ECC derivative, Scan chains, where this order was first taken). Their scan_in and scan_out sit on the south edge. No chain ends on a synchronizer's first stage. The reset synchronizers' flops have an asynchronous clear, for which the kit has no scan flop, and stay out of the chains. The kit's scan flop (SDFHx1) has only an inverted output, so every stage inverts, and the scan shift simulation through every chain expects it.

scan_en drives every scan flop's SE (1.02 fF each, about 10 pF in all) and every clock gate's SE through a buffer tree that is timed in shift mode with 40% of the 10 ns period outside the block (R7). In func mode scan_en is 0 by case analysis.

ECO readiness
-------------

Once the base revision's masks are made, a fix can change metal only. The layout therefore carries spare cells in small islands, and BLOCK_ID's revision field is set by tie cells that a metal change can swap, so a metal stepping reports itself.

Spare cells
~~~~~~~~~~~

The late fixes that this kind of block typically needs are small changes of control: a changed condition on an enable, a clear or a select (two to four gates, with a three- or four-input term for an address or state decode), a changed mux or priority (an AND-OR cell with an inverter, since the kit has no mux), a compare or parity term, a new state bit or a retimed signal, and a buffer to reach a far load. Datapath changes need more cells than spares can give and are left to a new revision. Each island holds one such fix or two small ones:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Use
   * - INVx2, NAND2x1, NOR2x1
     - 2 each
     - polarity, two-input conditions
   * - AND2x2, OR2x2
     - 1 each
     - conditions that drive a few loads
   * - NAND3x1, NOR3x1, AND4x1
     - 1 each
     - address and state decode
   * - AO22x1, AOI22x1, OAI22x1
     - 1 each
     - a two-way select or priority
   * - XOR2x1
     - 1
     - compare, parity, a conditional inversion
   * - BUFx4
     - 2
     - reach and drive for a wire across regions
   * - SDFHx1
     - 2
     - a new state bit or a retiming stage, as the scan flop the design uses
   * - TIELOx1
     - 2
     - one for each placement row, holding every spare input low

An island is 21 cells in two placement rows about 4 and 6 um long (2.6 um2). The islands stand on an even grid of five columns and three rows over the logic area below the bank row's keep-out, a pitch of 38.3 x 27.8 um, with one more island in each strip beside the bank row, where the grid does not reach. The grid follows the data flow. The first column is the west region (ingress, configuration, admission), the last column the east (scheduler, egress, head cache), the top row the descriptor store's band under the bank row, and the bottom row the south, whose centre island (i20) is next to the credit FIFOs and the clock pins. At this pitch no register is further than half a pitch in each direction from an island, 19.1 + 13.9 = 33 um, except in the strips, which their own islands cover. The placed base revision measures this (``flow/spare_reach.py`` on the final DEF); its figure is in the run record "Spare islands and revision bits in the base layout". A spare gate adds about 25 ps at SS and 33 um of M2 to M4 wire about 15 ps, so a fix fits on a path with 100 ps of slack, and a fix between regions uses the two buffers.

The 17 islands hold 357 cells, 0.7% of the cells and 45 um2 of cell area. They are standard cells, so this plan's utilization counts them: about 0.25 points, which keeps the base revision under 52% and the ECN revision under 56% on the frozen outline.

``flow/spares.tcl`` places the islands right after the taps, from the core, the bank macros and the rows that it finds by query, at the grid's points or the next free sites east of them. The cells are fixed in place and named ``spare_<island>_<cell>_<row>_<n>``. Every input, the flops' clock, data, scan input and scan enable included, is tied low by the row's own tie cell (24 pins, about 25 fF against the cell's 46 fF limit). The outputs are left open. Repair may not touch any spare but the flops, because the clock tree builder stops at a held flop. The spare flops are on no clock net and on no scan chain (``flow/scan_stitch.tcl`` skips them, and the floorplan check fails a spare flop on a chain). A fix that uses one joins its clock pin to a leaf net of the same clock as the registers it works with, never a leaf behind a clock gate and never the other clock's, times its setup and hold after the change, and leaves it off the chains, so the scan order and the shift test do not change.

Revision bits
~~~~~~~~~~~~~

Each of the eight revision bits is an ``mmu_revision_bit`` wrapper, like the SRAM and clock gate wrappers, holding a TIEHIx1 and a TIELOx1 cell, whose value takes one of the two. Synthesis and the tie fan-out repair are told to keep both cells, and each bit's net reaches a gate of the BLOCK_ID read path in the base revision's netlist, where the constant is not folded away. ``flow/spares.tcl`` places the 16 cells in pairs in one row beside the west-centre island, next to the configuration read logic, so that swapping a bit moves its net between two neighbouring cells. The values are given in *Balingen-MMU interface*, section Revision field.

Timing budgets
--------------

Every data port is registered next to its pin. The outside delays are the specification's limits, and what is left inside is the period less the outside delay and the uncertainty.

============  ========  =====================  ==============================
Ports         Clock     Outside delay (limit)  Left inside
============  ========  =====================  ==============================
enq_*, rsp_*  core_clk  445 ps                 1,111 - 445 - 33 = 633 ps
deq_*, rel_*  core_clk  500 ps                 1,111 - 500 - 33 = 578 ps
crd_*         mac_clk   680 ps                 1,241 - 680 - 33 = 528 ps
scan_*        shift     40% of 10 ns           10,000 - 4,000 - 33 = 5,967 ps
============  ========  =====================  ==============================

An output path is the clock's insertion delay (an estimated 250 to 300 ps for core_clk, less for mac_clk), clock to QN (99 ps) and a short wire, about 400 ps. An input path is a short wire and the setup, with the capture clock's insertion delay in its favour. Because the neighbours' minimum outside delay is 0, each of the 164 functional inputs needs about its clock's insertion delay at FF in hold buffers.

A descriptor read takes three cycles from the pick to the head cache. The budget of a launching path is (1,111 - 33 - setup) / 1.05 - 15 ps, with 37 ps of setup at a flop and 55 ps at a macro input. The figures that rest on the SRAM model are estimates.

=====  =============================================================  ====================  ======
Cycle  Path                                                           Launching path at SS  Budget
=====  =============================================================  ====================  ======
1      pick register (east) to the address register beside the bank,  99 + about 400 ps     976 ps
       up to about 150 um with repeaters
2      address register to the macro's inputs                         99 + a short wire     959 ps
3      macro read, return wire, 8:1 bank select, head-cache register  240 + about 370 ps    976 ps
=====  =============================================================  ====================  ======

A queue is ineligible from its pick until its refill arrives, about four cycles, so one queue reaches about 225 Mpps, above the 149 Mpps that one 100G port needs.

At placement, with scan flops, clock gates, OCV and uncertainty in, the worst slack must be no worse than -55 ps on core_clk and -62 ps on mac_clk, 5% of their periods (1,111 and 1,241 ps).

The design is one level, so there is no boundary between levels to budget and no flat-timing script across a hierarchy. Sign-off times the whole block.

Revisions
---------

The base revision is the frozen RTL, testbench and reference model. The ECN revision is a series of patches in ``eco/ecn`` that make applies, with ``eco/revision.py``, to a copy of them in ``build/ecn/source``, RTL, reference model and testbench together, so the frozen files are never edited and make rebuilds the base database unchanged. Every make target takes ``REVISION=ecn`` to build the ECN revision into ``build/ecn``. The ECN logic uses the reserved descriptor bit and dequeue bit 63, so the port list does not change.

The ECN revision is synthesized from the patched copy and laid out by the same floorplan script on the frozen outline, so its die, pins, macro placement, taps and power grid are the base revision's by construction. It goes through the same stages, twelve scan chains and the same ECO stage. Its sign-off configuration (``signoff/balingen_mmu_ecn.toml``) includes the same limits and settings, and its ``[frozen]`` table starts from the base revision's final DEF and keeps pins, pin order and outline. Its own targets are the cell growth under ECN marking, 56% utilization by this plan's definition and the same bench figures. Both revisions are signed off and handed off in the one outline.

The metal-fix revision is the base revision with two changes made in metal alone on the base revision's final routed layout, for the first stepping's masks: a configuration write to an error counter's address clears it, and BLOCK_ID reads 0x0B1011 (*Balingen-MMU interface*, sections Clearing an error counter and Revision field). Its RTL, reference model and testbench are the patches in ``eco/metal_fix``, applied like the ECN revision's, and its synthesis is the netlist that equivalence compares with. Every counter resets synchronously, so the fix gates each counter's reset: the counter's next-state logic sees reset while its address is written, and the clear then behaves exactly as a reset of that counter alone. A write decode at E1 (three AND4, a NOR2 and two inverters from the spare islands nearest the ingress registers), a NAND3 for each counter's address and an AND2 or NAND2 beside each counter, for the reset's two polarities, make the change. The east counters take their clear over a buffer where it runs more than 70 um. The clear is the one signal between regions that is not registered: it runs from the E1 registers through the decode to STALE_RELEASES and CREDIT_ERRORS within the cycle and is timed as an ordinary one-cycle path. The four error counters are clocked from ungated leaves, since they count in most cycles, so a reset at their next-state logic takes effect at every edge; the generator fails where a counter's clock passes a clock gate, and where the revision bit drives no logic, so that a swap would change nothing. ``eco/metal_fix/connections.py`` finds, in the base revision's final netlist, every pin where the reset enters a counter's next-state logic, checks that each such gate feeds only that counter, and writes the list of connections that the ECO stage (``flow/metal_eco.tcl``) makes. The stage removes the wires of every net it touched, routes them again, extracts and writes the final layout. No cell is added, moved or resized. The sign-off configuration ``signoff/balingen_mmu_metal_fix.toml`` keeps the base revision's base layers, pins, pin order and outline in its ``[frozen]`` table.

The ECN revision has not gone to silicon, so it takes the same change in its own RTL: ``eco/metal_fix``'s patches are applied before ``eco/ecn``'s, and it is synthesized and laid out again from the same floorplan script, spare islands included.

1 GHz speed grade
-----------------

The 1 GHz grade runs core_clk at 1.000 ns. It has the first stepping's function, the base revision with the metal fix's counter clear, and is laid out afresh on a new mask set in the base revision's outline (die 195.696 x 131.76 um, 25,785 um2) with every pin where the base revision has it, so either grade fits the same slot. It carries the spare islands and the revision bits, and it reads BLOCK_ID 0x0B1003 as design revision 3 (*Balingen-MMU interface*, section Revision field). Everything else is the specification's and does not change:

* mac_clk at 805.66 MHz, asynchronous to core_clk, and scan shift at 100 MHz in 12 chains
* the ports' outside delays of 445 ps (enq\_, rsp\_), 500 ps (deq\_, rel\_) and 680 ps (crd\_, on mac_clk)
* setup at SS (0.63 V, 100 C) with 5% OCV and 33 ps of uncertainty, hold at FF with 8 ps
* clock gating, signals on M1 to M7, static IR drop of at most 2% per rail and SLVT in at most 35% of the cells
* a response within five cycles, and one admission and one dequeue in every cycle, now 1,000 Mpps each way

Building the grade
~~~~~~~~~~~~~~~~~~

Every make target takes ``REVISION=1ghz``. make applies the patches in ``eco/metal_fix`` and then those in ``eco/1ghz`` to a copy of the RTL, model and testbench in ``build/1ghz/source``, and builds into ``build/1ghz``. The grade's own patches set BLOCK_ID's revision field to 0x03 in the RTL and the model, and core_clk's period in the design description to 1.0 ns. For this revision make exports CORE_PERIOD_PS=1000, which the functional constraints take as core_clk's period in place of 1,111 ps, and synthesis and the floorplan count it in their input hash. The sign-off configuration ``signoff/balingen_mmu_1ghz.toml`` passes the same variable to its func mode, charges the macros 4.44 and 1.67 mW (Power and IR drop, below) and holds pins, pin order and outline to the base revision's final DEF in its ``[frozen]`` table.

The RTL is restructured only where the paths below call for it, and the first trial at placement called for none (First trial, below): the grade's RTL is the metal fix's with the revision field changed. The testbench runs at the design description's period, so sign-off simulates the grade with core_clk at 1.000 ns against mac_clk at 1.2412 ns, on the RTL and on the netlists, and the workload run at that period gives the activity for the grade's power and IR drop. Both loops keep their one-cycle form, so every decision is still seen by the next packet, and the behaviour at the ports is the metal fix's, cycle for cycle. The response therefore still leaves three cycles after its request, although the specification would allow five, and the metal fix's testbench and model check the grade with only BLOCK_ID changed.

Cycle budget at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The budget is formed as under Cycle budget, from the same reading of SDFHx1_ASAP7_75t_R (20 ps clock slew, 40 ps data slew, 2.88 fF). Only the period changes, and the 111 ps that it loses cost the logic 105 ps, since the OCV term shrinks with it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 900 MHz (ps)
     - 1 GHz (ps)
   * - core_clk period
     - 1,111
     - 1,000
   * - setup uncertainty
     - -33
     - -33
   * - SDFHx1 setup at D
     - -37
     - -37
   * - 5% OCV on the launching path (1,041 / 1.05 and 930 / 1.05)
     - -50
     - -44
   * - SDFHx1 clock to QN
     - -99
     - -99
   * - OCV on the unshared clock tree, local skew
     - -15
     - -15
   * - left for logic and wire
     - 877
     - 772

The clock tree's mean insertion at SS is 276.3 ps on release 1.1's base layout (``make check-clock-tree``). Launched late and captured early, it would cost 10% of that, 28 ps, if the two clocks shared nothing, and the timer credits back the part they share. On the same layout the worst paths of the two loops lose 18.2 and 22.3 ps to the clock (launch at 275.0 and 271.5 ps, capture at 236.4 and 234.0 ps, 20.4 and 15.2 ps credited), a few ps more than the 15 ps of the table.

A faster loop register buys part of the period back. SDFHx1 in LVT has 30 ps of setup and 73 ps from clock to QN, in SLVT 23 and 59 ps (the same reading), which leave 804 and 825 ps for logic and wire, 32 and 53 ps more than in RVT.

A descriptor read keeps its three cycles. The budget of a launching path becomes (1,000 - 33 - 37) / 1.05 - 15 = 871 ps at a flop and (1,000 - 33 - 55) / 1.05 - 15 = 854 ps at a macro input, against about 500 ps (pick register to the address register) and 610 ps (macro read to the head cache) of path, estimates that rest on the SRAM model. A queue is ineligible for about four cycles after its pick, so one queue reaches about 250 Mpps, above the 149 Mpps of one 100G port.

Logic levels
~~~~~~~~~~~~

The gate delays below are read from the kit's SS Liberty (0.63 V, 100 C) at 40 ps input slew and 2.88 fF, the load of three NAND2x1 inputs (0.92 fF each) or five INVx1 inputs (0.58 fF), about a fan-out of four. Each is the slower arc, input A with the output rising. A level is taken at about the mean of the two, and 75 ps stay for the wire of a loop inside one region, as at 900 MHz, so the levels are (877 - 75) and (772 - 75) ps over the level's delay.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 20 20

   * - Vt
     - NAND2x1 (ps)
     - INVx1 (ps)
     - a level (ps)
     - levels at 1,111 ps
     - levels at 1,000 ps
   * - RVT
     - 42.1
     - 36.9
     - 40
     - 20
     - 17
   * - LVT
     - 34.5
     - 29.8
     - 32
     - 25
     - 21
   * - SLVT
     - 29.5
     - 25.0
     - 27
     - 29
     - 25

A clock-gate enable has less time than a register's D. ICGx1's enable setup is 66 ps, and the tree reaches a clock gate well ahead of the registers behind it, far more than the 35 ps that the Scheduler loop section assumed. On release 1.1's base layout the worst enable path launches at 274.2 ps and its gate is clocked at 156.9 ps, with 15.3 ps of common path, which costs 102 ps. The enable's budget is (1,000 - 33 - 66) / 1.05 - 99 - 102 = 657 ps, and less 75 ps of wire it holds 14 levels in RVT, 18 in LVT and 21 in SLVT.

.. list-table::
   :header-rows: 1
   :widths: 18 12 44 26

   * - One-cycle loop
     - Planned levels
     - Worst path on release 1.1's base layout at 1,000 ps (cells after the launching flop, slack)
     - Levels that fit (RVT, LVT, SLVT)
   * - Admission (E2)
     - 19
     - u_admission.rel_pair_q to current_lossless[10], 29 cells, -61.8 ps
     - 17, 21, 25
   * - Scheduler pick
     - 18
     - queue 12's pending count to u_scheduler.pick_clears, 20 cells, most of them AND, OR and AO cells of three to eight inputs, -64.1 ps
     - 17, 21, 25
   * - Clock-gate enables
     -
     - u_desc_store.u_post_queue.count[2] to entry 5's gate, 18 cells, -30.4 ps
     - 14, 18, 21

The admission loop's deepest path is the one that skips the decision (free count less the packet's cells, clamp and shift, about 12 levels) and then takes the same select, forwarding and fan-out, 19 levels in all, not the 15 through the decision (section Admission loop). Both loops therefore need LVT on their longest paths at 1,000 ps (19 and 18 levels against 21), where RVT holds 17. The placed admission path on release 1.1's layout has 29 cells and takes about 828 ps of cell and wire delay (772 ps less the 3 ps that its clocks cost above the table, plus its 61.8 ps of slack taken back through the 5% derate), about 28.5 ps a cell in a netlist that is 85.5% RVT. Scaled by the table's Vt ratios (27 / 40 from RVT, 27 / 32 from LVT), those cells in SLVT take 560 to 700 ps, within the 772 ps, so Vt can close the path in its present form, and the RTL changes only for slack that a layout measures. The scheduler's path starts at an RVT flop that takes 123.4 ps to QN under its 4.8 fF, and its 20 cells take 868 ps, most of them already LVT. An SLVT launching flop and SLVT on its widest cells are expected to cover its 64 ps (estimate). The worst enable path has one inverter driving 41 loads before the gate's last AO221, and it needs LVT and a split of that fan-out more than fewer levels.

Paths that fail on the base layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make period-listing`` reads the final layout of a revision with the functional constraints at the period in PERIOD_PS (1,000 ps unless you set it) and lists every endpoint under zero by group. On release 1.1's base layout (run release-1.1-base) 903 setup endpoints fail at SS, and no hold endpoint fails at FF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Endpoints
     - Worst (ps)
     - Total (ps)
   * - admission loop (current\_ registers)
     - 16
     - -61.8
     - -486.9
   * - scheduler pick loop (pick\_ registers)
     - 4
     - -64.1
     - -210.6
   * - clock-gate enables
     - 8
     - -30.4
     - -121.3
   * - ports
     - 10
     - -3.7
     - -19.9
   * - registers, admission
     - 157
     - -72.5
     - -2,589.5
   * - registers, configuration
     - 25
     - -86.1
     - -1,281.5
   * - registers, credit manager
     - 3
     - -23.5
     - -25.6
   * - registers, descriptor store
     - 57
     - -23.0
     - -423.5
   * - registers, drop statistics
     - 61
     - -86.7
     - -2,317.0
   * - registers, scheduler
     - 473
     - -78.8
     - -12,392.0
   * - registers, transmit statistics
     - 89
     - -70.3
     - -2,333.6
   * - all
     - 903
     - -86.7
     - -22,201.4

No delay on a setup path depends on the period, so each path loses the whole 111 ps, and every path that had less than 111 ps at 900 MHz fails, on a loop or not. The flow measured +24.3 ps at SS on this layout at 900 MHz (run spares-2), which is the drop statistics' -86.7 ps plus 111. A write-queue clock-gate enable had +59.1 ps at 900 MHz on the frozen outline's first layout (run record "Loop paths on the frozen outline"), and on this layout the write-queue enables read -21.0 ps. Of the 903 endpoints, 605 are worse than -10 ps, 312 worse than -30 ps, 121 worse than -50 ps and 11 worse than -80 ps. These path classes need work:

* The scheduler's state after a pick, with 473 endpoints and 56% of the total: the deficits (183, from the pick register and the class quanta), the downstream credit C (121, from the picked size and the credit totals), the refill port (44), the heads' pending counts, the port limits' outstanding counts and the eligibility bits. Together with the pick registers (4, -64.1 ps) they form the scheduler loop. Most start at the registered pick (the picked queue and its size) and fan out into the 32 queues' deficits and the eight credit counters, which LVT and a split of that fan-out are expected to cover, and the RTL changes only for what remains.
* The admission loop and the per-queue and per-pair entries that its registers write (173 endpoints). The worst loop path runs from the release's pair index through the select of the pair's counters, the release's subtraction and the reserve-plus-headroom add that form the next request's lossless value (six full adders in the placed path), and the forwarding select into current_lossless. Should a layout of the grade still miss here, each pair's lossless value can be kept as a register of its own beside its reserve and headroom counters, which leaves the release's subtraction alone on this path. The shared cell count (-72.5 ps from current_depth) and the headroom decision (-55.2 ps) follow it.
* The statistics' read-modify-write (150 endpoints, -86.7 ps): the forwarding select and the 46-bit add into sum_value and the latched high half. The addend has 26 bits, so if needed the upper 20 bits are formed for both carries and selected by the lower sum's carry.
* The configuration's limits (25 endpoints, -86.1 ps): the pool less the four ports' allowance sums, with its clamp. A further register stage is allowed only if writes to POOL_CELLS, VC_RESERVE and VC_HEADROOM still reach the free counts within the four edges of *Balingen-MMU interface*, section Admission. Otherwise the subtractions take a carry-save form.
* The post queue's count (57 registers and 7 clock-gate enables, -30.4 ps), decoded into every post-queue and write-queue entry through the one inverter of 41 loads.
* deq_ready into the skid buffer (10 registers and one enable, -19.4 ps), the one port path that fails (Port budgets, below).
* Three credit-manager paths (-23.5 ps), which LVT is expected to cover.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Cells are RVT unless a path needs more. Every path of the listing goes to LVT first. SLVT goes on the critical paths of the two loops and of the clock-gate enables, their launching and capturing flops included, where LVT leaves them short. An SLVT loop flop is worth 53 ps of the cycle, two levels (Cycle budget at 1,000 ps).

Counted on release 1.1's base netlist, the combinational fan-in cones of the listing's 903 endpoints hold 15,274 of its 57,868 cells (26.4%), and those of the 28 loop and enable endpoints 3,186 cells (5.5%). The free-count and threshold cones that feed the admission loop's deepest path end in the loop registers, so they are among these. These are upper bounds, since a cone holds more cells than its critical paths. Measured shares so far, by ``tests/check_slvt_share.py``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Netlist
     - Cells
     - LVT
     - SLVT
   * - release 1.1 base, synthesis
     - 48,739
     - 11.6%
     - 2.9%
   * - release 1.1 base, placement
     - 53,025
     - 10.7%
     - 4.3%
   * - release 1.1 base, final
     - 57,868
     - 10.9%
     - 3.6%
   * - 1 GHz grade, synthesis
     - 48,918
     - 13.4%
     - 4.1%
   * - 1 GHz grade, first placement
     - 53,336
     - 14.1%
     - 6.5%

Each Vt step costs about ten times the leakage at TT, where sign-off computes power. Leakage of the kit's cells, the mean over their input states, in pW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - RVT
     - LVT
     - SLVT
   * - NAND2x1, TT (0.7 V, 25 C)
     - 91
     - 853
     - 8,539
   * - INVx1, TT
     - 51
     - 503
     - 5,104
   * - SDFHx1, TT
     - 271
     - 2,605
     - 26,414
   * - NAND2x1, SS (0.63 V, 100 C)
     - 1,020
     - 7,241
     - 46,289

By the NAND2x1 figures release 1.1's mix leaks 0.028 mW, against the 0.040 mW that sign-off measured, so the estimates below take the NAND2x1 figures times 1.43. The mixes are those of release 1.1's base netlist with the cones changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Mix
     - RVT
     - LVT
     - SLVT
     - Leakage at TT
   * - release 1.1 base, as signed off
     - 85.5%
     - 10.9%
     - 3.6%
     - 0.040 mW (measured)
   * - every failing cone at least LVT, the loop and enable cones SLVT (plan)
     - 68.1%
     - 23.6%
     - 8.3%
     - 0.080 mW
   * - every failing cone SLVT
     - 68.1%
     - 4.3%
     - 27.6%
     - 0.20 mW
   * - SLVT at the limit, the rest RVT
     - 65.0%
     -
     - 35.0%
     - 0.25 mW

The grade is expected near the plan's row, at about 8% SLVT (estimate), and even SLVT in every failing cone stays under the limit of 35%. The leakage it costs is about 0.04 mW at TT, and even at the limit it stays near 0.5% of the grade's power. At SS and 100 C an SLVT gate leaks about five times its TT figure.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the clock's insertion delay does not enter them, and what is left inside is the period less the outside delay and the uncertainty. The used figures below are release 1.1's sign-off budgets at 900 MHz (633, 578 and 528 ps) less its slacks (func mode, SS). A core_clk port path loses the whole 111 ps at 1 GHz, and the credits keep theirs.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 23 23

   * - Ports
     - Outside delay
     - Left inside at 1,000 ps
     - Worst input path, used, slack at 1 GHz
     - Worst output path, used, slack at 1 GHz
   * - enq\_*, rsp\_*
     - 445 ps
     - 1,000 - 445 - 33 = 522 ps
     - enq_valid to the E0 clock gate, 353 ps, +169 ps
     - enq_ready from its register, 283 ps, +239 ps
   * - deq\_*, rel\_*
     - 500 ps
     - 1,000 - 500 - 33 = 467 ps
     - deq_ready into the skid buffer, 482 ps, -15 ps
     - deq_valid, 348 ps, +119 ps
   * - crd\_* (mac_clk)
     - 680 ps
     - 1,241 - 680 - 33 = 528 ps, unchanged
     - crd_in_valid, 158 ps, +370 ps
     - crd_out_valid, 181 ps, +347 ps

The register-to-pin paths use 176 to 348 ps at sign-off (crd_out_data to deq_valid), and every output keeps at least 119 ps at 1 GHz. The paths from core_rst_n to enq_ready and rsp_valid, bounded by the core period, had +310.7 ps and keep about +200 ps.

deq_ready is the one port that fails. It fans out to 265 endpoints, the skid buffer's data selects and clock-gate enables. Its tree from the pin goes to LVT and is buffered again. If that is not enough, the skid buffer's enables are formed from registered state so that deq_ready enters only their last gate. A register on deq_ready would change the port's behaviour, which the grade must not.

Crossings
~~~~~~~~~

The constraints bound every path between core_clk and mac_clk by set_max_delay of the core period with clock latency ignored, and the resets' paths in the same way. The bound is now 1,000 ps, still no longer than either clock's period, and the bits of a Gray pointer still arrive within one core period of each other. At release 1.1's sign-off the worst crossing had +730.0 ps (a word of the outbound FIFO into the MAC side's read register) and the worst in the other direction +753.5 ps, which leave +619.0 and +642.5 ps at 1,000 ps. The listing has no crossing under zero.

Hold
~~~~

Hold has no period term, and the grade's hold check is the 900 MHz one at FF with 8 ps of uncertainty. Faster cells shorten the minimum paths, though. At FF, with the same reading and the faster edge, SDFHx1 takes 46.9 ps from clock to QN in RVT and 31.5 ps in SLVT, and INVx1 18.7 and 11.7 ps, while SDFHx1's hold at D grows from 2.1 to 6.8 ps. A short path from an SLVT flop through two SLVT gates is therefore about 29 ps shorter and needs about 5 ps more hold than in RVT, against the +8.6 ps that release 1.1 had at sign-off. Hold repair adds buffers wherever a swap takes a short path below its hold time, and you should expect more than release 1.1's 3,716 (2,396 after the clock tree and 1,320 after global routing, run spares-2). Synthesis and repair choose the Vt of each cell by its path's slack, so a flop is made faster only where its long path needs it. Hold at the SRAM inputs rests on the SRAM model and stays an estimate.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The base layout's clock tree grew by 44% between two nearly equal placements (run record "Spare islands and revision bits in the base layout"). The clock tree stage's logs of the three runs, with the same settings and 13,207 sinks each, and the leaf nets counted on their final DEFs, show the following.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - final-6 (release 1.0)
     - spares-1
     - spares-2 (release 1.1)
   * - placement utilization before the tree, macros included
     - 62.2%
     - 62.6%
     - 62.4%
   * - clock buffers
     - 970
     - 1,485
     - 964
   * - leaf buffers
     - 835
     - 1,199
     - 778
   * - levels
     - 6 to 7
     - 7 to 9
     - 6 to 8
   * - insertion at SS (ps)
     - 229.9 to 242.9
     - 254.3 to 268.6
     - 243.7 to 258.1
   * - skew after the builder (ps)
     - 13.1
     - 14.2
     - 14.3
   * - largest slew at a register (ps)
     - 45.2
     - 37.5
     - 45.3
   * - sinks per leaf net, final layout
     - 15.8
     - 11.2
     - 17.0

What the logs show is this. The builder reports that where the rows have room it aims each leaf at a slew of 37.5 ps at the registers, with at most 64 pins on a leaf. In spares-1 the largest slew at a register is exactly that aim, so every leaf was held to it, while in the other two trees some leaves reach 45 ps. Smaller clusters need more leaves, and more leaves a further level, which puts the registers 11 to 26 ps later. The leaf nets of spares-1 are smaller in every region (band 9.7 sinks against 17.1 and 19.0, east 12.7 against 16.1 and 16.3, west 12.1 against 14.5 and 19.7), so the change is tree-wide and not a local effect of the islands. Nor does the overall density explain it, since spares-1's placement was the fullest of the three.

What is only likely is the trigger. The builder seems to judge room for the whole tree, or for large parts of it at once, and a small change in placement tipped that judgement. Its log does not say how it judges room, and this is not shown. Whether a leaf slew or cluster size given in the clock tree settings would make the tree independent of that judgement is untried.

A tree of the spares-1 form would cost the grade 11 to 26 ps of insertion (1 to 3 ps of OCV on a path whose clocks part near the root), a level of buffers and 52 um2 of cells, 0.28 points of utilization. Read the leaf count and the largest slew at a register in the tree stage's log of every layout of the grade, since a tree with every leaf at the 37.5 ps aim has that form.

The skew target scales with the period, to under 36 ps at SS (40 x 1,000 / 1,111), the same share of the cycle as the plan's 40 ps at 900 MHz. Give it to ``make check-clock-tree`` as CLOCK_SKEW_TARGET=36 for the grade. Release 1.1's base tree measured 33.2 ps (insertion 264.2 to 297.5 ps). Earlier base layouts measured 33.8 to 40.0 ps (runs final-2 to final-4), and the target is not met by construction.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the same energy per cycle, dynamic power scales with the clock, by 1,000 / 900 = 1.111. The macros are charged what the sign-off configuration gives, 4.44 mW for each 256x64 and 1.67 mW for each 32x46, the specification's 4 and 1.5 mW scaled in the same way. Release 1.1's base figures are sign-off's at the typical corner on the workload run. Every total that contains the macros is an estimate, because their power is an assumed figure and their Liberty is typical-only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - 900 MHz, release 1.1 (mW)
     - 1 GHz (mW)
   * - macros, as charged
     - 35.00 (8 x 4 + 2 x 1.5)
     - 38.86 (8 x 4.44 + 2 x 1.67)
   * - switching at the macro pins
     - 0.09
     - 0.10
   * - clock network
     - 3.90
     - 4.34
   * - registers
     - 5.96
     - 6.63
   * - combinational logic
     - 3.18
     - 3.53
   * - leakage added by LVT and SLVT
     -
     - 0.04
   * - total
     - 48.14
     - 53.5

The release 1.1 leakage, 0.04 mW, lies inside the logic figures and is scaled with them, an error of under 0.01 mW. Cells that the repair adds or upsizes for 1 GHz are not in the figure.

The static drop scales with the current. Release 1.1's 8.35 mV (1.19% of 0.7 V) becomes 8.35 x 1.111 = 9.28 mV, 1.33%, against the limit of 14 mV (2%), an estimate that keeps 4.7 mV of margin.

First trial
~~~~~~~~~~~

The grade's synthesis at 1,000 ps and its placement, with scan flops, clock gates, OCV and uncertainty in, met the period with the RTL unchanged, so no restructure above was made and the Vt mix is what synthesis and the flow's repair chose by slack. Synthesis built the loops anew at the shorter period. Its netlist has 48,928 cells against the metal fix's 48,610 at 1,111 ps (0.7% more), with the same 13,487 registers: 127 more buffers and inverters, the rest smaller gates where one large gate was, and 944 more LVT and 645 more SLVT cells in place of RVT ones. No logic was added. The figures come from the flow's reports of run 1ghz-1 (run record "1 GHz speed grade").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage (flow, SS setup and FF hold)
     - 1 GHz grade, run 1ghz-1
     - base at 900 MHz, release 1.1
   * - placement, worst setup slack (ideal clocks)
     - +13.8 ps
     - +26.8 ps
   * - clock tree, after repair
     - +19.8 ps, hold +10.0 ps
     - +25.2 ps, hold +10.0 ps
   * - global route
     - +12.5 ps, hold +10.2 ps, no overflow
     - +16.9 ps, hold +10.9 ps, overflow on 5 edges
   * - final, extracted
     - +18.7 ps, hold +10.4 ps, no router marker
     - +24.3 ps, hold +8.5 ps
   * - SLVT share, final
     - 8.0%
     - 3.6%

The clock tree came out with a skew of 29.7 ps at SS (``make REVISION=1ghz check-clock-tree``), under the 36 ps target, and the loops' worst paths on the final layout have +26.8 ps (admission) and +34.0 ps (scheduler pick), the worst clock-gate enable +68.3 ps (``make REVISION=1ghz loop-paths``).

Compact derivative
------------------

The compact derivative is the ECN revision's function, ECN marking and the counter clear included, laid out afresh at 900 MHz in an outline of its own. The final drop came in at 2.9% more cells than the base revision (50,153 against 48,739 at sign-off in release 1.2) instead of the 8% that the architecture allowed. Utilization follows the routed cell area, which grew by 4.1% (9,986 against 9,597 um2), so in the shared outline the ECN revision sits at 53.8% where the specification gives 56% for the final drop. The derivative's outline is sized so that the ECN revision's routed cells fill it at 56%, and its die is 2.9% smaller. It is a new mask set, carries the spare islands and the revision bits, and reads BLOCK_ID 0x0B1004, design revision 4 with no metal stepping (*Balingen-MMU interface*, section Revision field). Everything else is the specification's and does not change:

* core_clk at 1.111 ns, setup at SS (0.63 V, 100 C) with 5% OCV and 33 ps of uncertainty, hold at FF with 8 ps
* mac_clk at 805.66 MHz, asynchronous to core_clk, and scan shift at 100 MHz in 12 chains
* the ports' outside delays of 445 ps (enq\_, rsp\_), 500 ps (deq\_, rel\_) and 680 ps (crd\_, on mac_clk)
* clock gating, signals on M1 to M7 with M8 and M9 for the supply, static IR drop of at most 2% per rail with the macros at 4 and 1.5 mW, and SLVT in at most 35% of the cells
* a response within five cycles, and one admission and one dequeue in every cycle

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Every make target takes ``REVISION=compact``. make applies the patches in ``eco/metal_fix``, then ``eco/ecn`` and then ``eco/compact`` to a copy of the RTL, model and testbench in ``build/compact/source``, and builds into ``build/compact``. The derivative's own patches set the revision constant to 8'h04 in the RTL and BLOCK_ID to 0x0B1004 in the model, so its RTL is the ECN revision's with the revision field changed. For this revision make gives the floorplan generator the core below as CORE_SIZE and a utilization target of 0.56.

The sign-off configuration ``signoff/balingen_mmu_compact.toml`` uses the 900 MHz modes, holds the die to at most 25,027 um2 and keeps pin_order against the ECN revision's final DEF in its ``[frozen]`` table. Its bump feed points are written from the derivative's final layout by ``make REVISION=compact bumps`` into ``signoff/balingen_mmu_compact_bumps.toml``, which must exist before sign-off runs.

Outline
~~~~~~~

The outline is drawn for 56% in two steps. The first is derived from the ECN revision's routed cell area in release 1.2, with taps and spare islands counted and fill and decap left out, as the frozen one was (Outline and utilization). The derivative's first trial was laid out in it. Its routed cell area came out 44 um2 smaller than the ECN revision's, so the final outline is derived again from the derivative's own routed area. On the grid the height stays at 58 steps, and the width is the step that brings the routed area nearest to 56% without going over.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - First outline
     - Final outline
   * - routed cell area it is drawn from
     - 9,986 um2, the ECN revision (release-1.2-ecn)
     - 9,942 um2, the derivative (compact-1)
   * - core less macros at 56%, at most
     - 9,986 / 0.56 = 17,832 um2
     - 9,942 / 0.56 = 17,754 um2
   * - core with the macros' 5,822 um2, at most
     - 23,654 um2
     - 23,576 um2
   * - core on the 0.432 x 2.16 um grid
     - 188.784 x 125.28 um (437 x 58 steps) = 23,650.9 um2
     - 188.352 x 125.28 um (436 x 58 steps) = 23,596.7 um2, aspect 1.503
   * - utilization at the area it is drawn from
     - 9,986 / 17,828.7 = 56.01%
     - 9,942 / 17,774.5 = 55.93%
   * - die, 2.16 um outside the core on every side
     - 193.104 x 129.6 um = 25,026.3 um2
     - 192.672 x 129.6 um = 24,970.3 um2

One more step in width on the final outline (188.784 um) gives 55.76% at the derivative's area, and one less (187.92 um) 56.10%, over 56%. One step taller (127.44 um) would leave room for only 185.0 um of width, an aspect of 1.45. The die is 814.6 um2 (3.2%) smaller than the shared outline's 195.696 x 131.76 um = 25,784.9 um2, and 56.7 um2 under the die bound of 25,027 um2.

``make REVISION=compact check-final`` holds the routed layout to 56% within half a point, which on the final outline is a routed cell area of 9,865 to 10,043 um2, and reports sign-off's figure beside it. The window is the tolerance of a layout drawn for 56%, not room to grow. ``make check-final-fails`` shows the check failing on the ECN revision's layout at 53.8%. If a later layout's routed cell area grows, the growth is recovered by sizing and buffering on paths with margin and never by removing function, spares or test logic, because the die bound stands.

Bank row and channels
~~~~~~~~~~~~~~~~~~~~~

The floorplan generator snaps each channel up to the 0.054 um site, to 149 sites or 8.046 um, so a pair is 2 x 16.72 + 8.046 = 41.486 um wide and the row 165.944 um. It centres the row in the core and snaps the row's west end down to a site. The figures below are from the derivative's generated floorplan and the ECN revision's final layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Shared outline
     - Derivative
   * - core width
     - 191.376 um
     - 188.352 um
   * - bank row
     - x 14.85 to 180.794 um
     - x 13.338 to 179.282 um
   * - strip west and east of the row
     - 12.69 and 12.742 um
     - 11.178 and 11.23 um
   * - rows in each strip, outside the 2 um halo
     - 10.69 and 10.742 um
     - 9.178 and 9.23 um
   * - lower edge of the bank row
     - y 87.6 um
     - y 85.44 um
   * - core height below the row
     - 85.44 um
     - 83.28 um
   * - height of the rows below the row's halo
     - 83.44 um
     - 81.28 um
   * - tap and end cells
     - 3,665
     - 3,586

Every row of a strip has a tap cell at each end, and each strip holds one spare island, as in the released layouts. The core stays above the 180 um minimum of section Bank row.

The channels lie at x 30.058 to 38.104, 71.544 to 79.59, 113.03 to 121.076 and 154.516 to 162.562 um, from the row's lower edge to the core's north edge. A channel has 8.046 x 64.2 = 517 vertical tracks on M3, M5 and M7, about 491 after the straps, so its 278 signal pins use 57% of them. That is under the 60% routing use from which section Bank row derived the 8 um channel (7.6 um needed), and it does not change with the outline.

Placement density
~~~~~~~~~~~~~~~~~

The channels hold only buffers, so placement sees the core less macros and channels.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - At the ECN revision's 9,986 um2
     - Shared outline
     - Derivative
   * - core
     - 24,389.0 um2
     - 23,596.7 um2
   * - core less macros
     - 18,566.8 um2
     - 17,774.5 um2
   * - channels (4 x 8.046 x 42)
     - 1,351.7 um2
     - 1,351.7 um2
   * - utilization, this plan's definition
     - 53.8%
     - 56.2%
   * - placement density off the channels
     - 9,986 / 17,215.0 = 58.0%
     - 9,986 / 16,422.8 = 60.8%
   * - sign-off's utilisation_pct
     - 64.8%
     - 67.0%

On the derivative's first placement, in the first outline, the cells and taps cover 9,477 um2 (53.2% by this plan's definition), and the placer reports 57.4% utilization and a minimum feasible density of 59.1% against its target of 62%. The ECN revision's placement, in the same flow, reports 9,463 um2, 54.9% and 56.4%. The placer therefore has 2.9 points of room under its target where the ECN revision had 5.6. The placer's target stays at 62%, because it cannot go below the 59.1% that the cells need and the band already sits near it. The band within 20 um of the row's halo is held near the target in both (60.6% and 59.7% of its rows), and the added density goes to the logic regions and the strips, which hold 1,578 cells against the ECN revision's 1,101. In the final outline the placer reports a minimum feasible density of 59.4%.

Bank crossbar
~~~~~~~~~~~~~

The specification names the bank crossbar between the west and east pipelines as the risk at 56%. Its nets are set by the RTL and are the ECN revision's. The table counts them at the ports of the descriptor store, its bank controllers and the top level.

.. list-table::
   :header-rows: 1
   :widths: 46 38 16

   * - Signals
     - From and to
     - Nets
   * - posted descriptor (valid, queue and the 48 stored bits)
     - admission (west) to the post stage
     - 54
   * - store stall
     - post stage to ingress (west)
     - 1
   * - two write offers (taken, bank, address, 59 data bits)
     - post stage to each of the eight bank controllers
     - 2 x 71
   * - allocation state (prefetch count and front, more to come, write count) and allocate
     - each controller to the post stage and back
     - 8 x 16
   * - refill returns (valid, nack, queue, 59 data bits)
     - each controller to the gather
     - 8 x 66
   * - refill read (valid, queue, index) and release (valid, index)
     - scheduler and egress (east) to every controller
     - 17 + 12
   * - refill return, enqueue notices and blocked banks
     - gather and post stage to the scheduler (east)
     - 66 + 12 + 8
   * - total in the band
     -
     - 968

Another 223 nets run between the west and east units below the band: the scheduler's class settings, quanta and port limits (164), the stale-release clear, the dequeue and release notices (28) and the transmit counters' read (30). A further 501 run between the west units and the credit manager at the south centre.

Counted by the bounding boxes of their pins on the two placed DEFs, 661 nets cross the row's centre line between y 60 um and the row's halo in the derivative and 708 in the ECN revision. That is 28.2 and 27.6 nets a um of height, about twice the density in the logic below the band. In the ECN revision's layout, global routing ended with no gcell edge short of tracks and 15 edges one track over their adjusted capacity, all horizontal and all with free tracks beside them. They lie at x 82.7 to 94.6 um and y 71.3 to 79.2 um, under the east bank of pair 1 next to where pairs 1 and 2 abut (pairs numbered 0 to 3 from the west), and the tightest area, at (91.2, 76.4) um, reached 99% of what detailed routing can fill. Detailed routing cleared them. That is where the derivative will overflow first.

The crossbar also holds the derivative's worst setup path at placement. Bank 4's return valid, at (100.5, 66.4) um, drives an inverter of fan-out 31 through a buffer on its way to the 32 head caches, and its path to queue 11's eligibility register at (145.7, 47.5) um has -23.5 ps at SS with ideal clocks (TNS -66.3 ps). That is within the placement bar of -55 ps (Timing budgets). The ECN revision's placement had +35.7 ps, in the drop statistics. The fan-out is left to the repair after the clock tree, which buffers and sizes such paths.

The crossbar is judged at global route, from the router's overflow, its tightest area and the congestion picture. The derivative passes when no gcell edge is short of tracks after the router's extra iterations, no edge is over by more than one track, and detailed routing ends with no violation. Otherwise the measures below are taken in this order. The outline cannot grow to give room, since the die bound leaves 0.7 um2.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Measure
     - Effect and cost
   * - padding
     - One site of padding on each side of the cells within 20 um of the row's halo and 20 um of its middle (about 3,100 cells with 485 um2 at the first placement) adds about 90 um2 there, which the placer then moves out from under the two centre banks. It costs no area, only longer wires for the cells moved.
   * - channel width
     - Helps only with vertical overflow at a channel's mouth, because the channels' nets use 57% of their tracks and the ECN revision's overflow was horizontal. Ten more sites in every channel take 2.16 um of the 22.84 um of strips and leave strips of 10.3 um.
   * - pair order
     - No remedy. The banks take equal shares of writes and reads (index bits 2:0), so reordering the pairs changes which banks' buses cross the centre and not how many.
   * - register stage
     - Not used. A register in the crossbar delays a refill, an enqueue notice or the stall by a cycle and moves the timing at the ports with it, so the derivative would no longer behave as the ECN revision at the ports, cycle for cycle, and its RTL would differ in more than the revision field.

Pins
~~~~

The pins keep release 1.0's edges, layers and order, with enq\_ and rsp\_ on the west edge, deq\_ and rel\_ on the east, crd\_, the clocks, the resets and scan on the south, and none on the north. The generator spreads each group again over its shorter span. The side edges run from above the counter memories' halos (y 22.96 um) to below the bank row's halo (y 83.44 um), and the south edge between the counter memories' halos (x 12.24 to 180.432 um). Placement snaps each pin to a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 40 30

   * - Edge
     - Pins
     - Span
     - Pitch, derivative
     - Pitch, shared outline
   * - West
     - 123
     - 60.48 um
     - 0.492 um (0.444 to 0.540 um as placed), at least 0.960 um on one layer
     - 0.509 um over 62.64 um
   * - East
     - 99
     - 60.48 um
     - 0.611 um (0.564 to 0.652 um), at least 1.200 um on one layer
     - 0.633 um over 62.64 um
   * - South
     - 95
     - 168.19 um
     - 1 um within five groups (13 scan, 33 credits in, 4 clocks and resets, 33 credits out, 12 scan), the centre groups around x 96.34 um
     - the same, the centre groups around x 97.85 um
   * - North
     - 0
     -
     -
     -

On the west edge a layer's pins are at least 20 M4 or 15 M6 tracks apart. In the derivative's generated floorplan every pin has the ECN revision's edge, layer and place in the order. The level above takes a new slot, so the derivative has its own committed pin table and abstract, and the hand-off compares its pin table with release 1.0's by name, direction, edge, layer and order.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid script draws the same straps at the same widths and pitches on the new core, and the number of straps follows the outline.

.. list-table::
   :header-rows: 1
   :widths: 16 26 29 29

   * - Layer
     - Straps
     - Shared outline
     - Derivative
   * - M5, M6, M7
     - 0.12, 0.288 and 0.544 um, every 5.4, 5.4 and 10.8 um
     - over the whole core
     - the same
   * - M8, logic
     - 1.6 um every 20 um
     - 5 pairs, the last at y 86.16 and 89.36 um across the row's lower edge
     - 4 pairs, y 6.16 to 69.36 um
   * - M8, bank row
     - 2.0 um every 8 um
     - 4 pairs, y 96.6 to 124.2 um
     - 5 pairs, y 86.44 to 122.04 um
   * - M9
     - 2.0 um every 20 um
     - 10 VDD and 10 VSS
     - 9 VDD (x 11.76 to 171.76 um) and 10 VSS (x 8.16 to 188.16 um)
   * - bumps
     - every 40 um a rail, 16 um pads
     - 15 a rail, 75 feed points
     - the same 15 and 75, at the same places

The VDD strap at x 191.76 um falls outside the smaller core. It carried no bump, so in both outlines the east end of the core takes VDD over M8 and M7 from the bump column at x 171.76 um, now over at most 18.8 um instead of 21.8 um. The bump grid starts at the first VDD strap and the straps' lower end, which are the same in both outlines, so the feed points equal the shared outline's.

Power is the ECN revision's, 49.9 mW with 35.2 mW of macros (release 1.2, an estimate), and the same 15 bumps a rail carry it, so a bump's mean current stays at 4.75 mA. Under the row the banks and their current density are unchanged, M8 has five wide pairs over the row where it had four, and the row's north edge is 35.3 um from the top row of VDD bumps instead of 37.4 um. The drop under the row should therefore not grow. Below the row the logic draws the same 14.7 mW from 15,483 um2 of core instead of 16,147 um2, 4.3% more current density. Scaled from release 1.2's 8.4 mV (1.20%), the static drop is 8.4 to 8.7 mV (1.20% to 1.25%, an estimate) against the limit of 14 mV.

Clock tree
~~~~~~~~~~

The skew target stays under 40 ps at SS. It is a share of the period, which the grade scaled with its period (Clock tree of the grade), and the period does not change. The smaller core hardly changes the tree either. It clocks the ECN revision's registers, clock gates and twelve SRAM clock pins, and its longest reach, from the south-centre pin to the SRAM clock pins' copies at the north ends of the outer channels, is about 2 um shorter (about 186 um against 188 um), a fraction of a ps at SS.

The ECN revision's tree measured 38.7 ps (sign-off 27.8 ps), and earlier base layouts measured 33.8 to 40.0 ps, so the target is not met by construction. If the derivative's tree misses it, look first at the SRAM clock pins' copies, which set the late end of the released trees (run record "Clock tree and SRAM clock leaves"). Read the leaf count and the largest slew at a register in the tree stage's log too, as for the grade. ``make REVISION=compact check-clock-tree`` uses the default target of 40 ps.

Spare islands
~~~~~~~~~~~~~

``flow/spares.tcl`` lays the 17 islands out on the derivative's core as on the shared one, a grid of five columns and three rows over the logic area below the row's halo and one island midway up each strip.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Shared outline
     - Derivative
   * - logic area below the row's halo
     - 191.376 x 83.44 um
     - 188.352 x 81.28 um
   * - grid pitch
     - 38.28 x 27.81 um
     - 37.67 x 27.09 um
   * - half a pitch each way
     - 19.14 + 13.91 = 33.0 um
     - 18.84 + 13.55 = 32.4 um
   * - islands, cells, cell area
     - 17, 357, 45.6 um2
     - 17, 357, 45.6 um2
   * - share of utilization
     - 0.25 points
     - 0.26 points
   * - farthest register from an island (Manhattan)
     - 33.2 um (ECN revision, release 1.2)
     - 32.4 um (final layout, a core_clk register of the credit FIFO, from i30)

The rule of section Spare cells holds unchanged. A spare gate adds about 25 ps at SS and 33 um of wire about 15 ps, so a fix fits on a path with 100 ps of slack. The 16 revision tie cells stand in pairs beside the west-centre island, and the revision field reads 0x04.

Scan chains
~~~~~~~~~~~

The derivative's synthesis keeps the ECN revision's 13,984 registers, and its chains come out as the ECN revision's. The figures are from the chain report of the derivative's placement.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ECN revision
     - Derivative
   * - core_clk chains
     - 11 of 1,245 or 1,246
     - 11 of 1,245 or 1,246
   * - mac_clk chain
     - 276
     - 276
   * - flops on the chains
     - 13,978
     - 13,978
   * - off the chains
     - 34 spare flops, 6 reset-synchronizer flops
     - the same
   * - mean width of a chain's stripe (core width / 11)
     - 17.40 um
     - 17.12 um

A load takes 1,246 shift cycles, 12.46 us at 100 MHz. The narrower stripes shorten the hops between flops a little, and shift timing at 10 ns keeps its large margin (+1,587 ps of setup on the ECN revision at sign-off).

Hold
~~~~

Hold has no period and no area term, and it is still checked at FF with 8 ps of uncertainty. The released margins are 8.6 to 10.1 ps at sign-off, and 9.0 ps on the ECN revision. What the smaller core changes is room. The ECN revision's final layout holds 3,547 hold buffers (2,100 added after the clock tree and 1,447 after global routing), with 277 um2 or 2.8% of its routed cell area. Of them 1,678 stand in the band, the channels and the strips, 639 within about 10 um of the west, east and south edges and 1,230 in the logic. In the derivative they are placed at 60.6% density off the channels instead of 58.0%, about half of them near the bank row.

The first placement's wire length (HPWL) is 1.8% under the ECN revision's, which shortens the minimum paths a little and can add hold buffers. Every 100 hold buffers add about 8 um2, 0.04 points of utilization, so hold repair must stay near the ECN revision's count. Any growth over the ECN revision's cell area is recovered as section Outline says, not spent. The hold margin is expected near the ECN revision's 9 ps. Hold at the SRAM inputs rests on the SRAM model and stays an estimate.


Trials
~~~~~~

The derivative ran twice, every stage with the flow's settings unchanged (run record "Compact derivative"). The first trial (flow run compact-1) ran in the first outline. Placement with ideal clocks missed by 23.5 ps on one crossbar path (bank 4's return valid to queue 11's eligibility register, through a fan-out of 31), inside the placement bar, and the repair after the tree buffered it. Global routing left no edge short of tracks and 3 edges one track over their adjusted capacity, at x 72 to 100 um and y 75 to 79 um under the middle of the row, against the ECN revision's 10 in the shared outline. That passed the bar above, so none of the ranked measures was taken, and detailed routing ended with no marker. Its routed cell area came out 44 um2 under the ECN revision's, at 55.8%, so the outline was drawn again from it (Outline, above).

The second run (flow run compact-2) laid the same netlist out in the final outline. Placement missed by 23.1 ps on the same crossbar path, the tree stage ended at +25.3 ps, and global routing again left 3 edges one track over their adjusted capacity under the middle of the row (x 88 to 100 um, y 68 to 71 um) and none short of tracks. The routed cell area grew by 33 um2, to 56.1%, and the whole sign-off of this layout ended in SIGNOFF PASS. Timed by group at global route, the crossbar's worst setup path had +54.8 ps (the ECN revision's +30.8 ps), the admission loop +49.3 ps and the pick loop +67.9 ps, and no group called for a fix.

=====================================  ======================  ======================  ======================
Final layout                           ECN revision            compact-1               compact-2 (final)
=====================================  ======================  ======================  ======================
core                                   191.376 x 127.44 um     188.784 x 125.28 um     188.352 x 125.28 um
routed cell area (this plan)           9,986 um2, 53.8%        9,942 um2, 55.8%        9,975 um2, 56.1%
setup slack at SS, sign-off            +35.9 ps                +33.7 ps                +48.5 ps
hold slack at FF, sign-off             +9.0 ps                 +9.0 ps                 +6.5 ps
hold buffers                           3,547                   3,112                   3,500
clock tree skew at SS (this plan)      38.7 ps                 28.8 ps                 24.7 ps
spare reach                            33.2 um                 32.8 um                 32.4 um
IR drop, worse rail                    1.20%                   1.19%                   1.17%
SLVT share                             4.9%                    3.7%                    5.8%
=====================================  ======================  ======================  ======================

Neither routed area went over the ECN revision's, so nothing had to be recovered. The smaller core took fewer taps and a smaller clock tree, and the repair after the tree added 500 to 600 more buffers than in the ECN revision on the crossbar's fan-outs. The final layout's hold margin at sign-off, 6.5 ps at FF after the 8 ps uncertainty (the flow's own final report gave 5.3 ps), is under the 9 ps expected under Hold above and the least of any configuration. Its worst hold path is at a port, crd_in_data[1] to the MAC credit input register with the minimum input delay at 0 ps; inside the block every group keeps at least 9.7 ps (the flow's figures). It is listed as a weakness in the README.

With the mended RTL of the faults found after release 1.6 and the SRAM checks derated, the derivative's layout took a tree with one branch of eight levels and 49.5 ps of skew at SS, and core_rst_n reached deq_valid 15.6 ps after its bound. Its leaves now take the ECC derivative's settings (cluster 32, slew aim 45 ps) and its ECO repairs the reset arcs with 10 ps to spare, which gives 28.8 ps of skew, +11.6 ps on deq_valid and 56.0% utilization. Its leaves also span 40 um at most, and its SRAM clock leaves are placed before the tree, which keep the layout within half a point of 56% with 26.2 ps of skew (56.41% in the layout of commit 2a4cf9a; run record "DWRR after a stall"). Every configuration's tree and route repairs now pad hold with the kit's delay cells HB1xp67 to HB4xp67 as well and to 8 ps, which keeps the base revision and the 1 GHz grade within 52% and the low-power revision within 56.5% (run record "Four faults mended in every configuration").

Low-power revision
------------------

The low-power revision is the compact derivative's function, outline and pins at no more than 47.5 mW on the testbench's workload run. The switch carries the compact derivative 32 times, so each milliwatt of its logic costs 32 on the chip. The revision is a new mask set with the spare islands and revision bits, design revision 5 (BLOCK_ID 0x0B1005), and drops into the compact derivative's slot at the level above with the same pin table and abstract. Every other target is the specification's and does not change: core_clk at 1.111 ns at SS with 5% OCV and 33 ps of uncertainty, hold at FF with 8 ps, mac_clk at 805.66 MHz, scan shift at 100 MHz in 12 chains, the port budgets of 445, 500 and 680 ps, clock gating throughout, signals on M1 to M7, static IR drop of at most 2% per rail, SLVT in at most 35% of the cells, a response within five cycles, and one admission and one dequeue in every cycle.

Building the revision
~~~~~~~~~~~~~~~~~~~~~

Every make target takes ``REVISION=lowpower``. make applies the patches in ``eco/metal_fix``, ``eco/ecn`` and then ``eco/lowpower`` in name order, and builds into ``build/lowpower``. In ``eco/lowpower`` the revision constant (8'h05) has a patch of its own, the bench patch sets the ECN model's BLOCK_ID to 0x0B1005, and each power change is a further RTL patch. For this revision make gives the floorplan generator the compact derivative's core (188.352 x 125.28 um) and a utilization target of 0.56, and the clock tree step takes the revision's leaf settings below.

``REVISION=lowpower_baseline`` lays the compact derivative's unchanged sources out with the same settings. Its synthesized netlist and its placement are byte-identical to the compact derivative's, so it differs only from the clock tree on, and every measure is judged against it.

The sign-off configuration ``signoff/balingen_mmu_lowpower.toml`` takes the locked power check (the workload run ``test=workload,marking=workload,ecn=saturate`` in func mode at TT, the macros at 4 and 1.5 mW, the whole run as its window) and the 900 MHz modes. Its ``[frozen]`` table starts from the compact derivative's final DEF and keeps pins, pin_order and outline. The grid and bumps are the compact derivative's, so the revision uses its feed points.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make REVISION=compact power-breakdown`` takes the compact derivative's release 1.3 sign-off apart (run record "Low-power revision", file ``runs/power_breakdown_compact.rst``). Of the 48.95 mW, the macros as the specification assumes them are 35.00 mW and fixed. The rest, 13.95 mW, is what the logic drives, with 0.15 mW of it switching at the macro pins (sign-off's macro_power_mw of 35.15 mW less 35.00).

================================  ======  =======
Class                             Cells   mW
================================  ======  =======
registers ungated                 3,845   4.64
clock tree buffers                994     3.60
combinational cells               36,068  2.38
registers behind a gate           10,139  1.71
repair buffers                    4,456   1.18
clock gates                       358     0.15
macro pins                        10      0.15
hold buffers                      3,500   0.14
logic in all                              13.95
================================  ======  =======

An ungated register costs 1.21 uW on the workload, and a register behind a gate that opens in a few percent of cycles about 0.17 uW. The tree's 222 leaf buffers on the ungated part of core_clk take 2.30 mW, about 0.55 uW for each ungated register or clock gate that they drive. The breakdown lists 1,248 of the ungated registers in the scheduler's per-queue state (deficit, pending count and head index), all holding through a recirculating multiplexer. Each queue's state is written in about 3% of cycles, and each register's output changes in under 1%. The other large ungated groups hold configuration sums, free-list state, statistics read latches and the credit exchange, which change even less.

The tree's own form moves the figure as well (design review L1). The compact derivative's two layouts of one netlist gave 49.75 and 48.95 mW with 1,229 and 982 tree buffers. A flop's clock pin takes the same internal energy between 20 and 80 ps of slew (the kit's typical Liberty), so a looser slew aim at the leaves costs the registers nothing and lets each leaf buffer drive more pins.

Target
~~~~~~

The goal of 47.5 mW leaves the logic 12.50 mW, so 1.45 mW (10.4%) must go. Because the tree's form alone moved the figure by 0.80 mW, the revision aims at 47.50 less 0.80 mW, at most 46.70 mW on sign-off's power check, so that the goal holds in either tree form. That is 2.25 mW under release 1.3 and 1.94 mW under the baseline below.

Measures
~~~~~~~~

The measures are ranked by the saving that the compact derivative's figures predict. A register moved behind a gate saves about 1.0 uW of its own and its share of the leaf buffers, about 1.5 uW in all, less the gate. The leaf share comes from release 1.3's tree and is smaller in the baseline's, so these predictions are upper bounds.

Every register keeps its synchronous reset, and the kit's scan flops have no asynchronous clear, so a reset reaches a gated register only through its gate. Every new enable therefore includes the synchronized reset (``!rst_n``), which is a register and keeps the loop rule. A gated register's clock arrives after the gate's delay, so the paths that start at a newly gated group lose that time. The groups that feed the loops and the configuration limits are timed by group at global route (``make REVISION=lowpower group-paths``) and on the final layout (``make REVISION=lowpower loop-paths``) in every trial.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Measure
     - Predicted
     - Cost and limit
   * - Per-entry gates on the scheduler's per-queue head index and pending count (704 registers, one gate per queue and group)
     - 1.0 mW
     - Each enable comes from registers (the registered pick with its queue, the registered enqueue notice, the registered refill issue) and is known at the start of the cycle. The gated clock arrives later, which helps paths into the gated registers and costs those out of them. About 64 gates replace 704 hold multiplexers, so area falls.
   * - Gates on idle groups outside the loops (configuration sums, free-list state, statistics latches, credit exchange, about 700 registers)
     - 0.9 mW
     - Enables from registered write strobes and valids. Same timing cost as above, on paths that have margin.
   * - Per-entry gates on the scheduler's deficit (544 registers, and 32 for the owed quantum)
     - 0.85 mW
     - The deficit takes a quantum in the cycle that the picker decides a new round (replenish), a decision of the pick loop. The plan's rule allows only an enable known at the start of the cycle, so it is gated only if a superset from registers exists that is low in most cycles.
   * - Tree leaves: cluster size 32, slew aim 60 ps
     - 0.31 mW (baseline run)
     - 935 tree cells against 994, and 85 um2 less routed area. Latency grows by about 40 ps, which the port budgets absorb because they follow the tree. The flow's final setup slack at SS fell from +36.1 to +11.9 ps. Its worst path is now a configuration sum that launches from a gated register 49 ps later than its ungated capture register is clocked.
   * - Downsizing repair buffers where the final slack allows
     - 0.1 to 0.2 mW
     - Slack on the downsized paths. Taken only if the goal needs it.
   * - Fewer hold buffers through less skew
     - under 0.05 mW
     - The 3,500 hold buffers take only 0.14 mW, so skew is not traded for them.
   * - Operand isolation and an idle bank's address and data held stable
     - under 0.1 mW
     - The macro pins take 0.15 mW in all, and the widest toggling node, the refill return word into the head cache (0.47 mW of internal power in the cache registers), carries a new word in nearly every cycle at full rate.

The testbench checks the ports against the interface, which leaves the order between ports and between DWRR queues free, so a legal but different schedule would pass it. ``make port-compare`` runs the testbench's runs on the compact derivative's RTL and on the revision's, records every port at every clock edge, and requires the two records to be equal except for the BLOCK_ID read value.

The full-rate workload cannot show gating that only idle cycles reward. The head cache, the write queues and the admission state are already gated and stop in idle cycles, and so will every new group, but the workload never leaves the queues idle. The integration notes give both parts' power with the clocks running and no traffic after reset, from the project's own run on each final netlist.

Utilization
~~~~~~~~~~~

The outline is the compact derivative's, drawn for 56%, and every measure removes area: 64 gates at 0.262 um2 replace 704 hold multiplexers at about 0.131 um2 each, about 75 um2, and a looser tree removes buffers. ``make REVISION=lowpower check-final`` holds the routed layout to at most 56.5% and reports a figure under 55.5% with its cause. Cells are never added to raise it (design review L3).

First trial
~~~~~~~~~~~

The baseline (flow run lowpower-baseline) laid the compact derivative's netlist out with the tree settings above and gave 48.64 mW on sign-off's power check, with 3.49 mW of clock power and 935 tree cells, against 48.95 mW, 3.75 mW and 994 in release 1.3 (994 counts the twelve SRAM clock leaf buffers with the tree builder's 982). The other measures must therefore find at least 1.14 mW, and 1.94 mW to reach the aim.

The first trial takes every measure that the breakdown justifies at once: the tree settings, the per-queue gates and the gates on idle groups. Each trial reports its tree buffer count and clock power beside its total (run record "Low-power revision").

Trials
~~~~~~

The first trial (flow run lowpower-1) took the tree settings, 132 gates over 740 registers in the scheduler and 120 gates over 867 registers elsewhere. Sign-off's power check gave 47.16 mW, 1.48 mW under the baseline and 1.79 mW under release 1.3, with 2,079 registers still ungated (2.70 mW). The ungated registers' power fell by 1.93 mW, the gated registers' rose by 0.23 mW, and the tree grew from 935 to 1,092 cells, because each small gate got buffers of its own and each gate is a sink of the root's leaves (251 against 189). The deficit's 0.59 mW is the largest group left, and the loop rule keeps it.

Three further attempts missed the aim. Downsizing at global route with 20 ps of setup margin kept (flow run lowpower-2) resized no cell and moved power by 0.003 mW. Two other leaf settings, judged at the tree stage on the same placement, built 1,109 and 1,650 buffers against 1,041. Gates on the error counters and the limits' settings pipeline (flow run lowpower-3) changed synthesis enough that the tree took its larger form (1,507 buffers) and the routed area came to 56.7%, over the revision's 56.5%, although its power was 46.96 mW. The revision is therefore trial 1, at 47.16 mW against the goal of 47.5 mW and the aim of 46.70 mW. Its ECO stage pads the hold ends under 8 ps, which resized one cell on a scan input's path (3.6 ps before, 8.4 ps after, in the flow's report).

The revision's leaves also span 40 um at most, which keeps its tree out of the larger form, and its SRAM clock leaves are placed before the tree, as the ECC derivative's are, which keeps the SRAM clock pins within the skew target. The layout of commit 2a4cf9a has 1,571 tree buffers, 29.8 ps of skew at SS, 56.49% utilization and 47.06 mW on sign-off's power check (run record "DWRR after a stall").

Hazards
-------

Where requests meet on one counter, queue or memory word, the outcome is settled as below. The last column names the section of *Balingen-MMU interface* that gives the outcome, or the section of this plan where the interface leaves it inside the block. Each row has a test in the testbench, and the store and credit rows are also covered by the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Hazard
     - Outcome
     - Given in
   * - A release and a decision on the same counter in one cycle
     - All changes are applied. A release at edge e is seen by requests taken at edge e+1 or later.
     - Admission
   * - An enqueue to a queue whose head refill is in flight
     - The enqueue writes only the tail placeholder, and the scheduler learns of it by the registered enqueue notice. Order within the queue is kept.
     - Dequeue (deq_data)
   * - A refill read of a descriptor still in a write queue
     - The read is answered from the write queue.
     - Descriptor store (this plan)
   * - A release that meets a free-list pop in flight on its bank
     - The release is held until the pop's link returns. Nothing is lost or allocated twice, and the release is taken.
     - Descriptor store (this plan)
   * - Free list and prefetch FIFO empty
     - Allocation takes the next bank with an index. enq_ready falls with fewer than 8 prefetched indices and more to come. With none to come, the descriptor threshold drops (reason 2).
     - Enqueue ready and Admission
   * - Free list and prefetch FIFO full
     - A released index is linked onto its bank's free list by one write.
     - Descriptor store (this plan)
   * - Descriptors exhausted before cells, with a lossless VC inside its reserve
     - Drop-eligible packets are dropped (reason 2). The full allowance is kept back, so the lossless packet is admitted. Where it is not (R over 2,016, or R raised while drop-eligible packets hold more than 2,016 - R descriptors), the credit manager sends no upstream total until it is, so no credited packet finds the store empty.
     - Admission
   * - A write queue at its high-water mark while releases keep arriving
     - enq_ready falls and the scheduler skips reads to that bank. Releases are always taken.
     - Enqueue ready
   * - A port at its outstanding limit while other ports are backlogged
     - The port is not eligible, and the others are served.
     - Dequeue (deq_data)
   * - A configuration write to a threshold while traffic flows
     - A write taken at edge k is seen by requests taken at edge k+1 or later. POOL_CELLS, VC_RESERVE and VC_HEADROOM reach the free counts within four edges.
     - Admission
   * - A counter read that meets an increment at full rate
     - The increment is counted exactly once, in the value read or a later one.
     - Statistics
   * - A two-part counter read across a carry
     - Reading the low half latches the high half, so the pair is consistent.
     - Statistics
   * - A reset of either domain alone in mid-traffic, asserted mid-cycle
     - Handshake outputs fall at once. The other domain stops, the FIFO halves are cleared by handshake, and the initialization exchange restores credit.
     - Resets and Credits
   * - An access in the first cycle after each reset ends
     - Allowed in the first cycle in which ready or valid allows it. After a core reset enq_ready rises at the ninth rising edge of core_clk after core_rst_n rises.
     - Resets and Enqueue ready
   * - A release with nothing outstanding
     - Discarded and counted in STALE_RELEASES.
     - Release (rel_data)
   * - A clearing write and a counted event on the same edge (metal-fix and ECN revisions, 1 GHz grade)
     - The clear wins and the event is lost. At the west it is always an event of the request just before the write.
     - Clearing an error counter

ECC derivative
--------------

The ECC derivative is the low-power revision's function (ECN marking, the counter clear and its clock gates) with a SECDED code on every word of the descriptor store, so that a single-bit upset in a bank is corrected and a double-bit upset is detected and reported. It keeps release 1.0's outline and every pin (core 191.376 x 127.44 um, die 195.696 x 131.76 um), so it drops into the slot of the base, ECN and 1 GHz parts, and it is drawn for 56% by this plan's definition. It is a new mask set with the spare islands and revision bits, design revision 6 (BLOCK_ID 0x0B1006). Every other target is the specification's and does not change: core_clk at 1.111 ns at SS with 5% OCV and 33 ps of uncertainty, hold at FF with 8 ps, mac_clk at 805.66 MHz, scan shift at 100 MHz in 12 chains, the port budgets of 445, 500 and 680 ps, clock gating throughout, signals on M1 to M7 with M8 and M9 for the supply, static IR drop of at most 2% per rail, SLVT in at most 35% of the cells, a response within five cycles, and one admission and one dequeue in every cycle. The codes, the error registers and injection are specified in *Balingen-MMU interface*, section ECC derivative.

Building the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Every make target takes ``REVISION=ecc``. make applies the patches in ``eco/metal_fix``, ``eco/ecn``, ``eco/lowpower`` and then ``eco/ecc`` in name order, and builds into ``build/ecc``. In ``eco/ecc`` the revision constant (8'h06) has a patch of its own, the bench patch sets the ECN model's BLOCK_ID to 0x0B1006 and adds the directed cases in a run of its own, the bank patch builds each bank from two fakeram7_256x34 macros, and the code patch adds the encoders, checks, registers and injection. The project's own simulation model of the 256x34 macro stands in for the kit's, which merges each write into the stored word and drives X while disabled.

The sign-off configuration ``signoff/balingen_mmu_ecc.toml`` takes the locked limits (the cell ceiling of 106,000, the workload run in func mode at TT, 2.75 mW for each 256x34 and 1.5 mW for each 32x46, the die of at most 25,785 um2) and the 900 MHz modes. Its ``[frozen]`` table starts from the base revision's final DEF and keeps pins, pin_order and outline, and the bumps are release 1.0's feed points.

Macros and their power
~~~~~~~~~~~~~~~~~~~~~~

A descriptor word holds 59 bits and its code 8 more, so a row needs 67 of the two halves' 68 bits. The halves share address, chip enable, write enable and clock, so a row is always written whole.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Power (assumed)
   * - descriptor banks, two a bank
     - fakeram7_256x34
     - 16
     - 8.93 x 42.0
     - 6,000.96
     - 2.75 mW each, 44.0 mW
   * - drop and transmit counters
     - fakeregfile_32x46
     - 2
     - 6.08 x 16.8
     - 204.29
     - 1.5 mW each, 3.0 mW

The specification gives no figure for the 256x34. A fixed part for each macro and a part for each bit, fitted through its two figures (4 mW for 16,384 bits, 1.5 mW for 1,472), gives 1.25 mW + 8,704 x 0.168 uW = 2.71 mW, taken as 2.75 mW (design review X4). The macros count 47.0 mW against 35.0 mW, and the bank row (142.9 x 42 um of macros) draws about 5.9 W/mm2 against the 4.6 W/mm2 that its straps were sized for.

Codes and where they sit
~~~~~~~~~~~~~~~~~~~~~~~~

Both codes are odd-weight-column (Hsiao) codes, so a single error gives an odd syndrome and a double error an even one, and each check bit is one XOR tree. The descriptor code's widest tree has 24 data inputs (five XOR levels), the link code's 7.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Part
     - Place
     - Timing
   * - descriptor encoder
     - the post stage, on the descriptor and its placeholder link before the word is offered to a bank
     - one tree of up to 24 inputs beside the offer's routing, off both loops
   * - link encoder
     - each bank's free list, on the list head that a release links to
     - from registers, 7 inputs, in the cycle the link word enters the write queue
   * - write queue check bits
     - 8 bits in each of the 4 entries of the 8 write queues (256 registers)
     - carried with the word, so a forwarded word is checked like a macro read
   * - pop checks, one a bank
     - between the bank's read data (macro or write queue forward) and its list head
     - syndrome (3 levels), its parity, and the correction of the 8 row bits, in the pop's return cycle
   * - refill decoder
     - beside the gathered refill word; the syndrome's test for zero sets the hold flag, and the word as read, its syndrome, bank and row are registered
     - off the eligibility path, which uses the word as read; the correction is formed from registers in the next cycle and enters the head cache over the return bus
   * - hold flags
     - one registered flag a queue, beside the queue's other cache flags, gating its eligibility into the pick
     - one gate at the pick loop's input, timed with the loop
   * - error registers
     - the descriptor store, counting at the edge after the return edge
     - from registered flags, off both loops

The link code makes the pop check small: with 5 check bits all 16 odd-weight syndromes are columns (ten of weight 3, one of weight 5 and five of weight 1), so a pop's error is corrected when the syndrome's parity is odd and uncorrected when it is even and not zero. Only the link's eight row bits (53:46) feed the list head, so only they need the correcting XOR. The bank bits (45:43) are constant in a bank's own list, but they are covered, so a flip there is counted.

The refill's word enters the scheduler's head cache and sets its queue's eligibility in the cycle that it returns, as in the low-power revision. A decode of about 350 to 450 ps does not fit in front of that path (design review X1), so the refill is used as read. Only the syndrome's test for zero, about eight levels, runs in that cycle, beside the eligibility path, into the queue's hold flag (design review Y1). The word as read and its syndrome are registered, and in the next cycle the corrected word goes over the return bus into the head cache while the flag holds the queue out of the pick. A second write port on every head cache bit would cost about 1,900 multiplexers, so a refill of another queue that returns in that cycle is refused and issued again, as a refill refused at a busy bank is. A clean refill leaves the flag low, so with no error the ports behave as the low-power revision's cycle for cycle, which ``make port-compare`` shows over the twelve runs of the locked bench.

Each bank grants its own pops, and its popped link enters its list head in the same cycle, so a pop decoder shared between banks would have to arbitrate and change enq_ready, and a pop of two cycles would break the free list's margin of spare prefetch slots (design review X2). Every bank therefore checks its own pops within the cycle.

Area
~~~~

The macros take 6,205 um2, so the core less macros is 24,390 - 6,205 = 18,184 um2 (the core is 191.376 x 127.44 = 24,389.0 um2). The low-power revision's routed 9,964 um2 of cells fill that to 54.8%. 56.0% is 10,183 um2, 219 um2 more, and 56.5% is 10,274 um2, 310 um2 more.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Review's estimate (um2)
     - Registers in synthesis
   * - write queue check bits (8 banks x 4 entries x 8)
     - 93
     - 256
   * - post queue check bits (8 entries x 8)
     - not counted
     - 64
   * - descriptor encoder, link encoders, injection
     - 40 to 50
     - none
   * - pop checks (8) and the pops' records for the error registers
     - 50 to 60
     - 24
   * - refill decoder: the word as read, its syndrome, bank and row
     - 50 to 60
     - 95
   * - hold flags, one a queue
     - not counted
     - 32
   * - counters, capture and ECC_INJECT, and the wider configuration data
     - 40 to 60
     - 76
   * - total
     - 280 to 330
     - 547 registers, 571.9 um2 of cells

Synthesis of the whole derivative against the bank patch alone added 571.9 um2, 3,326 cells and 547 registers (14,636.6 against 14,064.6 um2 with the macros). The registers take about 160 um2, the code's XOR trees about 105 um2, and the rest is the selection of the check bits in the post and write queues and the refill's return. The review's figure left out the post queue's check bits, the refill's registers and the hold flags (design review Y2), and no smaller form of the parts was found that keeps the function: the check bits must travel with their words, and the refill's correction must wait a cycle for its word.

``make REVISION=ecc check-final`` holds the routed layout to 56% within half a point and gives a figure outside that with its cause. It is never met by padding, and no function, spare, scan or test logic is removed to fit. With 572 um2 of code logic the derivative lands near 59%, and the three attempts to bring it down are in Trials.

Bank row and channels
~~~~~~~~~~~~~~~~~~~~~

The row stays along the north edge, flush with the core's edge, 42 um tall (y 87.6 to 129.6 um). The two halves of a bank face each other across a channel of their own (west half mirrored MY, east half R0), and banks abut back to back, so the row has eight channels of 158 signal pins each (79 a macro) instead of four of 278. By the rule of section Bank row, 158 nets need 158 / (64.2 x 0.95 x 0.6) = 4.32 um of channel, 80 sites. The row is 16 x 8.93 + 8 x 4.32 = 177.44 um of the 191.376 um core, from x 9.126 to 186.566 um, with bank b's west half at x = 9.126 + 22.18 b um. That leaves strips of 6.966 and 6.970 um at the ends (12.7 um in the released layouts) and rows of 4.97 um outside the 2 um keep-out. The counter memories stay in the south corners.

A 4.32 um channel keeps no row inside a 2 um keep-out on each side, and in the first layout without rows there the SRAM clock leaf buffers were legalized into the strips or 44 um below their clock pins, and the tree's skew was 47.3 ps at SS. The channels therefore get rows of their own, 2.268 um long, standing 1 um from the pin edges, for the SRAM clock leaves and the hold buffers of the macro inputs. Each of the 1,240 channel rows has one tap at its west end, which keeps every site well within the kit's tap distance. Each strip's spare island takes three rows instead of two, because the second row (5.83 um) does not fit in the 4.75 um that the taps leave (22 cells an island in the strips, 359 spare cells in all).

The code adds 233 nets across the bank crossbar by the controllers' ports in the derivative's netlist, not the 190 first estimated (design review Y4): the check bits of the two write offers (16), the link flips and their selects (32), the pushes that the injection watches (8), each bank's refill check bits (64), and each pop's kind, syndrome and row for the error registers (120), with the refill's error flag to the scheduler (1). Another 96 nets join the configuration unit to the error registers (the clears, the injection's write and data, and the read-back). The crossbar's global route had reached 99% of capacity in this outline, so the row, the channels and the placement of the encoders, pop checks and refill decoder are judged at global route with the congestion map, and detailed routing starts only with no overflow and timing nearly met.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.0's M9 straps and bump feed points (15 bumps a rail, 75 feed points). The bank row draws 44.0 mW where it drew 32.0 mW, 5.9 W/mm2 over the row's 177.44 x 42 um, so a 40 um bump cell over the row carries 13.5 mA a rail instead of 10.5 mA, 1.28 times as much. To hold the mesh's share of the drop, the mesh's sheet resistance over the row would have to fall by the same factor. M9 cannot change, because the feed points sit on it. M8 over the row was 2.0 um every 8 um (1.6 ohm a square for each net), and 2.0 um is M8's widest strap, whose spacing rule asks 1.0 um, so the densest M8 is 2.0 um every 6.0 um (1.2 ohm a square), 13% less. The derivative takes that, with six pairs over the row (y 94.6 to 127.6 um), and one M5 pair in the middle of each channel feeds the channel rows.

``make REVISION=ecc placed-ir`` runs static IR on the placed database at TT with the macros at their figures and the logic scaled to the low-power revision's 12.16 mW, fed at the sign-off feed points. On the first placed database it gave 10.63 mV (1.52%) on VDD, under bank 3's west half, and 7.95 mV (1.14%) on VSS, against 14 mV. The same script reads the base revision's placement 1.17 times higher than sign-off did, so it is a conservative estimate. The row's VDD drop grew 1.22 times for 1.28 times the current, because M9 carries VDD up from the top bumps and more M8 does not shorten that path.

Clock tree
~~~~~~~~~~

The tree gains eight bank clock pins, twenty SRAM clock pins in all (16 halves and the two counter memories' two each). In the released layouts the macro clock pins hang on the register tree after it is built, each on a copy of its nearest leaf buffer. In the derivative those copies stand at the channels' north ends, 60 to 84 um from the leaves that they copy, and each one's wire loaded an inner net of the balanced tree, so the sinks below that net came late: 68.4 ps of skew at SS in one trial and 45.0 ps in another, where the builder itself had built 13.9 ps (run record "ECC derivative"). The derivative therefore puts a BUFx12f leaf at each SRAM clock pin before the tree is built, and the builder balances it as one of its sinks. Its leaves are bounded at 32 pins and a 45 ps slew, so that their form does not rest on the builder's judgement of room. The skew target stays under 40 ps at SS.

Scan chains
~~~~~~~~~~~

The chains keep their number, lengths and clocks (11 on core_clk of 1,296 or 1,297 flops, 276 on mac_clk). Stitched by location, 71% of the hops ran between flops behind different clock gates, and on those the capture clock came up to 10 ps late at FF, so hold repair buffered 2,766 of them. The derivative's chains are stitched gate by gate after placement and again leaf by leaf once the tree stands, before hold repair, which leaves about 160 scan hops with a hold buffer. The stage that joins them again stops short of any buffer that the last flop shares with its own loads.

Trials
~~~~~~

The first trial laid out the bank patch alone (the 68-bit rows without the code logic) to judge the row, the channels, the grid and the strips at global route, at 55.2%. The whole derivative then stood at 59.2%. Three attempts followed on its utilization (one tap a channel row with synthesis for area, 59.1%; chains in clock tree order, 58.1%), and the signed-off layout stands at 58.3%, so the plan's 56% is missed by 2.3 points and listed. Every trial's figures are in the run record "ECC derivative".

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Final layout
     - Low-power revision
     - ECC derivative, first trial (ecc-1)
     - ECC derivative (ecc-5, signed off)
   * - cells at synthesis
     - 50,186
     - 53,485
     - 53,380
   * - routed cell area, plan's utilization
     - 9,964 um2, 56.1% of its own core
     - 10,771 um2, 59.2%
     - 10,597 um2, 58.3%
   * - setup at SS, hold at FF
     - +37.9, +7.6 ps (sign-off)
     - +29.6, +8.6 ps (flow)
     - +49.3, +9.9 ps (sign-off)
   * - skew at SS
     - 34.6 ps
     - 34.4 ps
     - 27.5 ps
   * - power on the workload, IR drop
     - 47.16 mW, 1.14%
     - not run
     - 60.28 mW (47.00 mW macros), 1.18%
