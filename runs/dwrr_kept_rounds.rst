DWRR rounds kept for queues that can't be picked
================================================

With the one-step rounds (run record "DWRR rounds in one step") a round pick either passed a DWRR queue that could not be picked yet, or waited for it. On a link that counted as free it passed a queue whose next head was being read, and that queue lost the rounds: with every port busy, classes 2 and 3 of port 0 (quanta 200 and 400) shared the port's bytes close to 1:1. Once deq_ready had held the link it waited for such queues until the link was calm, and after every stall of six edges or more four backlogged queues missed up to five of the next twelve edges. Both came from one choice, and mending either alone broke the other. This record covers the mend, its cases, the rules tried on the way, and the layouts.

Cases
-----

Three cases of ``tests/fault_cases`` judge the two faults (commit 9178baf). ``dwrr_full_load`` is the full-load input (classes 2 and 3 of port 0 with 150 packets of 2,000 bytes each, classes 4 to 7 of ports 1 to 3 with 100 packets of 1 to 256 bytes, PORT_LIMIT 64, releases 1 to 4 edges late) with a light stream of single packets to idle queues of port 1, one every 8 or 16 edges. Their first refills take read slots from the picks' refills, so a picked queue's next head is now and then delayed, which is what makes a round pass it. Each of its 12 runs holds port 0's two classes to the pairwise bound, 124.873 rounds, while both hold three or more packets. Without the stream the faulty RTL kept the shares in all 12 runs (64.3% to 68.5% for class 3), so the issue's figures could not be matched from its input alone. ``dwrr_stall_rate`` asks for a dequeue on every edge with deq_ready at 1 while four queues hold three or more packets: after a 60-edge stall, after a slow egress (one edge in 8 for 260 edges), and through stalls of 6 edges off and 10 on with three packet shapes. ``dwrr_apart`` no longer allows 16 edges after its slow stretch.

=====================================  =============================================  =====================================
Case, base revision                    Commit 754665d (before the mend)               Commit 3d0ea16
=====================================  =============================================  =====================================
dwrr_full_load                         FAIL in 8 of 12 runs, class 3 at 54.8% to      PASS in 12 of 12, 0 to 10 rounds
                                       62.4%, up to 480 rounds apart                  apart (66.4% to 66.7%)
dwrr_stall_rate, 60-edge stall         FAIL, edges 5 to 8 and 10 missed               PASS, 38 dequeues on 38 edges
dwrr_stall_rate, 6 off and 10 on,      FAIL, 198 dequeues on 250 edges                PASS, 198 on 198
quanta 1,000, 1,500 bytes
dwrr_apart, slow egress 1 in 8         FAIL, 11 of the first 16 edges                 PASS, 16 of 16
=====================================  =============================================  =====================================

All seventeen cases pass in every configuration (``make fault-cases``), and the locked testbench passes (``make bench``).

Mend
----

Commit 3d0ea16 (plan, section Scheduler loop). A round pick that finds a queue of the port that can't be picked yet but would rank first or keeps deficit (its next head being read, or its division ending in this cycle beside other eligible queues) waits a cycle, with no request from the port, only where that costs no dequeue: while another port requests without waiting, or while three or more picked words wait in the egress. Otherwise the port picks its earliest eligible queue. A queue that such a round passes counts its next finish round on from its own finish round rather than from the port's count, and keeps up to 2^(14 - m) rounds that way for a quantum of 2^m to 2^(m+1) - 1 bytes, about one longest packet. While its division runs it stays fit, so it can be picked in the cycle its head is back; where the division then ends ahead of the count, the next finish round counts on from there. A queue held for its credit or a bank, or emptied, starts again from the count. The link's calm and run state, the egress's hold flag and the compare of each port's chosen deficit are gone.

Rules tried
-----------

Each rule ran the fifteen cases of the time on the base revision's sources. The figures are the failing cases' own lines.

=====================================================================  ================================================================
Rule                                                                   Cases that failed
=====================================================================  ================================================================
no waits; a passed queue counts on from its own finish round           dwrr_default, 103.994 rounds apart against 13.999: class 3 was in
                                                                       its division's last cycle at every other turn of port 0, so the
                                                                       classes alternated
the same, and a passed queue stays fit while its division runs         dwrr_after_gaps, 20.105 against 13.999: rounds passed during the
                                                                       one-a-cycle stretch were taken back in the window after it;
                                                                       dwrr_slow_link, 74.886 against 23.332
the same, kept rounds limited to 2^(14 - m)                            dwrr_default, 55.997; dwrr_slow_link, 74.886
waits where the registered egress count shows three words, no kept     four_queues_rate, 813 dequeues in 1,000 cycles; dwrr_after_stall
rounds                                                                 and dwrr_apart, gaps of 2 edges; dwrr_slow_link, 28.071
waits only where another port requests without waiting                 dwrr_default, 39.998; dwrr_busy, 310.000; dwrr_slow_link, 133.609
waits where another port requests or the egress holds three words      dwrr_default, 39.998; dwrr_busy, 310.000; dwrr_slow_link, 42.070
in this cycle
the same, and passed queues keep their rounds                          dwrr_default, 79.995
the same, and a passed queue stays fit while its division runs         none (15 of 15); with the two new cases 17 of 17
=====================================================================  ================================================================

A heavier stream in ``dwrr_full_load`` (a packet to each of ports 1 to 3 every 6 edges) keeps heads away for long stretches, and no rule of the table holds the shares there: the mended RTL gave class 3 57.4% to 66.4%, and the RTL before it 56.1% to 63.5%. Where no other port can use the cycle and the egress is nearly empty, the port must pick another queue to keep the dequeue rate, and a queue passed by more than its kept rounds loses the rest.

Area
----

The deficit unit synthesized alone (slow corner, RVT, without scan) grew from 928.0 to 972.0 um2 with the kept rounds (a flag a queue, the base select and its limit), and the scheduler from 2,960.2 to 2,995.5 um2; the scheduler before the one-step rounds (commit 933aa05) took 2,494.1 um2. The deficit unit holds 1,490 registers: a finish round (17 bits) and a deficit (14 bits) a queue, three flags a queue, the order registers, the ports' counts and the division's stages. A finish round and a deficit are what a one-step round needs of each queue, so the unit cannot come down to the one-a-cycle rounds' 16 bits a queue without giving up the one-step rounds. Of its logic before the mend, the order compares took about 88 um2 and the division's rows about 95 um2 (each by synthesizing the unit with that part made constant). The deficits without their reset and strict-class clear, with the fresh flag masking the deficit read at a charge instead, saved nothing at synthesis (980.0 um2). Routing every charge's new deficit through the division's stages, so that a deficit has one write source, was weighed at about 20 um2 less and not tried. Synthesis of the whole base revision without the policy that keeps every register (a trial outside the flow, at commit a81d9d0) dropped or joined 691 registers that are constant or equal from reset on, 13,680 against 14,371, for 13,697.6 against 13,927.5 um2; sign-off's register pairing needs those registers, so that route was not laid out.

Layouts
-------

Trial layouts in the main build, from the RTL of commit 3d0ea16 before its last comment changes, eight threads. The flow's own timing after the ECO, at the ECO's margins of 10 ps for setup and 8 ps for hold:

=============  =============  ==========  ============  ==========  ======================
Configuration  cell area um2  utilization setup, SS     hold, FF    before (commit 5571ed8)
=============  =============  ==========  ============  ==========  ======================
base           10,000         53.9%       +10.9 ps      +9.4 ps     53.5%
ECN            10,359         55.8%       +12.0 ps      +11.0 ps    55.3%
1 GHz          10,031         54.0%       +10.4 ps      +10.2 ps    53.8%
compact        10,313         58.0%       +15.7 ps      +9.8 ps     58.1%
low-power      10,398         58.5%       +16.4 ps      +11.4 ps    57.9%
ECC            11,064         60.8%       +10.9 ps      +9.4 ps     60.9%
=============  =============  ==========  ============  ==========  ======================

Sign-off's power check alone on that low-power layout gave 47.189 mW, under the revision's 47.5 mW. The ECN revision stays within its 56%; the other six stay over their targets, and their rows stay in signoff/pending. At 55.8% the ECN layout lay within the half point that ``check-final-fails`` used to show the check failing, so its two ECN cases now use 0.05 points (commit efd4052). The metal fix's connection list was written again from the new base layout (commit 2b8ef8a).

Clean-checkout run
------------------

``make signoff RECORD=1`` ran in a fresh clone of commit 2b8ef8a with an empty build folder and HOME, inside the workspace so that sign-off judged lock, from 19:21 to 21:39 UTC on 2026-12-25 (``runs/dwrr_kept_rounds_steps.txt``). 85 of its 92 steps passed, and all seven configurations ended in SIGNOFF PASS. The seven failures are the six floorplan checks on utilization and ``released-layouts``, since every layout has changed since release 1.6. Each layout's cell area equals that of its trial above.

=============  ===========  ==========  =========  ============  =========  ===================  ===================
Configuration  setup, SS    hold, FF    power      utilization   skew, SS   reset, least at SS   mutants (30; 20)
=============  ===========  ==========  =========  ============  =========  ===================  ===================
base           +51.5 ps     +9.1 ps     48.02 mW   53.9%         29.6 ps    +10.9 ps             27; 20
metal fix      +51.4 ps     +9.1 ps     48.03 mW   53.9%         29.6 ps    +10.8 ps             27; 20
ECN            +42.1 ps     +10.8 ps    50.14 mW   55.8%, met    30.2 ps    +12.0 ps             28; 20
1 GHz          +36.2 ps     +9.8 ps     53.61 mW   54.0%         16.4 ps    +10.4 ps             27; 20
compact        +39.0 ps     +9.0 ps     49.11 mW   58.0%         24.3 ps    +15.7 ps             28; 20
low-power      +50.2 ps     +11.3 ps    47.19 mW   58.5%         20.8 ps    +16.4 ps             28; 19
ECC            +23.0 ps     +9.3 ps     60.29 mW   60.8%         20.4 ps    +25.1 ps             28; 19
=============  ===========  ==========  =========  ============  =========  ===================  ===================

In every configuration one new mutant survives the locked testbench: the deficit unit's fresh flag with the reset term of its set inverted, so that the flag is set in every cycle and no queue keeps passed rounds. The locked testbench does not need kept rounds. On a copy of the RTL with that change, ``dwrr_default``, ``dwrr_busy``, ``dwrr_slow_link`` and ``dwrr_full_load`` fail (39.998, 310.000, 42.070 and 300.000 rounds apart, the last in its first run). CI (``.ci/run`` with an empty HOME, in a fresh clone of commit 2b8ef8a at the lowest scheduling priority beside this run) passed all 20 steps in 1,161 s.
