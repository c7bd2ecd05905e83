Utilization after the one-step rounds
=====================================

The one-step DWRR rounds (commit be81c0c, run record "DWRR rounds in one step") took every configuration over its utilization target, and the project's floorplan check on the placed base revision, which CI runs, failed at 52.2% against the 52% that a placement is held to. This record covers where the area went, the attempts to win it back, the settings kept, and the clean-checkout run that followed. Utilization is the plan's: standard-cell area with taps and spare islands, fill and decap left out, over core area less macro area (plan, section Floorplan).

Where the area is
-----------------

Flow run util-0-base is the base revision at commit 49c1154 with the flow settings of the release run before it, in the main build. Its routed layout before the ECO, by kind of cell (from the DEF, areas from the kit's LEF):

===============================================  =======  =========
Cells                                            count    um2
===============================================  =======  =========
registers (scan flops)                           14,363   5,236.6
logic                                            27,692   3,532.2
inverters                                        10,749     510.1
clock tree: 398 clock gates, 1,840 buffers       2,238      379.4
hold: 2,186 delay cells, 1,406 BUFx2             3,592      237.6
other buffers (placement, ports)                 1,681      166.6
taps                                             3,665      106.9
spare islands                                      357       45.6
ties                                               214        9.4
total                                                      10,224 (55.1%)
===============================================  =======  =========

Before the one-step rounds the base revision sat at 9,610 um2, 51.8% (clean-checkout run of commit 2a4cf9a). The deficit unit that the rounds brought holds 1,461 registers: 544 for the queues' finish rounds (17 bits each), 448 for their deficits (14 bits), 112 for the order of each port's finish rounds, 68 for the ports' round counts, 64 for the queues' fit and settling flags and 225 in the division's stages. At synthesis they are 443.6 um2 of flops, 532 um2 once swapped for scan flops, before the multiplexers that load them and the compares that read them.

Placement showed where a first measure lay. Timing-driven global placement buffers and sizes the netlist twice on the unfinished placement, and by default keeps what it did: 1,668 rebuffer cells, +291.6 um2 (+3.2%), on a placement that was later timed again after the tree. Hold showed the second: of the 3,592 hold cells, most pad scan hops between flops behind different clock gates, as in the ECC derivative (run record "ECC derivative", three attempts on utilization).

Attempts
--------

Each attempt was judged on the routed layout after the ECO, since the repair after the tree gives back part of what placement saves. All runs are of the base revision, RTL of commit 49c1154, 8 threads.

===========================================================  =========  ==========  ============  ==========  ===========
Flow run and change                                          placed     routed      routed        setup,      hold,
                                                             (plan's)   cell area   (plan's)      ECO, SS     ECO, FF
===========================================================  =========  ==========  ============  ==========  ===========
util-0-base: settings of the release run                     52.3%      10,224      55.1%         not kept    not kept
util-1-base: placement keeps no timing-driven repairs        51.6%      10,116      54.5%         -133.6 ps   +8.4 ps
util-2-base: util-1 and chains in clock tree order           51.5%      9,939       53.5%         +11.5 ps    +10.7 ps
util-3-base: util-2, leaves bound (32 sinks, 45 ps, 40 um),  51.5%      9,978       53.7%         +8.0 ps     +9.8 ps
SRAM clock leaves before the tree, global-route hold to 4 ps
util-4-base: util-2 and power recovery after the tree's      51.5%      9,898 at    not routed    +35.2 ps    +8.5 ps
repair (repair_timing -recover_power 100, 15 ps margin)                 the tree                  at the tree at the tree
===========================================================  =========  ==========  ============  ==========  ===========

util-0-base's routed figure is before the ECO, which in the other runs added no area at the report's precision; its timing reports were overwritten by later runs in the same build. util-1-base's ECO left one reset path through a synchronizer's clear 133.6 ps short, so the measure does not stand alone. In util-2-base the hold cells came to 895 delay cells and 554 BUFx2, 100.4 um2 against 237.6, and the clock tree to 307.7 um2. util-3-base's bound leaves gave 1,861 tree cells of the same area and more hold buffers (112.5 um2), so that change was dropped. util-4-base's recovery gave 18 um2 (0.1 point) at the tree, mostly threshold swaps that keep the footprint, and was stopped there. The flow's own power recovery at global route (RECOVER_POWER) stops with an error, because its helper reports power while both corners are loaded and the report asks for one, so it can't run as the flow has it.

Synthesis was tried on the same RTL: 4 tries from other seeds at high effort, maximum effort, and the area goal. The first two gave the same netlist as high effort, 13,860.7 um2; the area goal gave 13,867.6 um2. The clock is met at synthesis with 2 ps to spare by the estimate, so there is no slack to trade.

Settings kept
-------------

Commit 5571ed8 keeps util-2-base's two measures for every revision: placement keeps no timing-driven repairs (``GPL_KEEP_OVERFLOW = 0`` in the flow settings), and the chains follow the clock tree (``SCAN_ORDER = clock``, the ECC derivative's setting). The placed base revision then fills 51.5%, under the 52% that CI's floorplan check holds a placement to. In the main build the compact derivative came to 58.1% and the low-power revision to 57.9%, from 59.0% and 59.1%. Since the base revision's power rose from 48.05 to 48.43 mW with these settings, sign-off's power check alone was run on that low-power layout (``--only power``, beside the clean run's sign-off of another configuration, before the clean run reached the revision): 47.098 mW, under the revision's 47.5 mW. The metal fix's connection list was written again from the new base layout: 20 spare cells joined, 39 loads moved, worst setup through a new net +11.1 ps at SS in the flow's report.

What limits it
--------------

The base, metal-fix and 1 GHz layouts stay about 1.5 points over 52%, the compact derivative and the low-power revision about 1.5 points over their windows, and the ECC derivative over its window as before the rounds. Those items stay pending (signoff/pending, README). What is left is the one-step rounds' storage, about 530 um2 of scan flops, against about 290 um2 over the base revision's target. Narrower finish rounds or deficits would change the scheduler's RTL and its proofs, and were not tried here.

Clean-checkout run
------------------

``make signoff RECORD=1`` in a fresh clone of commit 5571ed8 with an empty build folder and HOME, inside the workspace so that sign-off judged lock, ran from 22:16 to 00:20 UTC (2026-12-23 to 24); the step lines are in ``runs/utilization_rounds_steps.txt``. 82 of 92 steps passed, and all seven configurations ended in SIGNOFF PASS:

=============  ===========  ==========  =========  ========================================  =========
Configuration  setup, SS    hold, FF    power      utilization (plan's)                      skew, SS
=============  ===========  ==========  =========  ========================================  =========
base           +39.5 ps     +10.2 ps    48.43 mW   53.5%, over 52%                           27.1 ps
metal fix      +39.7 ps     +10.2 ps    48.43 mW   53.5%, over 52%                           27.0 ps
ECN            +42.9 ps     +10.2 ps    49.78 mW   55.3%, within 56%                         31.1 ps
1 GHz          +33.8 ps     +10.6 ps    53.81 mW   53.9%, over 52%                           40.9 ps
compact        +47.7 ps     +8.8 ps     48.73 mW   58.1%, over 56% within half a point       29.8 ps
low-power      +40.7 ps     +7.8 ps     47.10 mW   57.9%, over at most 56.5%                 25.5 ps
ECC            +26.5 ps     +9.5 ps     60.55 mW   60.9%, over 56% within half a point       23.2 ps
=============  ===========  ==========  =========  ========================================  =========

The ten failures: six floorplan checks on utilization (pending), ``released-layouts`` (every layout changed since release 1.6, as expected), the 1 GHz grade's clock tree check, and ``source-change`` with its failing case. ``check-final-fails`` passed again, since the ECN layout at 55.3% lies outside 56% within half a point.

``source-change`` failed because the scheduler's declarations of the link's state moved ahead of the ports (commit 49c1154), so the low-power revision's three scheduler changes lay 11 lines further down than its list of changes said; commit 90d4c92 moves them, and both steps pass in the main build.

The ECC derivative came to 60.9%, where it stood at 60.4% in the run of commit 029c416 with placement keeping its repairs. Flow run util-6-ecc, the same settings with those repairs kept, gave 60.8%, so placement's setting is not what moved it, and it stays as for the other revisions.

The 1 GHz grade's tree
----------------------

The grade's clock tree check failed at 40.9 ps of skew at SS against its 36 ps. The registers spread from 257.1 to 290.3 ps, and the SRAM clock pins from 249.4 ps: the drop counter memory's write clock, driven by a copy of a leaf buffer that the tree's repair hangs on the built tree, came 7.7 ps ahead of the earliest register. With the chains in tree order the leaves moved, and that copy with them. The compact derivative, the low-power revision and the ECC derivative already place their SRAM clock leaves before the tree, so that the builder balances them with the registers; commit 1394c53 does the same for the grade. Flow run util-5-1ghz (main build): 21.1 ps at SS and 15.2 ps at FF, 9,994 um2 (53.8%). Its ECO, which times the reset arcs, left the worst setup end at +1.4 ps, and ``make reset-paths`` reads +4.9 ps from core_rst_n to rsp_valid at SS, the least of the configurations.

The grade's whole sign-off then ran on that layout in the main build at commit 1394c53 (``signoff run`` with ``--record``, then the project's checks of the clean run's steps): SIGNOFF PASS, 29 checks passed, with +34.5 ps of setup at 1,000 ps, +10.2 ps of hold and 53.53 mW; ``check-clock-tree``, ``scan-shift``, ``spare-reach`` (33.6 um), ``reset-paths``, ``handoff``, ``loop-paths`` and ``four-state`` passed, and ``check-final`` failed on utilization alone (53.8%). It ran on its own, after the clean run had ended.
