DWRR after a stall
==================

The mend of the DWRR shares (run record "Four faults mended in every configuration") left four backlogged DWRR queues of one port without a dequeue for a packet's worth of rounds after any stall that let every head be read back, against the rule that the block reaches one dequeue per cycle with four queues backlogged and deq_ready held at 1. All seven configurations share the scheduler. The locked testbench was corrected in the same job to the mended admission and credit rules. This record covers the mend, its case, the layouts made again, and the clean-checkout sign-off of all seven configurations.

Fault and mend
--------------

A queue without deficit could be borrowed only while a DWRR queue of its port was reading its next head after its own pick, and only on a link that deq_ready had not held for 8 cycles. During a stall every head came back to the cache, so after it no queue was reading, nothing could be borrowed, and the rounds, one a cycle, held the port until a queue fitted: 64 rounds for a 16,383-byte packet at a quantum of 256. The egress slots covered four of those cycles.

A pick made while a DWRR queue of the port waits for its next head lies outside every window in which all the port's backlogged DWRR queues are eligible, so the port's next pick starts such a window, and a pick charged from zero there leaves the share bound as it is. The port now remembers whether its last pick was made so (``gap_pick``), and the next pick may borrow even with every head cached. A run of such picks begun on a free link (``link_run``) carries borrowing through the link's calm period after a stall. It ends at a pick made with every head cached that does not follow a gap pick, so borrowing stays barred on a held link as before. That matters to the locked testbench's DWRR run at 15% deq_ready: a first version that dropped the link condition gave class 4 230,739 of 631,124 bytes against a quantum share of 157,781 there. Two registers a port, in ``mmu_scheduler.sv`` (commit ed9f74c); the plan's paragraphs on the rounds and on borrowing state the rule (section Scheduler loop).

The mend keeps the rounds one a cycle within a window, so a port whose picks were all made with every head cached (under a PORT_LIMIT of 1, for example) still waits for the rounds when the limit is raised. Adding as many quanta as the first queue to fit needs, in one step, takes a count of rounds to fit in each queue, a divider at each charge and a minimum over each port's queues. That was judged at 2 to 3% of the cell area, more than the compact derivative's and the low-power revision's outlines can take within their half point, and was not built.

The case
--------

``dwrr_after_stall`` in ``tests/fault_cases`` (commit 325ea03) drives issue 36's input and its variants. From the edge at which deq_ready is back at 1 a dequeue is due on every edge, for at least 24 edges and while each queue holds four packets or more. After a PORT_LIMIT stall the first dequeue may come no later after the limit is raised than at the run's start. Each queue holds 20 packets of 16,383 bytes instead of the input's 12, so that four are still left when the check ends. The results were the same in all seven configurations:

=========================  ===============================================================  =================================
Sub-run                    On commit 325ea03, before the mend                               On commit ed9f74c
=========================  ===============================================================  =================================
a: quanta 256              FAIL: 4 dequeues, then a gap of 62 edges                         PASS, longest gap 1 edge
b: quanta 1                FAIL: 4 dequeues, then a gap of 16,381 edges                     PASS, longest gap 1
c: quanta 10, 16,156,      FAIL: 8 dequeues, then a gap of 3 edges                          PASS, longest gap 1
9,748, 12,638
d: PORT_LIMIT stall        FAIL: first dequeue 67 edges after the limit, 6 at the start     PASS, 6 against 6, longest gap 1
e: two ports               FAIL: a gap of 58 edges                                          PASS, longest gap 1
e: four ports              FAIL: a gap of 58 edges                                          PASS, longest gap 1
=========================  ===============================================================  =================================

A first version of the mend, whose run ended at a round pick made with every head cached, failed run c with a gap of 3 edges; the run now ends only at a pick that follows no gap pick. The case's probe, report only, raises PORT_LIMIT from 1 to 64 after 20 picks made one at a time with releases 10 to 25 cycles after each transfer: the first dequeue came 70 edges after the limit was taken on both commits, and one dequeue an edge followed. That is the wait for the rounds described above. Rounds that went on while PORT_LIMIT or the egress slots held the port were tried as well and left the probe at 64 edges, so they were not kept.

The four share cases now judge the interface's pairwise bound, |B_i/Q_i - B_j/Q_j| < 2 + 16,383/Q_i + 16,383/Q_j (commit dd1bce7). On the RTL of release 1.6 they fail it (case A 46.0 rounds apart against a bound of 14.0, case B 755.0 against 124.9, default quanta 148.0 against 14.0, after gaps 20.9 against 14.0), and on the mended RTL they are 0.0, 0.0, 0.0 and 0.9 rounds apart. Every other fault case gave the same figures as before the mend.

The locked testbench
--------------------

The lock now admits a lossless packet only when the pair's whole use fits and charges it to the reserve when the reserve alone fits as well, checks that no upstream total follows an exchange while the allowance sum is over 2,016, and keeps the ECN bench's deep-queue case within the store (commit c2cfd9c). With the mend, ``signoff run --only lock,design,bench`` passed in all seven configurations, and the base revision's coverage (3 of 3 items) and mutants (2 of 2) passed too. The pending rows for the random, admission and statistics runs, gatesim, coverage and mutants were removed; the ECC derivative's utilization stays pending.

Layouts
-------

The new netlists differ from the last ones by eight registers and their logic, yet the first layouts of commit ed9f74c with the settings of commit 3de1161 (flow runs stall-1) missed four of the project's checks:

==========================  ============================================================================
Layout                      Miss
==========================  ============================================================================
base revision, metal fix    core_rst_n reaches deq_valid 4.4 ps (4.6 ps) after its 611 ps bound at SS
ECN revision                core_rst_n reaches deq_valid 39.7 ps after its bound
1 GHz grade                 core_rst_n reaches crd_out_valid 24.6 ps after its 320 ps bound
compact derivative          56.52% utilization, over 56% within half a point
low-power revision          56.82%, over its 56.5%: the tree's larger form, 1,542 buffers and 1,287 leaves
==========================  ============================================================================

Every layout's ECO now times the resets through the synchronizers' clears and repairs them with 10 ps to spare, as the compact and ECC derivatives' did. The compact derivative's and the low-power revision's leaves span 40 um at most (the builder's own span gave the larger form again at 60 um), and their global-route hold repair pads to 4 ps, leaving the rest to the ECO. Routing then took their skew to 46.1 and 50.3 ps at SS, the low-power revision's from SRAM clock pins on copies of leaf buffers up to 73 um away, so their SRAM clock leaves are placed before the tree, as the ECC derivative's are (commit 2a4cf9a):

==============  ======  ==========  ========  ===========  ==============  ===========================
Flow run        Tree    Cell area   Utiliz.   Skew at SS   Flow's setup    Other
==============  ======  ==========  ========  ===========  ==============  ===========================
stall-1-compact 1,459   10,046 um2  56.52%    not run      +11.5 ps
stall-3-compact 1,435   10,021 um2  56.38%    46.1 ps      +13.5 ps
stall-4-compact 1,552   10,027 um2  56.41%    26.2 ps      +11.5 ps        reset paths +25.2 ps
stall-1-lowpow. 1,542   10,099 um2  56.82%    not run      +36.9 ps
stall-3-lowpow. 1,171   10,033 um2  56.44%    50.3 ps      +42.9 ps        46.857 mW
stall-4-lowpow. 1,571   10,041 um2  56.49%    29.8 ps      +24.4 ps        47.062 mW, reset +60.3 ps
==============  ======  ==========  ========  ===========  ==============  ===========================

The flow's setup figures count the reset arcs where the ECO times them. On the layouts of commit 2a4cf9a every one of the project's layout checks passed (floorplan and utilization, clock tree, reset paths, loop paths, spare reach) but the ECC derivative's utilization, 57.7% as before.

The clean-checkout run
----------------------

``make signoff RECORD=1`` ran in a fresh clone of commit 2a4cf9a with an empty build folder and HOME, inside the workspace so that sign-off judged lock, at eight threads, from 09:04 to 10:53 UTC on 2026-12-23. Its step lines are in ``runs/stall_repair_steps.txt``. 90 of its 92 steps passed:

::

  ci: ecc-final: FAIL in 4 s
      routed cells fill 57.67%, not within 0.5 points of the target of 56%
  ci: released-layouts: FAIL in 1 s
      check_released_layouts: FAIL base: ... differs from the released layout (88ae7888f925, released 39fd222d5b96)
  ci: failed steps: ecc-final released-layouts
  90 passed, 2 failed

Both failures are expected: the ECC derivative's utilization is pending, and every layout differs from release 1.4's and 1.5's, whose sums ``make released-layouts`` compares. Every final DEF of the run equals the one built at commit 2a4cf9a in the working build folder; ``runs/stall_repair_layouts.txt`` holds their SHA-256 sums.

Sign-off's figures
------------------

Every configuration ended in SIGNOFF PASS with ``--record``, which wrote ``runs/signoff.csv``:

==============  ==========  =========  =========  ==========================================
Configuration   Setup (SS)  Hold (FF)  Power      Coverage and mutants
==============  ==========  =========  =========  ==========================================
base            +33.3 ps    +8.0 ps    48.19 mW   lines 99.3%, mutants 27 of 30, 19 of 20
metal fix       +33.3 ps    +8.0 ps    48.20 mW   the same
ECN             +30.5 ps    +6.6 ps    49.64 mW   the same
1 GHz           +28.0 ps    +7.2 ps    53.06 mW   the same
compact         +38.9 ps    +7.8 ps    49.37 mW   the same
low-power       +43.1 ps    +7.4 ps    47.06 mW   lines 99.4%, mutants 28 of 30, 18 of 20
ECC             +44.7 ps    +8.6 ps    60.04 mW   lines 99.4%, mutants 28 of 30, 18 of 20
==============  ==========  =========  =========  ==========================================

What failed or went unchecked
-----------------------------

* The rounds stay one a cycle within a window, so raising PORT_LIMIT after picks all made with every head cached waits for them (the probe's 70 edges); the rule of one dequeue per cycle is missed there.
* A window over a subset of a port's DWRR queues, while another queue waits for its head, can hold borrowed picks, so the share bound is kept only over windows of the port's whole backlogged set. No case tests such a subset.
* Surviving mutants in the base draw: the new borrow term's ``|reading_deficit`` stuck at 0, which the gap-pick term covers in every bench run, the quantum-due term stuck at 1 for queue 3, bit 11 of current_headroom's reset value, and the E1 clock gate forced open during reset. None has a test yet.
* No run with ``RELEASE=1`` was made; the layouts are not released.
