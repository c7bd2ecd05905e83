Balingen-MMU design review
==========================

The plan was reviewed before any design work in three independent passes, each of which read only the requirements and the plan. One pass worked through ordinary operation, one through limits, errors and mode changes, and one recomputed the budgets. A second review of the corrected plan, done the same way, found S1 to S6. Every finding below was shown with a concrete failing case and checked against the plan and the kit's files, and every fix is now in the specification, the plan or the RTL. A result stays open until the test or run in its row passes. The results below come from the testbench and model runs of the commit that froze the RTL and from the whole sign-off run on the frozen outline.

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
     - A port is eligible only while its packets picked and not yet released are below PORT_LIMIT.
     - Testbench run scheduler: port 0 held at its PORT_LIMIT while ports 1 to 3 stay backlogged.
     - pass: ports 1 to 3 keep 988 dequeues per 1,000 cycles
   * - R2
     - Bank 3's free list is 19, 27, 35. A pop reads 19, a release of 43 is then linked ahead of 19, and the pop's return sets the head to 27, so 43 is lost, or 19 is allocated twice if 43 stays the head.
     - high
     - A release to a bank with a pop in flight is held until the pop's link returns.
     - Murphi model of the descriptor store (its variant without the hold shows the double owner), and testbench run store: releases racing free-list pops, with index uniqueness and end-to-end order checked.
     - pass
   * - R3
     - A counter at 2^23 - 1 is read low half first (all ones), an increment then carries into the high half, and the high-half read returns 1, so the pair reads 2^24 - 1. At one update a cycle the read port is never idle, so an increment displaced by a configuration read never finds a slot.
     - medium
     - Reading the low half latches the high half. A displaced increment waits in a per-queue pending count and is merged into the next update and into the read data.
     - Testbench run statistics: drop and transmit counters read at full rate across the bit-23 carry, every counter against the reference model.
     - pass
   * - R4
     - After core_rst_n alone the core's downstream credit is zero while the partner's buffer is empty, so the VC never becomes eligible again. After mac_rst_n alone the credit returns queued in the cleared FIFO are lost for good.
     - high
     - Credit messages carry running totals, and a reset of either domain starts the initialization exchange.
     - Murphi model of the credit protocol with each reset alone, and testbench runs core_reset and mac_reset: each reset alone in mid-traffic, credit conservation checked after the exchange.
     - pass
   * - R5
     - Descriptor 17 is with egress when core_rst_n pulses. Its release in the first cycle after reset puts it on a free list beside the fresh-index counter's copy of 17.
     - high
     - core_rst_n resets the port group's whole core domain, egress included. A release with nothing outstanding is discarded and counted.
     - Testbench run core_reset: a stale release and an enqueue in the first cycle after the reset ends.
     - pass: the release is counted in STALE_RELEASES
   * - R6
     - With one-cell packets the 2,016 usable descriptors run out before the 4,096-cell pool while every cell threshold still passes, and a lossless packet within its reserve then finds no descriptor.
     - high
     - Free descriptors are a second admission resource, with the lossless allowance kept back (completed by S2).
     - Testbench run store: one-cell drop-eligible flood until descriptors run out, then lossless traffic within its reserve.
     - pass: no lossless drop
   * - R7
     - scan_en is held by case analysis in every mode, so its tree to the scan flops and clock gates is never timed.
     - medium
     - scan_en is a timed input in shift mode, with 40% of the period outside the block.
     - Sign-off timing in shift mode, with scan_en as a timed input.
     - pass: slack, constrained and sdc pass in shift mode (sign-off on the frozen outline)
   * - R8
     - core_rst_n falls in mid-cycle while enq_ready and deq_valid are 1, and at the next edge a request is taken and a descriptor handed out by logic that is being reset.
     - medium
     - The handshake outputs are gated by the reset pin and fall as soon as it asserts.
     - Testbench runs core_reset and mac_reset: reset asserted mid-cycle with valid and ready high; the handshake outputs must fall within 2 ps.
     - pass
   * - R9
     - The downstream credit counters sat with the credit FIFOs at the south centre, about 90 um from the pick logic, which added 130 to 170 ps at SS to a scheduler loop with no wire allowance.
     - high
     - The downstream counters and the upstream accrual sit beside the scheduler in the east. Only the FIFO halves stay at the south.
     - Loop-path report of the routed layout at SS.
     - pass: pick loop +83.4 ps and admission loop +44.6 ps at SS on the routed layout, each within its region (run record "Loop paths on the frozen outline")
   * - R10
     - A depth counter gated by the admission decision puts the decision on a clock gate's enable, which needs about 30 ps more setup than a flop and is clocked about 35 ps earlier, so the loop loses about 60 ps.
     - medium
     - Loop registers are gated only by enables known at the start of the cycle.
     - Loop-path report of the final layout: the worst clock-gate enable is not on a loop path.
     - pass: the worst clock-gate enable (+59.1 ps) is in the store's write queues, on no loop (run record "Loop paths on the frozen outline")
   * - R11
     - The kit's Liberty already charges 2.55 mW for each 256x64 and 4.97 mW for each 32x46, so adding the assumed 4 and 1.5 mW counts 6.55 and 6.47 mW. The bank row draws 4.6 W/mm2 and, fed at one point a bump over a uniform mesh, exceeds the 2% limit.
     - medium
     - Power views without data-pin power and with the 32x46 clock at 0.3809 pJ an edge, macro_mw of 1.45 mW on each 256x64, feed points spread over each bump pad, wider M8 straps over the row and a full-density macro grid. All twelve SRAM clock pins are counted.
     - Sign-off power and IR checks with the feed points at the bump sites and each macro at its assumed power.
     - pass: IR drop 1.21% against 2% on the frozen outline; macros counted at 35.1 mW against 35.0 mW assumed
   * - R12
     - Sign-off's utilisation figure counts the macros and reads about 64% where the plan's 52% is standard cells over the core less macros, so the outline rule could be judged on the wrong figure.
     - medium
     - The outline rule uses the plan's definition, and both figures are reported.
     - Floorplan check script in CI, which reports both figures.
     - pass: 51.7% by the plan's definition and 63.2% by sign-off's on the routed layout of the frozen outline
   * - S1
     - A 40-cell drop-eligible packet arrives for an empty queue with 2 shared cells free. The threshold test passes, so the packet is admitted into cells kept back for lossless traffic.
     - high
     - A drop-eligible packet is admitted only if its cells do not exceed the free shared cells, else it is dropped with reason 3.
     - Testbench run admission: a 40-cell drop-eligible packet with 2 shared cells free.
     - pass: dropped with reason 3
   * - S2
     - The descriptor count kept back only the lossless VCs' unused reserve. A partner sending one-cell packets against its full credit found the descriptors taken by drop-eligible traffic once its packets reached the headroom.
     - high
     - The full configured allowance (reserve and headroom of every source VC) is kept back in both the cell and the descriptor free counts.
     - Testbench run store: lossless VCs filled, shared descriptors exhausted by one-cell packets, then the partner's full credit of one-cell lossless packets.
     - pass: none dropped
   * - S3
     - Eight classes are enqueued in turn and fresh indices are issued in order, so class c receives indices c, c+8, c+16 and so on, all in bank c. Its enqueue writes and refill reads then share one single-port bank, and the class falls below line rate.
     - high
     - Each bank has its own prefetch FIFO, and a new placeholder comes from the bank after the tail's bank.
     - Testbench run scheduler: store filled round-robin, then one strict-priority class alone with lower classes backlogged.
     - pass: 900 dequeues per 1,000 cycles against the 660 required
   * - S4
     - A packet from the partner on port 2 leaves on egress port 0. Its release returned upstream credit on port 0's link, so partner 2 ran out of credit and partner 0 was over-credited.
     - high
     - source_port is carried through enqueue, descriptor, dequeue and release. Reserve and upstream credit follow the source VC, downstream credit the egress VC.
     - Testbench run credit: a lossless packet from source port 0 queued for egress port 2.
     - pass: the credit returns to source port 0
   * - S5
     - Nothing initialized the counter memories, so after power-up or a core reset a counter read returned the memory's old contents and every increment added to them.
     - medium
     - Each counter has a valid bit in flops, cleared by core reset, and a counter whose bit is clear reads as 0.
     - Testbench run statistics after power-up, and sign-off's gate-level runs from random memory contents.
     - pass
   * - S6
     - A MAC reset alone cleared the core's read pointer of the inbound credit FIFO at once while the core's synchronized copy of the write pointer kept its old value, so the core read stale entries as new credit totals.
     - high
     - The live domain sees the other's reset through its own synchronizer, stops, clears its half synchronously, and restarts only when both halves report clear.
     - Testbench run mac_reset: a MAC reset 15 ps before a core edge under credit traffic, plus six at random phases; Murphi credit model.
     - pass: no false credit message, no grant above the partner's

ECN marking
-----------

ECN marking extends the architecture, so its part of the plan and of the specification was reviewed the same way before its RTL was written: one reviewer read only the requirements and the plan with the specification, worked concrete cases through the ECN part, and reported the five faults below, each with its failing case. The fixes are in the specification (ECN marking), the plan (Admission loop, ECN marking) and the ECN revision's RTL and testbench. The results come from the ECN revision's bench on commit ed9e32f with the descriptor-store fix, from scratch copies of its RTL with one fault each put back in, and from its final layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - E1
     - The plan said only that current_depth is "loaded in E1", which reads as if the E2 compare ran a cycle after the decision. Packet P to a queue at 600 cells is followed by packet N to an empty queue; compared a cycle late, P takes N's depth and goes unmarked, and with the depths swapped an empty queue's packet is marked.
     - high
     - The plan gives the timeline in edges: current_depth holds this request's depth from edge k+2, the mark is formed in the same cycle as the decision and registered with the post at edge k+3.
     - Every run compares each dequeued mark with the model; the random runs send back-to-back packets to all 32 queues with random thresholds. A scratch copy whose mark reads the depth one cycle late failed all 12 runs.
     - pass
   * - E2
     - ECN_MARKED counted from the E3 register, so a read taken at the edge after a marked packet answered 0 where the specification requires 1.
     - high
     - A read adds the mark still held in the E3 post register to the count.
     - Admission run: ECN_MARKED read right behind a marked packet; every ECN_MARKED read is predicted by the model. A scratch copy without the read's E3 term failed 5 runs on those reads.
     - pass
   * - E3
     - The 8 x 16 multiply with its class select is at least 20 levels, not the 17 that the plan gave, which is the plan's whole cycle limit.
     - medium
     - No structural change: the plan counts 20 levels, and the path was measured on the final layout before deciding on a carry-save split.
     - make REVISION=ecn loop-paths on the final layout (run record "Loop paths on the frozen outline", ECN revision): the ramp register's worst path at SS, and no path from an ECN register into a loop register.
     - pass: +33.5 ps at SS, the ECN revision's longest path
   * - E4
     - r = 0 turns rule 4 into depth > ECN_MIN, so every depth above ECN_MIN is marked with at least 1/256, 17 times the plan's "about 1/S" at the default slope. A 16-bit slope cannot give p = 0.5% on a 448-cell ramp, and the register table and rule 3 disagreed when ECN_MAX is below ECN_MIN.
     - medium
     - The specification gives the probability as x / S rounded up to a multiple of 1/256, the floor of 1/256, the smallest p that the slope allows, and the marking when ECN_MAX is at or below ECN_MIN.
     - Admission run: mark counts at two ramp depths against the model exactly and against the configured probability, and depth sweeps with ECN_MAX below ECN_MIN.
     - pass
   * - E5
     - The plan's list of parts that carry the mark left out the egress skid buffer, so a marked packet held there during a deq_ready stall would leave unmarked, and gave no reset value for the generator, which cleared to 0 stays at 0.
     - medium
     - The skid buffer carries the whole dequeue word, mark included, and a core reset presets the generator to 0xACE1, as the plan now says.
     - Runs with deq_ready held low at random compare every mark; the core_reset run checks the generator's values after each reset through the marks. Scratch copies with the mark dropped in the skid buffer (10 runs failed) or the generator seeded wrongly (12 failed).
     - pass


ECO readiness and the metal fix
-------------------------------

The spare cells, the revision bits and the counter clear extend the plan, so that part of the plan and the specification's change were reviewed the same way before the layout was redone: one reviewer read only the requirements, the plan and the specification, worked concrete cases through them and reported the five faults below. The fixes are in the specification (Configuration registers, Clearing an error counter), the plan (ECO readiness, Revisions), the ECN revision's RTL and the connection list's generator. The results come from the sign-off runs of the metal-fix and ECN revisions on the layouts of commit 78cabd3 (run record "Release 1.1") and from the metal-fix ECO stage's report (run record "Metal fix").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - M1
     - STALE_RELEASES holds 7, a write to 0x005 is taken at edge k and a read of 0x005 at edge k+1. The specification said that every read from k+1 on sees the clear, and also that the east-side registers may be up to four edges old, so the read could return 7. When an ignored credit message counts could not be seen at any port, so a testbench could not tell whether one sent near the write is lost.
     - high
     - The specification says that a read taken at edge k returns the east-side registers as they stand after edge k+1, and that the four edges are the delay of the events into them. It gives a 10 ns window on crd_in inside which an ignored message may be cleared or counted. The plan names the clear as the one unregistered signal between regions, timed as a one-cycle path.
     - Metal-fix bench: a read of each counter in the cycle after its clear, and credit errors sent outside the window. The metal-fix ECO stage's report: the worst setup and hold paths through the clear nets at SS and FF.
     - pass: metal-fix bench 12 of 12 runs, on the RTL and the final netlist; the clear paths have +123.7 ps of setup at SS and +95.4 ps of hold at FF
   * - M2
     - In the ECN revision, request k-1 is marked, request k writes 0x319 and request k+1 reads it. The count lands an edge after the decision, so the mark of k-1 was added at k+3, after the clear at k+2, and the read returned 1 where the specification gives 0.
     - high
     - The ECN revision holds the clear for a second edge (k+2 and k+3), so the mark of the request just ahead of the write is not counted after it. The read's added mark stops at 0xFFFF.
     - ECN bench: a marked packet right ahead of a clearing write, and a read right behind it, with every ECN_MARKED read predicted by the model.
     - pass: ECN bench 12 of 12 runs; the ECN RTL with the clear on one edge failed two runs
   * - M3
     - If a counter were clocked through a clock gate whose enable is the count condition, gating only its reset would leave a saturated counter at 0xFFFF, since no clock edge would arrive.
     - high
     - The four error counters are on ungated leaves, and the generator fails where a counter's clock passes a clock gate. The plan says so.
     - The generator's check on the base revision's final netlist, shown failing on a copy with a counter clocked through a clock gate (``make REVISION=metal_fix connections-fails``); the metal-fix bench's count from saturation through a clear, which sign-off's gate-level runs repeat on the changed final netlist; equivalence of that netlist with the patched RTL.
     - pass: no counter clocked through a gate; gate-level runs and equivalence of the changed netlist pass
   * - M4
     - If synthesis folded revision bit 4's constant 0 into the read mux, its tie wrapper would drive nothing, and the swap would leave BLOCK_ID at 0x0B1001, which equivalence could not notice in the base revision.
     - high
     - Synthesis keeps both tie cells and the bit's net reaches a gate of the read path; the generator fails where the bit drives no logic.
     - The generator's check on the base revision's final netlist; the metal-fix bench reads BLOCK_ID = 0x0B1011, also in sign-off's gate-level runs of the changed final netlist.
     - pass: the bit drives an inverter of the read path; the changed netlist reads 0x0B1011
   * - M5
     - A later fix that takes a spare flop in island i20, beside the clock pins and the credit FIFOs, and joins its clock to the nearest leaf could take a mac_clk leaf or a gated leaf, and so make an unlisted crossing or a flop that clocks only in some cycles.
     - medium
     - The plan requires a leaf of the registers' own clock, never behind a clock gate, and setup and hold timed after the change.
     - None: the metal fix uses no spare flop, so the rule is not exercised by any run.
     - open

1 GHz speed grade
-----------------

The grade's part of the plan was reviewed twice. Before any work on the grade, one reviewer with the requirements, the plan and the grade's limits reported G1 to G4 and a minor point on macro power. After the plan's section on the grade was written, one reviewer with only the requirements, the plan and the specification worked concrete cases through it and reported H1 to H3. The fixes are in the plan (1 GHz speed grade), the specification (Ports, Revision field, Clearing an error counter), the grade's sign-off configuration and the make targets. The results come from the grade's flow run 1ghz-1 and its whole sign-off (run record "1 GHz speed grade").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - G1
     - Only the period changes, so every path with less than 111 ps of slack at 1,111 ps fails at 1,000 ps, not only the two loops: a write-queue clock-gate enable with +59.1 ps at 900 MHz lands near -52 ps, and the loops (+31.5 and +36.5 ps) near -80 and -75 ps.
     - high
     - The released base layout is timed at 1,000 ps before any change (``make period-listing``) and the plan names every failing path class. The grade is synthesized and repaired at 1,000 ps, enables included, with the write queues' behaviour unchanged.
     - The listing of release 1.1's base layout at 1,000 ps; the grade's placed, routed and sign-off timing; ``make REVISION=1ghz loop-paths``.
     - pass: the listing gave 903 endpoints in 11 groups; the grade's sign-off setup slack is +28.4 ps at SS and hold +10.1 ps at FF, its worst clock-gate enable +68.3 ps in the flow
   * - G2
     - The grade's outline and pins were held only by a maximum die area, which a smaller die, another aspect ratio or moved pins all meet.
     - high
     - The grade's configuration has a ``[frozen]`` table keeping pins, pin order and outline against the base revision's final DEF.
     - The grade's sign-off, check frozen; ``make REVISION=1ghz handoff``, whose pin table is compared with release 1.0's.
     - pass: frozen 3 of 3; the 319 pins identical to release 1.0's
   * - G3
     - A BLOCK_ID of 0x0B1011 for the grade breaks the revision field's rule: a first metal fix on the 1 GHz masks and a second on the 900 MHz masks would both read 0x0B1021.
     - medium
     - The grade is design revision 3 and reads 0x0B1003. Its bench patch changes the model's BLOCK_ID value and no existing check.
     - The testbench with that one value, on the RTL (check bench) and on the synthesized and final netlists (check gatesim).
     - pass: bench 12 of 12 runs at 1.0 ns; gatesim 24 of 24 items, the synthesized and final netlists from three random starts and all ones
   * - G4
     - A locked testbench leaves a mutant that survives in new loop logic no remedy.
     - medium
     - The grade's bench patch may add directed cases for survivors in its new logic and changes no existing check. Each hunk is listed in the run record.
     - Mutants on the grade's RTL.
     - pass: 28 of 30 and 20 of 20 in control logic; the draw and verdicts equal the metal fix's, and both survivors are the metal fix's, so the patch adds no case
   * - H1
     - The grade's level table planned the admission loop at 15 levels, which fit in RVT. The path that skips the decision (free count less the cells, clamp and shift, about 12 levels) then takes the same select, forwarding and fan-out, 19 levels, which take 760 ps in RVT against 697 ps.
     - low
     - The plan gives 19 levels for the admission loop and says that both loops need LVT on their longest paths, with those cones counted in the Vt plan.
     - The grade's loop paths on its final layout.
     - pass: admission loop +26.8 ps, pick +34.0 ps
   * - H2
     - The specification gave core_clk as 900 MHz for every revision, so a bench written from it would time the grade's credit FIFOs, reset handshake and clear window at a clock ratio of 1.117, not the grade's 1.241, and the workload's activity would be 10% low for the grade's power.
     - low
     - The specification gives 1 GHz for the grade. The plan says that the testbench runs at the design description's period, 1.000 ns for the grade, so the crossings and the power and IR activity are simulated at the grade's ratio.
     - The grade's bench runs at ``+period_ns=1``, and sign-off's power and IR on the workload run at that period.
     - pass: bench 12 of 12 runs at 1.0 ns against 1.2412 ns; power 53.7 mW (macros 39.0 mW, an estimate), IR drop 1.33% (9.3 mV)
   * - H3
     - The plan said that Vt alone could not close the admission path, pricing its 29 placed cells at 27 ps each in SLVT (783 ps against 697 ps). The path's own delay, about 828 ps at 28.5 ps a cell in a mostly RVT netlist, scales to 560 to 700 ps in SLVT, within the 772 ps left.
     - low
     - The plan scales the placed path's own delay by the Vt ratios, and ties any RTL change to measured slack.
     - The grade's first trial, with the RTL unchanged.
     - pass: placement +13.8 ps, final +18.7 ps in the flow

The minor point: the specification's macro power of 4 and 1.5 mW holds at 900 MHz, so at 1 GHz the same energy per access gives 4.44 and 1.67 mW. The grade's sign-off configuration charges these, and the plan states them (Power and IR drop).

Compact derivative
------------------

The derivative's part of the plan was reviewed twice. Before any work on it, one reviewer with the requirements, the plan, the derivative's limits and the released records reported C1 to C3. After the plan's section on the derivative was written, one reviewer with only the requirements, the plan and the specification worked concrete cases through it and reported D1 to D3. The fixes are in the plan (Compact derivative), the specification (Revision field), the derivative's sign-off configuration, its bench patch and the make targets. The results come from the derivative's flow runs compact-1 and compact-2 and the whole sign-off of compact-2 (run record "Compact derivative").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - C1
     - The plan added 2.16 um on each side in height but only 2.08 um in width, so a core of 188.784 x 125.28 um gave a die of 193.104 x 129.6 um = 25,026.3 um2, which failed the first die bound of 25,006 um2 by 20 um2; meeting that bound would have pushed the derivative to about 56.2%.
     - high
     - The die figure is corrected and the die bound is at most 25,027 um2. The outline stays drawn for 56%, and the floorplan check holds the routed layout within half a point of it.
     - ``make REVISION=compact check-final``; the derivative's sign-off, check goals.
     - pass: 56.1% by the plan's definition on the final layout (55.8% in the first trial's outline); sign-off's goals: die 24,970 um2 (at most 25,027), 192.672 x 129.6 um
   * - C2
     - The locked ECN bench patch makes the model return 0x0B1002 for every revision but the base, and the register sweep compares address 0x000 exactly, so every sweep fails on the derivative's RTL and netlists.
     - high
     - The derivative's bench patch (``eco/compact``) has one hunk, which sets the ECN model's BLOCK_ID to 0x0B1004, and changes no existing check. Behaviour at the ports is the ECN revision's apart from BLOCK_ID.
     - The locked testbench with that one value, on the RTL (check bench) and on the synthesized and final netlists (check gatesim).
     - pass: bench 16 of 16 items; gatesim 24 of 24 items
   * - C3
     - The hand-off compared every revision's pin table with release 1.0's by position, and the derivative's pins move (every east pin by 2.59 um in x), so adding it failed the release run, while leaving it out left its pin layers unchecked, since [frozen] pin_order holds only edge and order.
     - medium
     - The derivative has its own committed pin table (``handoff/pins_compact.txt``), and the hand-off compares its pins with release 1.0's by name, direction, edge, layer and order and with its own table by position. The released revisions' comparison by position is unchanged.
     - ``make REVISION=compact handoff``; ``make REVISION=compact handoff-order-fails``, a table with enq_valid moved to the east edge and rsp_data[0] moved from M4 to M6.
     - pass: 319 pins in release 1.0's order, identical to the own table; the failing case names both pins
   * - D1
     - The check's window of half a point accepts a routed layout up to 56.5%, while the plan's Hold subsection counted the 87 um2 above the ECN revision's cell area as room for about 1,100 hold buffers, and its Outline subsection said that any growth is recovered. A layout with 1,000 more hold buffers (10,066 um2, 56.46%) passes the check, although the plan treats 56% as the drawn target.
     - medium
     - The plan says that the window is the tolerance of a layout drawn for 56% and not room to grow, and that hold repair must stay near the ECN revision's count. The final outline is drawn from the derivative's own routed area in its first trial, at the grid step nearest to 56% without going over (55.93%). The reviewer's proposal of a wider core and a one-sided check at 56.0% was not taken: a wider core would need a die over the locked bound of 25,027 um2 if drawn from the ECN revision's area, and the specification asks for 56%, which the half-point window holds.
     - ``make REVISION=compact check-final``; the hold buffer count of the final layout.
     - pass: 56.1% (routed area 9,975 um2, 33 um2 over the area that the outline was drawn from); 3,500 hold buffers against the ECN revision's 3,547
   * - D2
     - The plan said that 2.9% more cells put the ECN revision at 53.8% in the shared outline, but utilization follows the routed cell area, which grew by 4.1% (9,986 against 9,597 um2); 51.7% x 1.029 gives 53.2%, not 53.8%.
     - low
     - The plan gives both figures, 2.9% more cells (50,153 against 48,739 at sign-off) and 4.1% more routed cell area, and derives 53.8% from the area.
     - Reading of the plan against runs/signoff.csv and the ECN revision's floorplan check.
     - pass
   * - D3
     - A make target that shows the floorplan check failing on another revision's layout tests a project script, which the requirements put out of scope.
     - low
     - Not taken. The project holds every check that it writes to be seen failing once on a bad input, and the floorplan check is one that the requirements ask for. ``make check-final-fails`` runs the check with the half-point window on the ECN revision's layout (53.8%) and shows it failing.
     - ``make check-final-fails``.
     - pass: the check fails with "routed cells fill 53.78%, not within 0.5 points of the target of 56%"

Low-power revision
------------------

The revision's part of the plan was reviewed twice. Before any work on it, one reviewer with the requirements, the plan, the revision's draft limits and the released records reported L1 to L5. After the plan's section on the revision was written, one reviewer with only the requirements, the plan and the specification worked concrete cases through it and reported P1 to P5. The fixes are in the plan (Low-power revision), the specification (Revision field, Clearing an error counter), the revision's locked limits and sign-off configuration, its patches and the make targets. The results come from the revision's flow runs and its whole sign-off (run record "Low-power revision").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - L1
     - The compact derivative's two layouts of one 50,051-cell netlist gave 49.75 and 48.95 mW with 1,229 and 982 tree buffers, 0.80 mW apart against a saving of 1.45 mW. A revision that saves 1.45 mW in logic but lands in the larger tree form reads 48.30 mW and fails 47.5 mW.
     - high
     - The revision fixes the tree's leaves by settings of its own (cluster size 32, slew aim 60 ps), rebuilds the compact derivative's unchanged netlist with them as the baseline, reports the tree buffer count and clock power in every run, and aims at 46.70 mW.
     - Flow run lowpower-baseline and every trial's tree figures (``make power-breakdown``).
     - pass for the rebuild and the reporting: the baseline gave 48.64 mW with 935 tree cells, and every trial's tree figures are in the run record. The aim of 46.70 mW is missed: the revision gives 47.16 mW with 1,092 tree cells (listed in the README)
   * - L2
     - The draft limits locked mode, corner and macro figures, but the configuration could still choose another bench run or a window, and a directed case added to the workload run would dilute it: 2,000 idle cycles in a run of about 12,000 at half the logic's power lower the average by about 1.15 mW.
     - medium
     - The limits lock the workload run by name, the window is the whole run, the revision's bench patch adds nothing to the workload run, and the run record gives sign-off's workload_ns for both parts.
     - Sign-off's power check, its workload_ns against the compact derivative's; the bench patch's hunks.
     - pass: workload_ns 84,574.875 in both parts' sign-off (``make workload-window``); the bench patch has one hunk, the BLOCK_ID value
   * - L3
     - The core less macros is 17,774.7 um2, and the compact derivative's 9,975 um2 is 56.12%, so half a point below allows only 110 um2 to go. The measures remove about that much, and a smaller tree more.
     - medium
     - The outline stays the compact derivative's. ``make REVISION=lowpower check-final`` holds the routed layout to at most 56.5% and gives a figure under 55.5% with its cause, and cells are never added to raise it. ``make check-final-fails`` shows the check failing on a low figure without a cause and on a figure over its window.
     - ``make REVISION=lowpower check-final``; ``make check-final-fails``.
     - pass: 56.1% on the final layout; the third trial's 56.7% failed the check and was not taken
   * - L4
     - A gate whose registers also keep a recirculating hold turns each drawn enable mutant into a survivor, and two more survivors fail the bar of 26 of 30.
     - medium
     - Every new gated group holds by its gate alone, with the reset in its enable. The scheduler's deficit, whose only exact enable is a decision of the pick loop, stays ungated rather than keeping a hold behind a gate.
     - Sign-off's mutants on the revision's RTL.
     - pass: 28 of 30 and 19 of 20; one survivor in added logic (a gate's reset term), which no test at the ports can see (run record)
   * - L5
     - The plan took the macros as 35.15 mW, but 8 x 4 + 2 x 1.5 = 35.00 mW, and sign-off's macro_power_mw includes about 0.15 mW of switching at the macro pins, which the logic drives.
     - low
     - The plan counts 35.00 mW as fixed and 13.95 mW as recoverable, and lists holding an idle bank's address and data stable among the measures.
     - The breakdown's macro_power_mw against 35.00 mW.
     - pass: macro_power_mw 35.18 mW against 35.00 mW, so 0.18 mW of switching at the macro pins
   * - P1
     - Every register clears synchronously, and a reset reaches a gated register only through its gate. A per-queue gate enabled by registered events alone stays shut through a reset that follows those events, so a queue's pending count and head index survive the reset.
     - high
     - Every new enable includes the synchronized reset (``!rst_n``), which is a register and keeps the loop rule.
     - The testbench's core_reset run on the revision's RTL; the port comparison's core_reset run; the four-state test on the revision.
     - pass: bench 16 of 16 items; core_reset run equal to the compact derivative's at 41,232 edges; four-state pass
   * - P2
     - A gated register's clock arrives after its gate, so the paths that start at a newly gated group lose that time. The baseline's worst path already launched from a gated configuration register 49 ps late, and the pick loop's worst path starts at the pending counts.
     - medium
     - The plan names the cost, and every trial is timed by group at global route and on the final layout, loops and clock-gate enables included.
     - ``make REVISION=lowpower group-paths``; ``make REVISION=lowpower loop-paths``; sign-off's setup at SS.
     - pass: pick loop +48.9 ps at global route (from a pending count), +44.3 ps on the final layout; sign-off setup +37.9 ps
   * - P3
     - The aim was given as about 2.2 mW against the baseline in one place and 1.9 mW in another. For the goal to hold in either tree form, the good form must reach 47.50 less 0.80 = 46.70 mW.
     - medium
     - The plan states the aim once, at most 46.70 mW on sign-off's power check, and calls the measures' predictions upper bounds.
     - Sign-off's power check on each trial, with its tree buffer count.
     - open: 47.16 mW against the aim of 46.70 mW after three further attempts; the goal of 47.5 mW holds
   * - P4
     - The interface leaves the order between ports and between DWRR queues free, so a gating error that delays one pending-count update by a cycle changes the dequeue sequence legally and passes the testbench, while the revision no longer behaves as the part whose slot it takes.
     - medium
     - ``make port-compare`` runs the testbench's twelve runs on the compact derivative's and the revision's RTL, traces every port at every clock edge, and requires equal traces except for the BLOCK_ID read value. ``make port-compare-fails`` shows it failing on a copy whose port round robin turns the other way, which the testbench alone passes.
     - ``make port-compare``; ``make port-compare-fails``.
     - pass: 12 runs, 549,858 edges, 98 BLOCK_ID reads the only difference; the failing case fails
   * - P5
     - The specification's Revision field table stopped at 0x0B1004 and its counter-clear rule named the revisions up to the compact derivative, so the bench patch's 0x0B1005 had nothing to be checked against.
     - low
     - The specification gains the revision's row (0x0B1005, a new mask set, RO and WC, die 192.672 x 129.6 um), says that the compact derivative's behaviour holds for it except for BLOCK_ID, and names it in the counter-clear rule. The hand-off writes the revision's own timing models and pin table, and the integration notes give its power.
     - The testbench's BLOCK_ID read and counter-clear cases on the revision; ``make REVISION=lowpower handoff``.
     - pass: the BLOCK_ID reads of the bench pass on the revision; the hand-off runs in the release run

ECC derivative
--------------

The derivative's part of the plan was reviewed twice. Before any work on it, one reviewer with the requirements, the plan, the derivative's draft limits, the project's released records and RTL and the kit's macro views, reading only, reported X1 to X5 with hand estimates of delay and area. After the plan's section on the derivative was written, one reviewer with only the requirements, the plan and the specification worked concrete cases through it and reported Y1 to Y5. The fixes are in the plan (ECC derivative), the specification (ECC derivative), the derivative's locked limits, its patches and the make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - X1
     - The refill's word sets its queue's eligibility in the cycle that it returns (its length against the downstream credit, its next bank against the blocked banks), where the crossbar's worst path had +30.8 ps at global route in this outline, and a decode takes about 350 to 450 ps. Used raw, a lossless head of 4,000 B with length bit 11 flipped reads 1,952 B (8 cells) and is picked with 10 cells of credit though it sends 16. A stage for the decode makes a single backlogged queue wait six cycles and breaks the cycle-exact ports.
     - high
     - The refill is used as read and decoded beside it, with the syndrome registered. On a non-zero syndrome the corrected word replaces the cached one at the next edge, and a registered flag holds the queue out of the pick until then, one gate at the pick loop's eligibility input.
     - The bench's directed length and next-bank flips on a lossless head; the pick loop's path on the final layout (``make REVISION=ecc loop-paths``).
     - pass: the lossless length and next-field flips pass in the bench's ECC cases (sign-off bench 16 of 16 items), and on the signed-off layout the pick loop has +62.7 ps and the hold flags +93.9 ps at SS
   * - X2
     - Each bank grants its own pops and loads the popped link into its list head in the same cycle, so a refill and up to eight pops return at one edge. One shared pop decoder changes enq_ready and the refills at the ports, and a two-cycle pop lets a release at the third edge link while the pop returns, so the list head is written twice and the rest of the list leaks. A full decoder in every bank is about 216 um2, which puts the derivative near 57.8%.
     - high
     - Each bank checks and corrects its own pops within the cycle. A link word, which carries only its 11-bit next index, takes a code of its own with 5 check bits. The area tally is 280 to 330 um2 (56.1% to 56.6%).
     - The bench's link-word flips in every bank, popped at full rate beside releases to the same bank; ``make REVISION=ecc check-final``.
     - pass for the pops: flips at all 16 link positions in every bank, popped at full rate beside releases, pass, and the pop checks have +274.8 ps. The tally is replaced by synthesis's 572 um2 (Y2), and the utilization is missed (listed)
   * - X3
     - The metal fix's locked bench writes every unlisted address from 0x000 to 0x33F, some with 0xFFFFFF, and then runs traffic, so an injection register at 0x008 to 0x00F arms flips that the locked model cannot predict.
     - high
     - ECC_INJECT is at 0x340, above every address that a locked test writes with arbitrary data. The write-to-clear registers stay at 0x008 to 0x00A, where a write clears a zero count.
     - ``make port-compare`` (the low-power revision against the derivative over the twelve runs).
     - pass: the port comparison holds the derivative equal to the low-power revision at every edge that both traces hold in the twelve runs (367,093 edges, 79 BLOCK_ID reads the only difference, CI of commit c8251c5); the 11 or 12 edges a run of the derivative's bench's closing counter reads, after the reference's end, are not compared (run record "ECC derivative", section Port comparison in CI)
   * - X4
     - 4 mW x 34/64 = 2.125 mW a macro lies below the kit's Liberty figure of 2.55 mW, so the row's power density was understated.
     - medium
     - A fixed part for each macro and a part for each bit, fitted through the specification's 4 mW (256x64) and 1.5 mW (32x46), gives 2.71 mW, taken as 2.75 mW and locked. The macros count 47.0 mW, the row about 5.9 W/mm2 against the 4.6 W/mm2 that its straps were sized for, so the grid over the row is derived again.
     - IR drop on the first placed database and at sign-off.
     - pass: placed IR 1.52% on VDD and 1.14% on VSS (an estimate that reads 1.17 times high on the base); sign-off 1.18% and 1.15% with the macros at 47.00 mW
   * - X5
     - A held corrected error hides a later double-bit error, whose location the port-group reset then clears. Up to nine errors at one edge have no order, a counter that steps by one undercounts, and a clear meeting an error is not settled.
     - medium
     - An uncorrected error replaces a held corrected one. Within an edge the uncorrected come first, then the refill, then the lowest bank. Each counter steps by the number found. Errors counted at a clear's edge are counted after it.
     - The bench's directed cases: two errors at one edge, a corrected then an uncorrected error, a clear at an error's edge.
     - pass: two errors at one edge (a refill and a pop, and two pops), a corrected then an uncorrected error, and a clear at an error's edge pass in the bench's ECC cases
   * - Y1
     - A queue picked at edge P is refilled at its return edge N = P+3 and can be picked again at N+1, so the hold flag must be registered at N, behind the refill's path in its return cycle (610 ps of a 976 ps budget at placement). A syndrome and its test for zero add about eight levels (320 to 400 ps), and a decode more. If the flag came a cycle later, a flip in length bit 42 would send deq_data 8,192 bytes too long.
     - high
     - The flag is registered at the return edge from the syndrome's test for zero, beside the eligibility path and off it. The correction needs no decode in that cycle: the syndrome and the word are registered, and the corrected word enters the head cache at the next edge. The path from the decoder to the per-queue flags is timed with the crossbar at global route and on the final layout.
     - ``make REVISION=ecc group-paths`` and ``loop-paths``; the bench's length flips on a lossless head.
     - pass: the hold flags have +93.9 ps at SS on the signed-off layout, and the length flips pass in the bench
   * - Y2
     - The plan's tally rows add to 273 to 323 um2, not 280 to 330, and leave out the registers that count errors, hold the pops' records and widen the refill's selection. Counted in, the derivative reaches 56.8% to 56.9%, over the 56.5% that the floorplan check allows.
     - medium
     - The plan's tally is replaced by synthesis's own figures for the code logic, and the floorplan check gives the routed figure with its cause when it is outside the window. Nothing is padded or removed to meet it.
     - Synthesis of the bank patch alone and of the whole derivative; ``make REVISION=ecc check-final``.
     - open: synthesis adds 572 um2 and the signed-off layout stands at 58.3% after three attempts (best 58.0%), listed in signoff/pending and the README
   * - Y3
     - ECC_INJECT named no order between a descriptor and a link word entering a bank's write queue at one edge (a flip of row bit 0 is seen in a descriptor and never in a link word), nor whether the entering word or a new write wins when both fall on one edge, and a test could not tell from the ports which word took the flips.
     - medium
     - The specification orders the descriptor first, lets a write that meets the flip's edge leave the word with the old fields and the register with the new ones, limits a link word's flips to its 16 coded bits and row bit 67 to none, and tells how to aim a flip from the ports: one packet at a time, reading ECC_INJECT after each.
     - The bench's injection cases.
     - pass: the bench aims every flip from the ports as the specification says, and its injection cases pass
   * - Y4
     - The encoder in the post stage sends the check bits over both write offers to all eight bank controllers, and a decoder beside the gathered word widens every bank's refill return by its check bits, so the code adds more nets across the bank crossbar than the plan's 190, in an outline whose crossbar reached 99% of its tracks.
     - medium
     - The nets across the crossbar are counted from the trial's netlist, and the row, channels and placement are judged at global route with the congestion map before detailed routing.
     - Global route of the derivative's first trial and its congestion map.
     - pass: 233 nets counted; the signed-off layout's global route left 3 gcell edges one track over with free tracks beside them and none short, and detailed routing ended with no violation
   * - Y5
     - With four queues backlogged and picked in turn, a refill that finds an error holds its queue for one cycle and the next queue is not yet eligible, so one cycle has no dequeue, which the specification's "one dequeue per cycle whenever at least four queues are backlogged" does not allow.
     - low
     - The specification qualifies the claim for the ECC derivative, in which each refill that finds an error can cost one dequeue cycle, however many queues are backlogged.
     - The bench's refill after a corrected refill; the workload run's throughput (1,000 dequeues per 1,000 cycles with no error).
     - pass: the bench's refill behind a refill that found an error passes, and the workload run gives 1,000 dequeues per 1,000 cycles

Review of the ECC derivative's error paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release 1.5, one reviewer with the specification's section ECC derivative, the derivative's RTL patches as merged, its bench's ECC cases, its run record and the README's open list, reading only, found no fault in the RTL and five error paths on which a plausible fault passed the bench, V1 to V5. The README's open list added the refused refill whose own word holds an error (R1). Each row's cases are in the derivative's bench patch, in the ``+ecc`` run after the mac_reset run, except V5's, which run as ``make ecc-saturation``; each fault is planted in the derivative's sign-off as a ``[[fault]]`` (a patch of its built source from ``tests/faults``). The results come from ``signoff run --only design,bench,faults`` on commit 351c111 (bench 16 of 16 items, faults 8 of 8 caught), the release 1.6 run, and scratch copies of the derivative's source with one fault each, run in the bench's ``+ecc`` run (run record "ECC derivative", section Error-path cases).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 26 6

   * - ID
     - Failing case
     - Severity
     - Case
     - Fault planted
     - Result
   * - V1
     - An uncorrected refill never met an uncorrected pop, nor a corrected pop in a low bank an uncorrected pop in a higher one, so a capture that tests the pops before the refill among uncorrected errors, or takes the kind of the lowest failing bank, passed.
     - high
     - Two tag flips in a refill's descriptor and two check-bit flips in a link popped at the same edge: ECC_UNCORRECTED steps by 2 at one edge, read at every edge, and ECC_ERROR_WHERE holds the refill. A corrected link in bank 2 and an uncorrected one in bank 4 popped at one edge: ECC_UNCORRECTED steps by 1 at the edge where two corrected pops stepped by 2 in the same sequence, and ECC_ERROR_WHERE holds bank 4's pop.
     - ``ecc_v1_pops_first`` (the pops tested first among uncorrected errors); ``ecc_v1_lowest_bank_kind`` (one pass over the banks, the lowest failing bank's record taken)
     - pass: both cases pass on the RTL; each fault fails the ECC_ERROR_WHERE read of its case
   * - V2
     - No write to ECC_INJECT met the edge at which its armed word entered, so a disarm that wins over the write, or a write that suppresses the old flips, passed.
     - medium
     - The post's entry edge is measured from the ports (ECC_INJECT read at every edge returns to 0 at the edge the word enters, with row bit 67, which flips nothing: 5 edges after the packet's request). A second write is then timed to take effect at that edge: the packet is corrected at the first bit, ECC_INJECT reads the first value before that edge and the second from it on, never 0, and the queue's next packet, whose descriptor goes to the bank the second value names, is corrected at the second bit. Twice.
     - ``ecc_v2_disarm_wins``; ``ecc_v2_write_suppresses``
     - pass: the cases pass; both faults fail the case (ECC_INJECT read 0; one error counted of two), and in sign-off both are first caught by the refused-refill case below, which uses the same rule
   * - V3
     - No release entered the armed bank at the edge a packet posted there, so flipping both words, or the link instead, passed.
     - medium
     - A link's entry edge is measured the same way (3 edges after the release) and a kept descriptor of the bank is released so that its link enters with a packet's descriptor, ECC_INJECT read at every edge clearing at that edge. The flip is at a bit that both words hold (row bits 47 and 61). One corrected refill follows, and popping every list head finds no error.
     - ``ecc_v3_both_flipped`` (the link takes the flips beside a post)
     - pass: the case passes; the fault counts an extra corrected error at the pop
   * - V4
     - No case held a bank at its write queue's high-water mark, so taking a flipped word's next bank from the raw return passed.
     - medium
     - A bank is held at its mark from the ports: egress releases kept descriptors of the bank one an edge, so one link enters and one write leaves at each edge, and two posts to the bank on consecutive edges lift the queue to its mark, where the links keep it. Queue 15 gets one packet with a flip at row bit 45 (the next bank's top bit). With no bank held it leaves 14 edges after its request; with the bank that the raw word names held, also 14; with the true next bank held, 48, after the bank drains.
     - ``ecc_v4_raw_next_bank`` (the hold cycle's eligibility from the raw return's next bank)
     - pass: the case passes; the fault leaves the packet at 15 edges in the first held case and at 14 in the second. The blocked-bank mutant of sign-off's draw (mutant 32, queue 15's ``bank_free`` stuck at 1), which survived in every configuration, is now caught: it fails the second held case, in a scratch copy and in sign-off's mutants check on the sources of commit 351c111 (29 of 30, 19 of 20 in control logic)
   * - V5
     - The counters never came near 0xFFFF, so a guard that adds only below 0xFFFF, which wraps 0xFFFE + 2 to 0, passed.
     - medium
     - ``make ecc-saturation``: one run of the derivative's bench (``+test=ecc +ecc=saturate``) streams 65,494 check-bit flips of each kind, one write and one packet each, tops both counters up to 0xFFFE with single cases, then meets two corrected pops at one edge and an uncorrected refill with an uncorrected pop at one edge (each counter from 0xFFFE to 0xFFFF in one step), holds 0xFFFF over two more errors, and counts from 0 after a clear. 278,145 edges, 309.0 us simulated, 36 s in the simulator. The bench's twelve runs stay under sign-off's 40 s (26.9 s), which this run would exceed, so it runs apart.
     - ``ecc_v5_wraps`` (both counters add only below 0xFFFF), with ``make ecc-saturation`` as the test
     - pass: the run passes; on the fault both counters read 0 after the steps that should reach 0xFFFF
   * - R1
     - A refused refill whose own word held a flip had no case, so a check gated on the return's valid instead of its hit passed.
     - medium
     - Refused in the hold cycle: two packets on consecutive edges, each with a flip (the second armed by a write timed to the first post's entry, as in V2); the second's refill is refused once and repeated, and ECC_CORRECTED makes two steps of 1. Refused at the bank's mark: the descriptor's bank is held as in V4, with twelve of its kept descriptors stored with a check-bit flip, so the refused reads return flipped words of the rows being written; the packet's error is counted once. Four cases, with the packet's post before and after the helper's.
     - ``ecc_refused_checked``: the check and the clock gate of its registers both take the return's valid. The one-line form (the check alone) changes no register, because the check's registers load only through a gate enabled on a hit or a held error
     - pass: the cases pass; the fault counts the refused returns (in sign-off first in the workload run, 8 uncorrected errors; in the bank-mark case 3 corrected too many)

No case found a fault in the derivative's RTL, so its layout is unchanged.

Release 1.5 was read as well: the derivative's configuration, limits (equal to the locked file) and ``[frozen]`` table, its secded and bench patches where V1 to V5 point, the run records "ECC derivative" and "Release 1.5", the README, the pending row and the derivative's layout and congestion pictures. No new fault was found in what was read. The utilization miss stands as listed after its three recorded attempts; the code logic's 572 um2 against the plan's 280 to 330 um2 is the plan's error, and the outline is fixed by the slot.
