DWRR rounds in one step
=======================

The mend recorded in "DWRR after a stall" kept one dequeue a cycle after a short stall of deq_ready, but rounds still went on one a cycle, and a port could borrow a queue without deficit. Two faults remained in every configuration: after picks that came apart (a slow egress, a tight PORT_LIMIT) four backlogged DWRR queues of one port waited a packet's worth of rounds, and within a set of a port's DWRR queues the borrowed picks went to one queue while a queue outside the set was served, so another queue of the set nearly starved. This record covers the repair, its cases, and the clean-checkout sign-off of all seven configurations.

Mend
----

Rounds now go on in one step (``rtl/mmu_deficit.sv``, ``rtl/mmu_divide_row.sv``, ``rtl/mmu_port_picker.sv``, ``rtl/mmu_scheduler.sv``, commit be81c0c; plan, section Scheduler loop). Each port counts its rounds. A charge that overdraws its queue by D bytes sets the queue's finish round to the count plus ceil(D / Q) and keeps ceil(D / Q) x Q - D as the deficit that the queue holds once the round is reached. A division of two bits a row, seven rows over four cycles, finds ceil(D / Q), so the finish round is known in the cycle in which the queue's next head is back. When no eligible queue of the port fits, the pick goes to the earliest finish round among the eligible waiting queues and the port's count goes to it in one step; a register a pair of each port's queues keeps the order of their finish rounds, so the pick loop finds the earliest from registers. No queue is picked without deficit, so the borrowing rules (``gap_pick``, ``link_run``, charges from zero) are gone.

The division was checked against ceil(D / Q) and the remainder on every one of the 241 overdrawn charges of a run of ``dwrr_slow_link`` (a trace of the charges and the division ends, compared by a script outside the project): none differed.

A first version let a round pass every queue that was reading its next head. That keeps the interface's bound, since such a queue is not eligible at that pick, but a queue that is often reading when a round comes loses those rounds, and the locked testbench's DWRR run at 15% deq_ready failed: class 4 took 248,829 of 643,202 bytes against a quantum share of 160,800 (allowed: 5,120 bytes off). Traces of that run's rounds, with a count of the rounds each queue missed, led to the rule that stands: while deq_ready holds the link, a round waits for every DWRR queue of the port that reads its next head and may rank first, that is one keeping deficit after its charge (a compare at the pick tells which), one being charged or settling, and one whose known finish round ranks first. The steps and the locked run's class-4 bytes (quantum share about 161,000):

======================================================================  =====================================
Rule, on the base revision                                             Class 4 in the locked DWRR run
======================================================================  =====================================
rounds pass every reading queue                                        248,829 of 643,202, FAIL
wait for a reading queue with deficit while deq_ready held one of the  194,387 of 647,710, FAIL
last 8 edges
the same, one of the last 2 edges                                      202,483 of 655,903, FAIL
the same, the edge before the last                                     250,632 of 651,260, FAIL
also the queue being charged, if the compare at its pick says it       169,545 of 639,436, FAIL
keeps deficit (8 edges); a settling queue while deq_ready held the
last edge
also every charged, settling or first-ranking reading queue while the  163,389 of 655,863, PASS
link is held (8 calm edges), a running port kept running
======================================================================  =====================================

The link counts as held until deq_ready has held no dequeue word for 8 edges; a port that picked on a calm link keeps counting it free through a later stall shorter than 6 edges, so the short deq_ready stalls of ``dwrr_after_stall`` cost no dequeue. A shorter calm period (4 edges) failed the locked run again (172,789 of 645,081). After a longer slow stretch the port therefore waits for reading queues until the link is calm: in ``dwrr_apart`` 12, 16 and 10 of the first 16 edges after deq_ready is held at 1 carry a dequeue, and one a cycle follows.

The case
--------

``tests/fault_cases`` gains three cases (commit 114aa3a). ``dwrr_apart`` drives the issue's case A (deq_ready at 1 on one edge in 8 for 260 edges, and on one in 4 for 130, quanta 256 and 1) and case B (PORT_LIMIT 1 with releases 10 to 15 edges late, then 64, quanta 256 and 1); one dequeue an edge is due from 16 edges after deq_ready is held at 1, and after PORT_LIMIT 64 the first dequeue within 8 edges of the write. ``dwrr_subset`` drives issue case 2 (classes 2, 3 and 4, quanta 4,096, 256 and 16,383, PORT_LIMIT 2, releases 4 to 8 edges late) and a variant with two queues outside the set; it judges the pairwise bound over every window of port-0 picks at each of which both queues were eligible, a queue counting as not eligible within three edges of its own last dequeue. A queue is admitted while it holds fewer packets than the shared descriptors left, so the 1,000 steps of the issue's input cannot all be admitted to one queue; the case sends 600 steps (450 with two queues outside the set). ``dwrr_slow_link`` runs two queues at 15% deq_ready and judges the shares.

===================================  ==================================================  ==================================
Case, base revision                  Commit 933aa05 (before the mend)                    Commit be81c0c
===================================  ==================================================  ==================================
dwrr_apart, slow egress 1 in 8       FAIL, a gap of 47 edges                              PASS, longest gap 1 edge
dwrr_apart, slow egress 1 in 4       FAIL, a gap of 9 edges                               PASS, longest gap 1
dwrr_apart, slow egress, quanta 1    FAIL, a gap of 16,130 edges                          PASS, longest gap 1
dwrr_apart, PORT_LIMIT 1 then 64     FAIL, first dequeue 70 edges after the write         PASS, 6 edges, longest gap 1
dwrr_subset, limit 2                 FAIL, 72.876 rounds apart, bound 69.996              PASS, worst 6.592
dwrr_subset, limit 3, two others     41.748 rounds apart, bound 41.998                    PASS, worst 3.662
dwrr_slow_link                       PASS, 2,040 bytes off                                PASS
===================================  ==================================================  ==================================

All fifteen cases pass in every configuration (``make fault-cases`` for each), and the locked testbench passes in every configuration (``make bench``).

Cost
----

Synthesis of the base revision grew from 13,441.3 to 13,854.0 (48,942 to 51,229 cells, 13,500 to 14,363 registers). The finish rounds (17 bits), the deficits (14 bits), the order registers and the division's stages take more than the per-queue adders of the one-a-cycle rounds that they replace. The layouts therefore fill their outlines more than the plan's utilization allows (below).

Layouts and sign-off
--------------------

``make signoff RECORD=1`` ran in a fresh clone of commit 029c416 with an empty build folder and HOME, inside the workspace so that sign-off judged lock (18:09 to 20:20 UTC on 2026-12-23). 82 of its 92 steps passed (``runs/dwrr_rounds_steps.txt``). Six configurations ended in SIGNOFF PASS. The metal-fix revision failed setup by 64.3 ps at SS: its connection list, written from the new base layout, ran the write decode over x1 spare gates of three islands with 282 ps of slew on the window net. Commit 8ac727b adds a spare buffer on that net; the metal-fix revision's layout, sign-off and checks ran again in a fresh clone of that commit, on a base layout whose final DEF equals the clean run's (19:44 to 20:02 UTC; ``runs/dwrr_rounds_metal_fix_steps.txt``), and it ended in SIGNOFF PASS with +29.6 ps of setup. That sign-off ran beside the clean run's ECC sign-off, not alone as the project's practice asks; the machine had 34 GB free throughout.

=============  ========  ========  =========  ============  =========  ================  ============
Configuration  Sign-off  Setup SS  Hold FF    Power (TT)    Util.      Least reset path  Mutants
=============  ========  ========  =========  ============  =========  ================  ============
base           PASS      +29.6 ps  +7.8 ps    48.05 mW      54.5%      +15.1 ps          28/30, 20/20
metal fix      PASS      +29.6 ps  +7.8 ps    48.06 mW      54.5%      +13.7 ps          28/30, 20/20
ECN            PASS      +33.3 ps  +8.2 ps    49.96 mW      56.4%      +12.9 ps          29/30, 20/20
1 GHz          PASS      +43.2 ps  +8.2 ps    53.99 mW      54.8%      +28.2 ps          28/30, 20/20
compact        PASS      +37.4 ps  +7.0 ps    48.85 mW      59.0%      +41.3 ps          29/30, 20/20
low-power      PASS      +51.9 ps  +7.2 ps    47.19 mW      59.1%      +58.0 ps          29/30, 19/20
ECC            PASS      +58.3 ps  +8.8 ps    60.11 mW      60.4%      +22.5 ps          29/30, 19/20
=============  ========  ========  =========  ============  =========  ================  ============

Setup at 1,000 ps for the grade. Utilization by the plan's definition; the least reset path is ``make reset-paths``' worst slack, core_rst_n at SS in every configuration. Skew at SS (``make check-clock-tree``): 29.4, 29.6, 29.0, 33.2, 27.3, 25.5 and 24.9 ps. SLVT share: 4.3%, 4.3%, 6.5%, 8.1%, 5.5%, 4.7% and 7.1% (``tests/check_slvt_share.py`` run apart, since ``make check-final`` stopped at the utilization failure before it).

The failed steps:

* ``check-final`` of every configuration, on utilization alone: the base revision, the metal fix and the grade at 54.5%, 54.5% and 54.8% against 52%; the ECN revision at 56.4% in the shared outline, over its target; the compact derivative and the low-power revision at 59.0% and 59.1% against at most 56.5%; the ECC derivative at 60.4% against 56% within half a point. The one-step rounds add about 410 um2 at synthesis, about 4% of the routed cell area. No attempt to win the area back was made in this job; the items stand in signoff/pending.
* ``check-final-fails``: its bad input, the ECN revision's layout against 56% within half a point, no longer fails, since that layout now fills 56.4%; the check's failing case needs a new bad input.
* ``released-layouts``: every layout changed, as expected.
* ``metal_fix-signoff`` in the clean run, mended as above.
