Four faults mended in every configuration
=========================================

A test of the ports against *Balingen-MMU interface* found four faults in the RTL that all seven configurations share, and a review of the constraints found the SRAM macros' setup and hold checks timed at their typical 50 ps. This record covers the mends, the directed cases that show each fault, the layouts made again for the new RTL and the derated checks, and what the locked testbench makes of the mended rules.

Faults and mends
----------------

DWRR shares. When no DWRR queue of a port had deficit left, one cycle added one quantum, and if no queue fitted after it the picker served any DWRR queue in round-robin order while the link had not been held for 8 cycles, charging it further below zero, down to the clamp at -2^16. With a quantum smaller than the packets the deficits sank to the clamp and the quanta stopped mattering. Now rounds go on, one a cycle, until a queue fits. A queue without deficit is served (borrowed) only while a DWRR queue of its port is waiting for its next head after its own pick and no other port can pick by its deficit in that cycle, and a borrowed pick is charged from zero. A queue held for its credit or a bank with deficit left takes no quantum and holds no round back, and a quantum of 0 counts as 1 byte (plan, section Scheduler loop).

Short reset pulse. enq_ready and rsp_valid were gated by the reset pin alone, so a pulse between two clock edges let a request in at the next edge, where the synchronized reset dropped it. Both outputs are now gated by the synchronized reset too.

Credit against the store. A lossless packet was admitted on its reserve and headroom alone, so with R above 2,016, or with R raised while drop-eligible packets held 2,016 - R_old descriptors, credited packets found no free index. Upstream totals are now sent only while the shared descriptors leave the whole allowance free (free descriptor count not negative) and no reserve or headroom write is still on its way to the free counts (six edges).

Charge rule. A packet that fitted the reserve was charged to it even when the pair's whole use then passed its allowance, and U at the acknowledge wrapped to 65,535. A lossless packet is now admitted only when the whole use fits, and U is held at zero.

Each fault has a case in ``tests/fault_cases`` (``make REVISION=x fault-cases``), a bench of its own that drives the ports and checks them against the values that the specification and the task give. Its results on commit 58fb792, the RTL as it stood, and on commit 080b3e2 with the mends, were the same in all seven configurations:

======================  =================================================================  ============================
Case                    On 58fb792                                                         With the mends
======================  =================================================================  ============================
dwrr_cached (case A)    FAIL: queue 2 got 180,224 of 352,256 bytes, 62,805 over its third  PASS, off by 0
dwrr_busy (case B)      FAIL: queue 2 got 300,000 of 598,000 bytes, off by 100,667         PASS, off by 0
dwrr_default            FAIL: 16,383-byte packets, off by 202,057                          PASS, off by 0
dwrr_after_gaps         FAIL: after 480 dequeues in 487 cycles, off by 28,571              PASS, off by 1,189
four_queues_rate        PASS: 1,000 dequeues in 1,000 cycles                               PASS, 1,000 in 1,000
single_queue_gap        PASS: longest gap 4 cycles                                         PASS, 4 cycles
zero_quantum            PASS: longest wait 34 cycles                                       PASS, longest wait 77,841
reset_pulse             FAIL: request taken after the pulse and never answered              PASS
credit_over_store       FAIL: 2,100 credited packets admitted, "no free index" errors      PASS, no total sent
credit_raised           FAIL: 632 credited packets admitted, queues out of order           PASS, total 632 once drained
charge_rule             FAIL: admitted to the reserve, U 65,535 after the exchange         PASS, reason 4 and U 31
======================  =================================================================  ============================

The zero-quantum queue now waits up to 77,841 cycles between services, since it gains one byte a round and rounds come only at picks that PORT_LIMIT spaces 15 cycles apart. The cases check shares over windows from the port's first pick to the pick that empties a queue, not every sub-window, and the credit cases accept a mend that grants no credit at all, as this one does with egress held.

The locked testbench
--------------------

The locked bench encodes two rules that the mends change, so four to five of its twelve runs fail in every configuration, in the RTL and in both netlists:

* Its model charges a lossless packet to the reserve whenever the reserve alone fits. The random runs send beyond the partner's credit in some phases and fail at the first packet that the mended rule drops with reason 4 (seeds 2, 3 and 4 in the base revision).
* Its admission run grants 2,110 cells of credit with R at 2,558, and the ECN bench's deep-queue case (in the ECN revision and the three configurations built on it) grants 8,190. Both exceed the store's 2,016 descriptors, so the block sends no total and the runs time out waiting for the exchange.

Sign-off then measures neither coverage nor mutants, which need every run to pass. Each item stands in signoff/pending, where the lock's own list allows any row, until the locked bench is corrected. Before the two-level port grant the base revision's workload run (in sign-off's simulator) had one cycle with enq_ready low in its window, 999 enqueues per 1,000 cycles against the goal of 1,000, from a different order of dequeues; with it the run gives 1,000 and 1,000.

SRAM checks
-----------

``set_timing_derate -cell_check`` now scales the macros' setup and hold checks by 1.10 in both modes; a check takes the late factor for setup and the early one for hold. On the base revision's final layout the timer reads:

::

  55.0  209.4   library hold time      (FF, u_desc_store.gen_bank[1].u_sram.u_macro, slack +13.2 ps)
 -55.0 1279.7   library setup time     (SS, the same macro, slack +156.6 ps)

Layouts
-------

Every configuration was laid out again from synthesis, the metal-fix revision by its metal-only ECO on the new base layout with a connection list written again from it. The first layouts (flow runs repair-1, one a configuration) left four configurations short:

===========  ============  ================  ======================  ===========================================
Flow run     Setup at SS   Hold at FF        Utilization (plan)      Outcome
===========  ============  ================  ======================  ===========================================
repair-1     35.6 ps       8.8 ps            52.3%, target 52%       base: over its outline's target
repair-1     17.5 ps       1.4 ps            54.1%                   ECN: hold thin at a credit FIFO word
repair-1     23.8 ps       8.2 ps            52.6%, target 52%       1 GHz grade: over its target
repair-1     42.1 ps       6.8 ps            56.3%, 56% +-0.5        compact: hold under 8 ps
repair-1     35.2 ps       8.1 ps            56.9%, at most 56.5%    low-power: over its target
repair-1     14.2 ps       9.5 ps            58.0%, 56% +-0.5        ECC: over, as listed before
===========  ============  ================  ======================  ===========================================

The slack figures are the flow's own, at the end of each layout. The ECO now pads every configuration's hold ends under 8 ps (ECN and compact to +8.9 ps, flow runs repair-2-ecn and repair-2-compact). The low-power revision's hold buffers had grown by 697 to 4,187 cells (332 um2), and only 64 more of them drive macro inputs, so most of the growth came with its new placement rather than with the derate. Its tree and route repairs, and the base revision's and the grade's, now may use the kit's hold delay cells (HB1xp67 to HB4xp67, barred with the other weak cells), which give more delay than a BUFx2 in less area, and pad to 8 ps instead of 10:

===============  ============================================  ===========
Configuration    Trial                                         Utilization
===============  ============================================  ===========
low-power        margin 8 alone                                56.7%
low-power        delay cells alone                             56.54%
low-power        both (repair-2-lowpower)                      56.3%
base             both (repair-2-base)                          51.9%
1 GHz grade      both (repair-2-1ghz)                          52.04%
1 GHz grade      and route repair to 4 ps (repair-3-1ghz)      51.99%
===============  ============================================  ===========

The grade's 51.99% leaves 0.01 points. The settings were first given to those three layouts alone, and the compact derivative rebuilt from an empty folder with the changed scripts kept its final DEF. But ``make signoff`` runs from the base revision's settings and passed them on to every revision's layout, so the clean-checkout run below laid out the ECN revision, the compact derivative and the ECC derivative with the delay cells as well. Commit e5d83f2 makes that the rule for every configuration; the ECN revision laid out alone on it has the same final DEF as in the run.

The compact derivative's layout in that run came out with 49.5 ps of skew at SS, over the plan's 40 ps, from one branch of eight levels to a group of sinks (u_drop_stats among them), and with core_rst_n reaching deq_valid 15.6 ps after its 611 ps bound, both found by the project's own checks after its sign-off. A trial with the ECO repairing the reset arcs kept the skew. With the ECC derivative's leaf settings as well (cluster 32, slew aim 45 ps) and its ECO repairing the reset arcs with 10 ps to spare, the derivative has 28.8 ps of skew, +11.6 ps on its tightest reset path (deq_valid) and 56.0% utilization (flow run repair-4-compact, commit 7fb96bf).

The clean-checkout run
----------------------

``make signoff RECORD=1`` ran in a fresh clone of commit 3de1161 with an empty build folder and HOME, placed inside the workspace so that sign-off judged lock, from 04:26 to 06:25 UTC on 2026-12-23, with eight threads for the layout. It built all seven configurations to GDS, signed each off whole and wrote their figures to ``runs/signoff.csv``. Of its 92 steps 84 passed (``runs/repair_run_steps.txt``). Sign-off's last lines, the compact derivative's from its own sign-off on commit 7fb96bf:

::

  SIGNOFF OPEN balingen_mmu (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN balingen_mmu_metal_fix (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN balingen_mmu_ecn (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN balingen_mmu_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN balingen_mmu_compact (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN balingen_mmu_lowpower (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
  PASS  faults       8 of 8 items passed, 225 s
  SIGNOFF OPEN balingen_mmu_ecc (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

Lock passed in every configuration. The ECC derivative's eight planted faults were each caught by a run that passes without them (the mac_reset and workload runs, and ``make ecc-saturation``). The eight failing steps, and what followed:

===========================  =============================================================================
Step                         Cause and what followed
===========================  =============================================================================
compact-clock-tree           49.5 ps of skew at SS; mended by commit 7fb96bf (28.8 ps)
compact-reset-paths          deq_valid 15.6 ps after its bound; mended by commit 7fb96bf (+11.6 ps)
ecc-final                    utilization 57.7%, listed in signoff/pending
fault-cases                  the recipe's shell expanded the loop variable; mended by commit 0d61cc9
released-layouts             every layout differs from release 1.6's, whose sums it compares, as it must
check-final-fails            its case over a tight window read the compact derivative, now under it; 0d61cc9
source-change                the low-power revision's listed changes moved lines; mended by commit 7fe0126
source-change-fails          the same cause and mend
===========================  =============================================================================

After the run, commit e5d83f2 makes the hold settings that the run gave every layout the rule for each, so that a layout made alone equals the run's (checked on the ECN revision and the ECC derivative, whose final DEFs built alone equal the run's). The compact derivative's figures in the README come from its own whole sign-off with ``--record`` on commit 7fb96bf and its checks on that layout.

Sign-off's figures
------------------

================  ==========  ==========  ===========  =========  =========  ============
Configuration     Setup (SS)  Hold (FF)   Cells        Power      IR drop    Utilization
================  ==========  ==========  ===========  =========  =========  ============
base              +37.2 ps    +4.4 ps     49,016       48.11 mW   1.16%      51.9%
metal fix         +37.0 ps    +4.4 ps     48,982       48.12 mW   1.16%      51.9%
ECN               +40.0 ps    +7.7 ps     50,427       49.36 mW   1.18%      53.5%
1 GHz grade       +23.7 ps    +7.2 ps     49,330       53.81 mW   1.32%      51.99%
compact           +37.9 ps    +8.4 ps     50,457       49.07 mW   1.17%      56.0%
low-power         +35.6 ps    +6.0 ps     50,676       47.16 mW   1.14%      56.3%
ECC               +48.2 ps    +8.8 ps     54,123       59.89 mW   1.17%      57.7%
================  ==========  ==========  ===========  =========  =========  ============

Release 1.6's figures for comparison: setup +33.9, +33.9, +35.9, +28.4, +48.5, +37.9 and +49.3 ps; hold +8.6, +8.6, +9.0, +10.1, +6.5, +7.6 and +9.9 ps. Sign-off reads hold a few ps worse than the flow's own timing, so the ends that the ECO padded to 8 ps show +4.4 to +8.8 ps here.

What failed or went unchecked
-----------------------------

* No configuration is signed off: the locked testbench's runs named above fail, and coverage and mutants were not measured on the mended RTL.
* The hand-off views were written and read back in the run, but the integration notes' figures from them (the models' arcs against sign-off's arrivals) were not measured again.
* The one-dequeue-a-cycle rule was not tested with several ports each holding a set of DWRR queues whose quanta are small against their packets.
* No release is made from this work, so ``make released-layouts`` still compares with release 1.6.
