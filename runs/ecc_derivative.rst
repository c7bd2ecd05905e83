ECC derivative
==============

The ECC derivative is the low-power revision's function with a SECDED code on every word of the descriptor store, in release 1.0's outline and pins at 900 MHz, with BLOCK_ID 0x0B1006 (plan, section ECC derivative; specification, section ECC derivative). These are the runs that decided it. Every layout ran with eight threads from the sources of the commit named in each section.

Bank row alone (flow run ecc-0)
-------------------------------

The first layout took the bank patch alone (two fakeram7_256x34 macros a bank, 68-bit rows, no code logic), on the floorplan of commit 74c92f4, to judge the row, the channels, the grid and the strips. Synthesis gave 50,246 cells (13,993 registers). Its first run had no rows in the 4.32 um channels, because the macros' 2 um keep-out on both sides leaves none. The copies of the leaf buffers that clock the SRAMs were then legalized into the strips (banks 0, 1, 6 and 7) or 44 um below their clock pins (banks 2 to 5), and the tree's skew at SS was 47.3 ps against the 40 ps target. With rows 1 um from the pin edges the copies stand at the channels' north ends.

==========================================  ================  ===================
Figure                                      no channel rows   channel rows
==========================================  ================  ===================
utilization at placement, tree, grt         52.2, 54.3, 54.9  52.6, 54.6, 55.2%
skew at SS (tree stage)                     47.3 ps, fails    33.3 ps
SRAM clock pin arrival                      270.5 to 317.8    298.2 to 322.5 ps
gcell edges over after repair               15                5, one track each
setup and hold at global route              +87.4, +10.4 ps   +43.2, +10.8 ps
==========================================  ================  ===================

Placed IR (``make REVISION=ecc placed-ir``, logic 12.16 mW, macros 47.00 mW) gave 10.63 mV (1.52%) on VDD under bank 3's west half and 7.95 mV (1.14%) on VSS, against 14 mV. The same script on the base revision's placement reads 9.68 mV where sign-off measured 8.3 mV.

First trial of the whole derivative (flow run ecc-1)
----------------------------------------------------

Commit 88abe23 added the code logic. Synthesis added 571.9 um2, 3,326 cells and 547 registers to the bank patch alone, against the plan's estimate of 280 to 330 um2. The locked bench passed (16 of 16 items) and ``make port-compare`` found the derivative's ports equal to the low-power revision's at every edge of the twelve runs (549,858 edges, 98 BLOCK_ID reads the only difference).

At global route the layout had 68,527 cells and 10,771 um2, 59.2% of core less macros, setup +14.6 ps at SS, hold +10.4 ps at FF and one gcell edge one track over with free tracks. By group (``make REVISION=ecc group-paths``):

::

  scheduler pick loop        4  worst    14.2 ps  u_scheduler.pick_clears <- u_config.u_strict.value[2]
  bank crossbar            713  worst    25.7 ps  u_scheduler.gen_queue[8].u_queue_head.base_eligible <- u_desc_store.refill_error
  register, u_desc_store   967  worst    19.8 ps  u_desc_store.pop_row_held[2] <- u_desc_store.gen_bank[7].u_sram.u_east/rd_out[12]
  admission loop            37  worst    40.2 ps  u_admission.current_lossless[12] <- u_admission.rel_pair_q[0]

The final layout had +29.6 ps of setup at SS and +4.1 ps of hold at FF in the flow's report, and its ECO, padding ends under 8 ps as the low-power revision's does, left +8.6 ps. On it: ``check-clock-tree`` 34.4 ps of skew at SS (SRAM clock pins 272.2 to 293.9 ps); ``loop-paths`` admission loop +64.8 ps, pick loop +39.1 ps, worst enable +91.2 ps, ECN ramp +53.0 ps, ECN mark +131.6 ps, no ECN register reaching a loop register, refill hold flags +69.6 ps and pop checks +217.7 ps; ``scan-shift`` 12 chains; ``four-state`` pass; ``spare-reach`` 33.4 um; ``check-final`` 59.24%, outside the window.

``make reset-paths`` printed core_rst_n reaching deq_valid 14.8 ps after its 611 ps bound at SS and still passed. The path runs from the pin through four buffers to the reset synchronizer's clear and then down the synchronous reset's buffer tree to the gate in front of deq_valid. The flow does not time a path through a clear, so nothing repaired it. The check now fails on a path over its bound (``make reset-paths-fails`` shows it with core_clk at 600 ps), and the derivative's ECO times the clears and repairs those paths with 10 ps to spare.

Three attempts on utilization
-----------------------------

The plan draws the derivative for 56% of core less macros, held within half a point (at most 56.5%, 10,274 um2 of cells), and the first trial stood at 59.2%. The code logic alone is 572 um2 at synthesis, where the plan had estimated 280 to 330 um2 (design review Y2). Three attempts, each judged at global route on the same RTL:

=============================================  ============  =========  ========  ============  ===========
Attempt                                        cell area     plan's     setup     hold buffers  overflow
                                               (um2)         util.      at grt    (um2)
=============================================  ============  =========  ========  ============  ===========
first trial (ecc-1)                            10,771        59.2%      +14.6 ps  4,151 (328)   1 edge
2: one tap a channel row, synthesis for area   10,741        59.1%      +25.4 ps  4,537 (361)   1 edge
   (ecc-2a)
3: chains in clock tree order (ecc-3)          10,568        58.1%      +38.6 ps  2,135 (185)   4 edges
=============================================  ============  =========  ========  ============  ===========

The second attempt took two measures. A channel row is 2.3 um long, so one tap at its west end keeps every site within the kit's tap distance, and 1,240 taps (36.2 um2) went. Synthesis with an area goal gave the balanced netlist back (14,629.1 against 14,628.0), because the clock is met with no margin to trade, so that measure was dropped. The hold buffers moved by more than the taps saved.

The third attempt came from the hold buffers. 2,766 of the scan hops of the main line's layout had one (217 um2), and nearly all ran between flops behind different clock gates: stitched by location, 71% of the hops crossed from one gate's tree to another's, where the capture clock came 0 to 10 ps late at FF against the 8 ps uncertainty and the flow's 10 ps margin. No hop within one leaf needed a buffer. The chains are now stitched gate by gate after placement and again leaf by leaf once the tree stands, before hold repair, which left 163 scan hold buffers and 2,135 in all.

The derivative therefore stays over the window, at 58.3% on its final layout, and the item is listed as missed (signoff/pending, README). What limits it is the code's own storage and selection: 547 registers (the check bits in the post and write queues, the refill's word and syndrome, the hold flags, the error and injection registers) and the multiplexers that carry the check bits with their words.

Clock tree (flow run ecc-4)
---------------------------

With one tap a channel row the final layout failed ``check-clock-tree`` at 68.4 ps of skew at SS, and with the chains in tree order at 45.0 ps, where the first trial had passed at 34.4 ps. The tree builder itself had built 13.9 ps on that placement. The copies of leaf buffers that the flow hung on the built tree for the SRAM clock pins stood at the channels' north ends, 60 to 84 um from the leaves they copied, and joined those leaves' input nets, which are inner nets of a balanced tree. In ecc-2 the latest sink, a write queue count of bank 6, came through clkbuf_leaf_26 (238.2 ps), whose net also drove bank 6's west copy, then a BUFx4 54 ps later and one more level. A BUFx12f leaf now stands at each of the 20 SRAM clock pins before the tree is built, so the builder balances it as a sink, and the leaves are bounded at 32 pins and a 45 ps slew. ecc-4 gave 20.4 ps at SS and 13.9 ps at FF, 10,548 um2 and 58.0%.

Scan order broke the netlist (flow run ecc-5)
---------------------------------------------

The first whole sign-off of the layout with the chains in tree order failed equivalence: 111 registers' next states and bank 3's west wd_in[4] differed from the synthesized netlist, and the gate-level runs found corrected errors where there were none. The new stage that joins the chains again after the tree followed each scan_out port back through its buffers and moved the input of the last one to the new last flop. In one chain that buffer (load_slew6363) was shared by the old last flop's scan output and its functional loads, so bank 3's write data bit 4 followed another write queue entry's bit from then on. The scan shift test had passed on that layout, because the chains did shift. The walk now stops at a net with other loads, and ``signoff run --only equiv,rtl`` passed on the rebuilt layout (6 of 6 and 7 of 7 items).

Sign-off (flow run ecc-5)
-------------------------

The layout of commit bcdff99 (chains in tree order with the fix, SRAM clock leaves before the tree, one tap a channel row, the ECO's reset repair) was signed off whole with ``--record`` and ended in SIGNOFF PASS, 29 checks passed and antenna, rebuilt, levels, faults and record not applicable. The figures are in runs/signoff.csv.

::

  figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_rsp_latency_max=3 synth_cells=53380
    die_area_um2=25785 core_area_um2=24389 cell_area_um2=10492 wire_length_um=4.744e+05 power_mw=60.278
    period_ns=1.111 setup_slack_ns=0.049292 hold_slack_ns=0.009887
  SIGNOFF PASS balingen_mmu_ecc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power on the locked workload run was 60.28 mW, of which the macros take 47.00 mW as assumed and 0.08 mW switches at their pins, so the logic drives 13.28 mW against the low-power revision's 12.16 mW (``runs/power_breakdown_ecc.rst``). Static IR drop was 8.25 mV (1.18%) on VDD and 8.08 mV (1.15%) on VSS, under the placed estimate of 1.52%. Mutants 28 of 30 and 19 of 20 in control logic; the three survivors are two clock-gate enables' reset terms (ingress, admission) and queue 15's blocked-bank test, none in the code logic. Coverage 99.53% of lines and 99.25% of branches.

Against the low-power revision's sign-off (``runs/power_breakdown_lowpower.rst``), with the macros as assumed left out (35.00 and 47.00 mW):

================================  ================  ======  ================  ======
Cell class                        low-power cells   mW      ECC cells         mW
================================  ================  ======  ================  ======
clock tree buffers and inverters  1,092             3.371   1,564             3.829
clock gates                       610               0.266   615               0.267
registers behind a gate           11,914            1.938   12,445            2.103
registers ungated                 2,079             2.699   2,095             2.734
hold buffers                      3,490             0.181   2,000             0.160
repair buffers                    4,163             1.178   4,662             1.400
combinational cells               35,588            2.347   38,121            2.703
switching at the macro pins       10                0.176   18                0.083
logic in all                                        12.156                    13.278
================================  ================  ======  ================  ======

The code adds 1.12 mW: 0.46 mW in the larger tree, which clocks the derivative's 16 half-banks and spans release 1.0's larger core, 0.36 mW in the code's combinational cells, 0.22 mW in repair buffers and 0.17 mW in the new registers. With the clocks running and no traffic (``make idle-power``) the derivative draws 52.79 mW, of which 5.79 mW in cells, against the low-power revision's 40.40 and 5.40 mW.

The project's checks on the same layout:

=========================  ==========================================================================
Check                      Result
=========================  ==========================================================================
check-final                FAIL on utilization alone: 58.28% (10,597 um2 of cells and taps); listed
SLVT share                 6.7% of 61,861 cells
check-clock-tree           core_clk 27.5 ps at SS (326.9 to 354.4 ps, SRAM clock pins 328.5 to 344.6),
                           15.0 ps at FF; mac_clk 4.8 ps
loop-paths                 admission loop +92.0 ps, pick loop +62.7 ps, worst enable +61.6 ps (deq_ready),
                           ECN ramp +48.4 ps, ECN mark +154.5 ps, no ECN register into a loop, refill
                           hold flags +93.9 ps, pop checks +274.8 ps
reset-paths                least core_rst_n to deq_valid +16.1 ps at SS
scan-shift                 12 chains, 14,534 scan flops, 34 spare flops off them
four-state                 pass
spare-reach                farthest register 33.2 um from an island
handoff                    views written and read back; pins identical to release 1.0's table
idle-power                 52.79 mW with the clocks running and no traffic (cells 5.79 mW)
=========================  ==========================================================================

Before and after
----------------

=======================  =====================  ==========  =========  =========  =======  ==========
Flow run                 change                 cell area   plan's     setup at   skew at  sign-off
                                                (um2)       util.      SS final   SS
=======================  =====================  ==========  =========  =========  =======  ==========
ecc-0 (grt)              bank patch alone       10,035      55.2%      +43.2 grt  33.3     not run
ecc-1                    code logic             10,771      59.2%      +29.6      34.4     not run
ecc-2                    one tap a channel row  10,758      59.2%      +32.9      68.4     27 of 30
ecc-3 (flow helper)      chains in tree order   10,568      58.1%      +49.8      45.0     not run
ecc-4 (flow helper)      SRAM leaves first      10,548      58.0%      +36.4      20.4     not run
ecc-5                    scan order fix         10,597      58.3%      +49.3 SO   27.5     PASS
=======================  =====================  ==========  =========  =========  =======  ==========

ecc-2's sign-off was a trial on commit d261597: mutants and rtl failed because the mutation step's reader rejects ``$onehot`` (now ``$countones``), and record because it ran without ``--record``. "SO" is sign-off's figure; the others are the flow's final report.

Port comparison in CI
---------------------

The comparison of commit 88abe23 above ran before the bench patch (commit 4e03786) added the closing reads of ECC_CORRECTED and ECC_UNCORRECTED to every run but the ECC case. CI in a fresh clone of commit 4ef2c74 then failed ``make port-compare`` on all twelve runs: every common edge was equal but for BLOCK_ID, and each ECC trace was 11 or 12 edges longer than the low-power revision's, the edges of those two reads after the locked bench's last step. Commit c8251c5 lets the ECC trace run on past the reference's end by at most 24 edges, which are parsed and not compared; the bench's model checks that both counters read 0. ``make port-compare-fails`` shows 30 edges and an unparsed line failing, and 12 edges passing. The same trace files, compared again with the changed script, passed all twelve runs.

Error-path cases (design review V1 to V5)
-----------------------------------------

Commit 351c111 adds the cases of the design review's rows V1 to V5 and R1 to the derivative's bench patch and plants a fault for each in its sign-off. No case found a fault in the RTL, so the layout and its sign-off record stand. ``signoff run signoff/balingen_mmu_ecc.toml --only design,bench,faults`` on that commit: design 14 of 14, bench 16 of 16 items (26.9 s of simulation in all, the mac_reset run with the ECC cases 60 us simulated and 3.8 s), faults 8 of 8 caught, in 2 minutes. The ``+ecc`` run now holds 207 ECC cases and ends at edge 54,239.

Edges from the ports. Where the specification fixes a rule but not an edge, the cases find the edge as its section Injection says: ECC_INJECT, read at every edge, returns to 0 at the edge its word enters a write queue, and an arming at row bit 67 flips nothing, so it measures that edge with no error. A post enters 5 edges after its packet's request, and a link 3 edges after its release when the bank's prefetch is full. A release is timed by holding every kept descriptor but one at egress until a chosen edge after the sequence's first request. The V1 cases take their edge as the same-edge cases do: the first sequence measures the refill and pop latencies, and the next ones repeat the port sequence with those offsets, so they rest on the design's timing repeating; the second V1 case also checks its single step against the edge, counted from the first packet, where the two corrected pops of the same sequence stepped by 2 (12 edges both times).

Holding a bank at its mark. Released descriptors of a bank whose prefetch is full are linked onto its free list, so with one release an edge one link enters the write queue and one write leaves it at each edge, and the queue holds one word (seen in a scratch copy with an internal display, not part of the bench). Two posts to the bank on consecutive edges lift it to three, the mark, where reads and pops wait and the links keep it until they run out. The bench keeps about 46 of the bank's descriptors at egress by sending 16 rounds of packets through the other drop-eligible queues, moves the two helper queues' tails into the bank with spaced packets, and releases the kept descriptors one an edge. V4's held cases thus show from the ports what the low-power revision's next-bank test does: with the true next bank held, queue 15's packet leaves 48 edges after its request instead of 14.

The blocked-bank mutant. In a scratch copy with queue 15's ``bank_free`` stuck at 1, the second V4 case fails (the packet leaves at 14 edges with its next bank held). ``signoff run --only mutants,coverage`` on the sources of commit 351c111 drew the same mutants and now catches mutant 32, in the mac_reset run: 29 of 30 in the full draw and 19 of 20 in control logic, the survivors the E1 gate's reset term (mmu_ingress.sv line 164) and the lossless VC use gate's (mmu_admission.sv line 484), as before. Coverage 99.53% of lines and 99.25% of branches, as before.

The refused refill's fault. Written as the issue names it, on the check alone (``refill_error_found`` from the return's valid), the fault changes no register: the check's registers load only through a clock gate whose enable is a hit or a held error, and in a scratch copy the bench passed on it. It is planted as the check stage gated on valid in both places. A return refused in the hold cycle carries no word (the gathered word is masked to 0 while an error is held), so the hold-cycle cases cannot tell the fault apart. A return refused by a bank at its mark carries the macro's output of that cycle: the old word of the row that the write queue writes then, since the flipped word itself has left the write queue one edge before its own first refill read (scratch display). The bank-mark cases therefore store twelve of the bank's kept descriptors with a check-bit flip first, and the fault counts the refused reads that return them. In sign-off the workload run catches it first: refused returns in ordinary traffic carry stale words that it counts as 8 uncorrected errors.

V5's run. Counting both counters to 0xFFFE takes 131,000 injected errors, one ECC_INJECT write and one packet each, which no run of the bench's twelve can hold within sign-off's 40 seconds together. ``make ecc-saturation`` runs the bench once more in the simulator, as the project's own test: each packet's write follows it, so that it takes effect at the edge the packet before enters (V2's rule) and every arming reached its packet (65,494 of each kind streamed, both counters then at 0xFFD6), single cases count to 0xFFFE, and the run took 278,145 edges, 309.0 us simulated, in 36 s (18 s in the bench's own simulator).

========================  ==================================================  ==============================================
Fault                     First caught in sign-off                            Also fails (scratch copy, ``+ecc`` run)
========================  ==================================================  ==============================================
ecc_v1_pops_first         V1, uncorrected refill and pop: ECC_ERROR_WHERE     --
ecc_v1_lowest_bank_kind   V1, pops in banks 2 and 4: ECC_ERROR_WHERE          --
ecc_v2_disarm_wins        R1, refused in the hold cycle: one step of two      V2: ECC_INJECT reads 0 from the entry edge
ecc_v2_write_suppresses   R1, refused in the hold cycle: one step of two      V2: one error counted of two
ecc_v3_both_flipped       V3: one corrected error too many                    --
ecc_v4_raw_next_bank      V4, raw bank held: picked at 15 edges, not 14       V4, true bank held: picked at 14 edges
ecc_refused_checked       workload run: ECC_UNCORRECTED 8, not 0              R1 at the bank's mark: 3 errors too many
ecc_v5_wraps              ``make ecc-saturation``: FAIL                       --
========================  ==================================================  ==============================================

What was not run or stays open
------------------------------

The utilization is listed as missed. The release runs of all seven configurations are recorded in the run records "Release 1.5" and "Release 1.6". The cases above cover saturation at 0xFFFF, refused refills whose own words hold errors, an uncorrected refill against an uncorrected pop at one edge and next-bank eligibility against a held bank. Still untested from the ports: a refused return that carries its own flipped word, which the design's timing does not produce (above); more than two errors at one edge (up to nine are possible); and the V1 and same-edge cases' edges, which rest on a port sequence repeating its timing. The scan order stage's own fault was found by sign-off's equivalence and gate-level runs, not by the scan shift test, which passed on the broken layout.
