# Balingen-MMU

Balingen-MMU is the shared-buffer admission and queue manager of one 400G port group of a switch ASIC: four 100G egress ports with eight classes each, 32 queues in all. It admits or drops each packet descriptor that the ingress pipeline offers, links the admitted ones into per-queue lists in eight descriptor SRAM banks, schedules them out to egress by strict priority over deficit weighted round robin, frees them when egress releases their cells, and exchanges link credits with the port MAC for the lossless classes. It makes one admission and one dequeue in every cycle of core_clk at 900 MHz, or at 1 GHz in its faster speed grade. The block is built flat in ASAP7, with ten SRAM macros, in four configurations that share one outline and one pin placement, two more that share an outline of their own, and a derivative with eighteen macros that takes the first outline and pins again:

- the base revision (51,900 cells), whose masks make the first stepping;
- the metal-fix revision, the base revision's layout changed in metal alone, which clears an error counter on a configuration write and reports itself in BLOCK_ID;
- the ECN revision (53,300 cells), the final RTL drop, which adds ECN marking and takes the counter clear in its RTL;
- the 1 GHz speed grade (51,800 cells), the metal-fix revision's function laid out afresh on a mask set of its own with core_clk at 1.000 ns, which reports itself as design revision 3;
- the compact derivative (53,400 cells), the ECN revision's function at 900 MHz laid out afresh at 56% utilization in a die 3.2% smaller (192.672 x 129.6 um), with the same pins in the same order at new positions, which reports itself as design revision 4;
- the low-power revision (53,200 cells), the compact derivative's function, outline and pins with clock gates on 1,607 more registers and a clock tree of its own form, which takes the derivative's slot at 47.19 mW on the workload and reports itself as design revision 5;
- the ECC derivative (56,700 cells), the low-power revision's function with a SECDED code on every word of the descriptor store, each bank built from two fakeram7_256x34 macros, in release 1.0's outline and pins at 900 MHz, which corrects single-bit and detects double-bit errors, counts and reports them in three registers, and reports itself as design revision 6.

The base, ECN, 1 GHz, compact, low-power and ECC layouts carry 17 islands of spare cells for later metal fixes, and BLOCK_ID's revision bits come from tie cells that a metal change can swap.

![Routed layout of the base revision](doc/layout_small.png)

Every configuration's routed layout and its congestion at global route are in `doc/` (`layout*.png`, `congestion*.png`, from `make pictures`), drawn from the layouts of the clean-checkout run of commit 2b8ef8a.

## Targets and results

The figures below come from `make signoff RECORD=1` in a fresh clone of commit 2b8ef8a with an empty build folder and HOME, placed inside the workspace so that sign-off judged lock (19:21 to 21:39 UTC on 2026-12-25; run record "DWRR rounds kept for queues that can't be picked", step lines in `runs/dwrr_kept_rounds_steps.txt`). The commits after 2b8ef8a change records and documents, not the layouts. All seven configurations end in SIGNOFF PASS. The ECN revision meets its utilization; the six other configurations' project floorplan checks fail on it (pending, below). Rows that sign-off judges without a figure copied here (crossings, scan chains, outline and pins, metal-only change, routing layers, IR drop, port budgets) passed in every configuration; sign-off's own figures are in `runs/signoff.csv`.

| Target (specification) | Base | Metal fix | ECN | 1 GHz | Compact | Low-power | ECC | Where from |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core_clk 900 MHz (the grade 1 GHz) at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +51.5 ps | +51.4 ps | +42.1 ps | +36.2 ps at 1,000 ps | +39.0 ps | +50.2 ps | +23.0 ps | sign-off, slack |
| hold at FF, 8 ps uncertainty, the SRAM checks derated by 10% | +9.1 ps | +9.1 ps | +10.8 ps | +9.8 ps | +9.0 ps | +11.3 ps | +9.3 ps | sign-off, slack |
| utilization 52% (base) and 56% (final drop), by the plan's definition | 53.9%: **missed** (pending) | 53.9%: **missed** | 55.8% in the shared outline: met | 54.0%: **missed** | 58.0% in its own outline (held to 56% within half a point): **missed** | 58.5% (held to at most 56.5%): **missed** | 60.8% (56% within half a point): **missed** | `make check-final` |
| about 48,000 cells (sign-off allows 1.5 times it); ECN about 8% more | 51,877 synthesized | 51,887 | 53,265 | 51,844 | 53,416 | 53,205 | 56,746 | sign-off, size |
| power at TT on the workload, macros at 4 and 1.5 mW (low-power revision: at most 47.5 mW) | 48.02 mW | 48.03 mW | 50.14 mW | 53.61 mW | 49.11 mW | 47.19 mW | 60.29 mW | sign-off, power |
| SLVT at most 35% of cells | 6.8% | 6.8% | 7.2% | 7.0% | 5.6% | 6.5% | 6.5% | `tests/check_slvt_share.py`, run apart where `make check-final` stops at utilization |
| enqueue request to response at most 5 cycles; one admission and one dequeue per cycle | 3 cycles; 1,000 and 1,000 per 1,000 cycles | the same | the same | the same | the same | the same | the same | testbench workload, sign-off goals |
| clock skew under 40 ps at SS (plan; 36 ps for the grade) | 29.6 ps | 29.6 ps | 30.2 ps | 16.4 ps | 24.3 ps | 20.8 ps | 20.4 ps | `make check-clock-tree` |
| testbench coverage 90%, mutants 26 of 30 and 14 of 20 in control logic | mutants 27 of 30, 20 of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off, coverage and mutants |
| reset assertion to the cleared outputs (project check), least slack at SS | +10.9 ps | +10.8 ps | +12.0 ps | +10.4 ps | +15.7 ps | +16.4 ps | +25.1 ps | `make reset-paths` |
| spare cells within reach of every register (plan) | farthest 33.8 um | 33.8 um | 33.2 um | 33.5 um | 32.9 um | 32.7 um | 33.5 um | `flow/spare_reach.py` |

The low-power revision's power on the workload against the compact derivative's, by cell class, as measured before the one-step rounds (`make power-breakdown`: `runs/power_breakdown_lowpower.rst`, now rewritten by the clean-checkout run of commit 2b8ef8a, held the table's figures from that of commit 2a4cf9a, and `runs/power_breakdown_compact.rst` from the compact derivative's sign-off on commit 7fb96bf, an earlier layout of the derivative at 49.07 mW against the present one's 49.37 mW, which that run did not take apart; the macros' own 35.00 mW left out):

| Cell class | Compact: cells | mW | Low-power: cells | mW |
| --- | --- | --- | --- | --- |
| registers ungated | 3,850 | 4.668 | 2,092 | 2.712 |
| clock tree buffers and inverters | 1,487 | 3.773 | 1,644 | 3.397 |
| combinational cells | 36,059 | 2.330 | 36,056 | 2.377 |
| registers behind a gate | 10,139 | 1.739 | 11,914 | 1.939 |
| repair buffers | 4,205 | 1.161 | 4,068 | 1.109 |
| clock gates | 358 | 0.147 | 610 | 0.263 |
| hold buffers | 3,025 | 0.090 | 3,467 | 0.111 |
| switching at the macro pins | 10 | 0.158 | 10 | 0.154 |
| logic in all | | 14.066 | | 12.062 |

## Status

The ECN revision is signed off. The base revision, the metal fix, the 1 GHz grade, the compact derivative, the low-power revision and the ECC derivative end in SIGNOFF PASS but are not signed off: each misses its utilization (signoff/pending). They fill 53.9% (base and metal fix), 54.0% (1 GHz), 58.0% (compact), 58.5% (low-power) and 60.8% (ECC) against 52%, 56% within half a point and at most 56.5%, and what limits them is the scheduler's deficit unit, which holds a finish round and a deficit for each queue (run records "Utilization after the one-step rounds" and "DWRR rounds kept for queues that can't be picked"). No release has been made since release 1.6 (commit 19003d3), which stays the last.

The DWRR scheduler goes on in one-step rounds (plan, section Scheduler loop). A port's round waits a cycle for a queue that it can't pick yet only where that costs no dequeue, and a queue that a round passes keeps those rounds, so the shares hold at full load and one dequeue a cycle holds from the first edge after a stall (commit 3d0ea16). The fault cases `dwrr_full_load` and `dwrr_stall_rate`, and `dwrr_apart` without its former 16-edge allowance, fail on the RTL before that commit and pass in all seven configurations, with the fourteen other cases (`make fault-cases`). The metal fix's connection list is written from the present base layout (commit 2b8ef8a); the lists that earlier layouts took stay outside the build and CI (section Using the repository).

In the clean-checkout run of commit 2b8ef8a 85 of the 92 steps passed (`runs/dwrr_kept_rounds_steps.txt`). The seven failures are the six configurations' floorplan checks on utilization (pending) and `released-layouts`, since every layout has changed since release 1.6. CI (`.ci/run` with an empty HOME in a fresh clone of commit 2b8ef8a) passed all 20 steps in 19.4 minutes at the lowest scheduling priority beside that run.

Release 1.6 closes the ECC derivative's error paths by test (design review V1 to V5 and R1; run records "ECC derivative", section Error-path cases, and "Release 1.6"). Its bench gains cases for two uncorrected errors at one edge and an uncorrected pop beside a corrected one in a lower bank, ECC_INJECT written at the edge its word enters, a post and a link entering the armed bank at one edge, next-bank eligibility against a bank held at its write queue's mark from the ports, refused refills in the hold cycle and at a bank's mark, and, as `make ecc-saturation` apart from the bench's twelve runs, both counters through 0xFFFE to 0xFFFF and back to 0. A fault for each is planted in the derivative's sign-off, and all eight are caught; sign-off's mutants check now also catches queue 15's blocked-bank test (29 of 30). No case found a fault in the RTL, and no layout changed: `make signoff RELEASE=1` in a fresh clone of commit 19003d3 signed off all seven configurations in SIGNOFF PASS under the release bars, lock judged in the same run, in 113 minutes, with 90 of 91 steps passing, the one failure the derivative's utilization.

Release 1.5 adds the ECC derivative (plan and specification, sections ECC derivative; run records "ECC derivative" and "Release 1.5"). `make signoff RELEASE=1` in a fresh clone of commit 8b88c45 with an empty build folder and HOME built and signed off all seven configurations, each in SIGNOFF PASS under the release bars, in 113 minutes; 89 of 90 steps passed, the one failure being the ECC derivative's utilization (below), and the six released configurations' final DEFs are identical to release 1.4's (`make released-layouts`). The derivative is the low-power revision's function with a SECDED code on every word of the descriptor store (8 check bits over a descriptor word's 59, 5 over a link word's 11), each bank built from two fakeram7_256x34 macros, in release 1.0's outline with every pin, BLOCK_ID 0x0B1006. It corrects every single-bit and detects every double-bit error that the bench's ECC cases inject, counts and records them in ECC_CORRECTED, ECC_UNCORRECTED and ECC_ERROR_WHERE, and takes injection through ECC_INJECT at 0x340; with no error its ports equal the low-power revision's at every clock edge of the twelve runs (`make port-compare`). Its whole sign-off passed at 60.28 mW on the locked workload run (47.00 mW of it the macros as assumed), with +49.3 ps of setup and +9.9 ps of hold. Its utilization misses the plan's 56% within half a point at 58.3%, after three attempts; the item stands in signoff/pending. The plan's section was reviewed twice (design review X1 to X5 and Y1 to Y5).

Release 1.4 adds the low-power revision (plan, section Low-power revision; run records "Low-power revision" and "Release 1.4"). `make signoff RELEASE=1` in a fresh clone of commit af0df71 with an empty build folder and HOME built and signed off all six configurations, each in SIGNOFF PASS under the release bars, with all 78 steps passing in 175 minutes; the five released configurations' final DEFs are identical to release 1.3's (`make released-layouts`). The revision is the compact derivative's function, outline and pins with BLOCK_ID 0x0B1005 and 1,607 more registers behind 252 new clock gates, each enabled from registers with the reset in its enable and holding by its gate alone. Its whole sign-off passed at 47.16 mW on the locked workload run against the goal of 47.5 mW and the derivative's 48.95 mW, with +37.9 ps of setup and +7.6 ps of hold, in the derivative's outline at 56.1% and with its pins, pin order and outline frozen. Its ports equal the derivative's at every clock edge of the twelve bench runs (`make port-compare`), and `make source-change` names each of its 51 power changes with the breakdown line that calls for it. The plan's section was reviewed twice (design review L1 to L5 and P1 to P5).

Release 1.3 adds the compact derivative: the ECN revision's function at 900 MHz in an outline of its own drawn for 56% utilization, BLOCK_ID 0x0B1004 (plan, section Compact derivative). The outline was drawn first from the ECN revision's routed cell area and then again from the derivative's own (9,942 um2 in its first trial), to a core of 188.352 x 125.28 um and a die of 192.672 x 129.6 um, 3.2% smaller than the shared outline's. The routed layout fills it to 56.1% with no floorplan or placement fix: global routing left no edge short of tracks, and setup closed at +48.5 ps at SS. Every pin keeps release 1.0's edge, layer and order, at new positions that the derivative's own pin table holds. Its RTL is the ECN revision's with the revision constant changed, which `make source-change` shows, and its bench patch sets only the ECN model's BLOCK_ID. The plan's section was reviewed twice (design review C1 to C3 and D1 to D3). Every configuration's reset assertion paths to the outputs that a reset clears are now timed at SS and FF (`make reset-paths`; integration notes, section Reset assertion).

Release 1.2 adds the 1 GHz speed grade: the metal-fix revision's function on a mask set of its own, with core_clk at 1.000 ns and BLOCK_ID 0x0B1003 (plan, section 1 GHz speed grade; run record "1 GHz speed grade"). Timing the released base layout at 1,000 ps first left 903 endpoints under zero in every unit, worst -86.7 ps. Synthesis and repair at 1,000 ps, which choose each cell's Vt by slack, closed the grade with the RTL unchanged but for the revision field: +28.4 ps of setup at SS and 8.0% SLVT. Its RTL, model and bench are the metal fix's patches with `eco/1ghz` on top, and `make source-change` shows that the RTL differs from the metal fix's in the revision constant alone. The grade's plan section was reviewed twice (design review G1 to G4 and H1 to H3), and the connection list generator's revision-bit check now has its failing case.

Open, and weaknesses found:

- A port's DWRR round waits a cycle for a queue of the port that can't be picked yet (its next head being read, or its division ending beside other eligible queues) where that costs no dequeue, while another port requests without waiting or three or more picked words wait in the egress; the port then makes no request, so the grants are not in strict round-robin order over the ports in that cycle (interface, section Dequeue, Scheduling). Where the round does not wait, a queue that it passes keeps up to 2^(14 - m) rounds for a quantum of 2^m to 2^(m+1) - 1 bytes and takes them in later picks, and it may be picked once before its division ends, which its next finish round is charged with (plan, section Scheduler loop). By reasoning, not seen in any case, a queue that takes kept rounds in a window of picks at which both queues of a pair are eligible can exceed the interface's pairwise bound by up to those rounds, where packets come close to 16,383 bytes. Where first refills keep a queue's head away for long stretches and the round cannot wait, the queue loses the rounds beyond the kept ones: with a packet to each of ports 1 to 3 every 6 edges in `dwrr_full_load`'s input, class 3 took 57.4% to 66.4% of port 0's bytes against two thirds (run record "DWRR rounds kept for queues that can't be picked").
- Mutants on the present RTL (clean-checkout run of commit 2b8ef8a): in the base revision, the metal fix and the 1 GHz grade three of 30 survive, the deficit unit's fresh flag with its reset term inverted, the E1 clock gate forced open during reset and bit 11 of current_headroom's reset value stuck at 0, and none of 20 in control logic; in the ECN revision and the compact derivative two of 30 (the fresh flag and the E1 gate); in the low-power revision and the ECC derivative two of 30 and one of 20 (a lossless VC use gate's reset term inverted). The fresh flag held at 1 turns off the kept rounds, which the locked testbench does not need; it fails four fault cases (`dwrr_default`, `dwrr_busy`, `dwrr_slow_link` and `dwrr_full_load`, run on a copy of the RTL with that change). All pass the bars (85% and 70%); the other survivors have no new test.
- The fault cases (`tests/fault_cases`) judge most shares over one window, from the port's first pick to the pick that empties a queue, not every sub-window and not every pick's eligibility. `dwrr_subset` judges every window of picks at which both queues of its pair were eligible, but sees eligibility only from the ports: a queue counts as not eligible within three edges of its own last dequeue, which holds while the dequeues follow the picks by a fixed number of edges, as they do at deq_ready 1. It sends 600 steps of the issue's input, not 1,000, since one queue cannot be admitted 1,000 packets while the others hold shared descriptors. `dwrr_full_load` adds a light stream of packets to idle queues of port 1 to the full-load input, since without the first refills that it causes the RTL before the mend kept the shares in all its runs; like `dwrr_stall_rate` and `dwrr_apart`, it counts a queue's packets from the ports and asks for three or more, not for eligibility. The credit cases accept a mend that grants no credit at all, as this one does while egress holds the shared packets. The reset pulse case takes one placement of the pulse, and most cases stress port 0 alone. The stall case holds 20 packets a queue, not the report's 12, so that four are left when its check ends, and stalls deq_ready once, for 4 cycles. Their bench was written from the specification apart from the RTL, and its expected values come from the tasks that reported the faults.
- A queue with a quantum of 0 counts it as 1 byte and is served, but rarely: with PORT_LIMIT at 1 it waited up to 69,649 cycles in the zero-quantum case, as its 1 byte a round against the other queues' quanta gives. Rounds now go on in one step, so small quanta cost no idle cycle (600 dequeues in 600 cycles with quanta of 64 and 2,000-byte packets); several ports each needing rounds at once were not tested.
- Upstream totals wait while the shared packets hold more than 2,016 - R descriptors, and are not sent at all while R exceeds 2,016, on any port, since the descriptors kept back are counted for the whole block. The interface states both.
- Every layout pads hold with the kit's HB1xp67 to HB4xp67, which the platform bars with the other weak cells; sign-off passes them. Hold at FF has 9.0 ps (compact derivative) to 11.3 ps (low-power revision) at sign-off.
- The compact derivative's and the low-power revision's trees take their form from the leaf settings, which a small change of the netlist tipped once already.
- The ECC derivative fills its outline to 60.8% by the plan's definition (57.7% before the one-step rounds, 58.3% in release 1.6), against the plan's 56% within half a point, so `make REVISION=ecc check-final` fails on that item alone; the row stands in signoff/pending. The code logic is 572 um2 at synthesis where the plan's review had estimated 280 to 330 um2 (547 registers: check bits in the post and write queues, the refill's word and syndrome, hold flags, error and injection registers). Three attempts after the first trial (59.2%) did not reach it: one tap a channel row with synthesis for area (59.1%), and chains stitched in clock tree order, which removed 2,600 hold buffers (58.1%; 58.0% with the tree's SRAM leaves placed first). Since the one-step rounds, placement that keeps its repairs gave 60.8% (flow run util-6-ecc). No function, spare, scan or test logic was removed, and nothing was padded.
- The ECC bench now tests what the review of its error paths found untested (design review V1 to V5 and R1; run record "ECC derivative", section Error-path cases): an uncorrected refill against an uncorrected pop at one edge, a corrected low pop against an uncorrected high one, ECC_INJECT written at the edge its word enters, a post and a link entering the armed bank at one edge, next-bank eligibility against a bank held at its mark (from the ports), refused refills in the hold cycle and at a bank's mark, and both counters through 0xFFFE to 0xFFFF and back to 0 after a clear. Each has a fault planted in the derivative's sign-off, all eight caught. The saturation cases need 278,145 edges, so they run apart from the bench's twelve runs as `make ecc-saturation` (36 s), in CI and the release run but not in sign-off's bench check. Still untested: a refused return that carries its own flipped word, which the design's timing does not produce (the word leaves the write queue one edge before its first refill read); more than two errors at one edge (up to nine are possible). The cases that need an exact edge (two errors at one edge, a clear at an error's edge, V1) measure the edge in one run and repeat the same port sequence in the next, so they rest on the design's timing repeating. The refused refill's fault as first written (the check alone gated on the return's valid) changes no register and is planted with the check's clock gate too.
- Every revision's chains are joined again after the clock tree by a stage of the project's own (the ECC derivative's first, every revision's since commit 5571ed8). Its first version moved a buffer that the last flop shared with its functional loads and broke the netlist; the scan shift test passed on that layout, and only sign-off's equivalence and gate-level runs found it (run record "ECC derivative"). The fault is fixed; the project's own equivalence step in CI proves the placed netlist, before the tree, so only sign-off's equivalence judges the chains joined after it.
- `make reset-paths` printed a negative slack and passed until release 1.6's work: it now fails on a path over its bound, with a failing case. Every layout's ECO repairs the reset arcs, since the flow's own timing does not pass a synchronizer's clear; the tightest is the 1 GHz grade's core_rst_n to deq_valid, +10.4 ps at SS. The check lists enq_ready and rsp_valid twice, for the gate on the pin and for the synchronizer's clear, and both lines show the worse path.
- The port comparison of the ECC derivative runs the locked bench's twelve runs without its ECC cases, which follow the mac_reset run's own only with `+ecc` (sign-off takes twelve runs at most); with an injected error the ports are checked by the bench, not cycle for cycle. The 11 or 12 edges a run of the derivative's bench's closing reads of its two error counters, after the low-power revision's trace ends, are not compared; the bench's model checks both at 0.

- The low-power revision misses the plan's aim of 46.70 mW, which would keep the goal of 47.5 mW in the tree's larger form, by 0.49 mW (47.19 mW in the clean-checkout run of commit 2b8ef8a). Three attempts after the first trial did not reach it: downsizing at global route (no cell resized), two other leaf settings (more buffers), and gates on the error counters and limits, whose changed synthesis tipped the tree into its larger form and the routed area over 56.5% at 46.96 mW. The scheduler's deficits stood ungated under the loop rule then; since the one-step rounds every revision gates them, each on an enable taken from registers (a charge or the end of a division). The layout repeats exactly at eight threads, so its tree form is fixed, but a rebuild with another thread count or tool version can land in another form.
- One mutant of the control draw survives in logic that the low-power revision adds (a lossless VC use gate's reset term inverted); the synchronized reset lasts at least two edges and the gate's registered enable takes the reset after one, so no test at the ports can see it.
- The tree's cell count does not rank its power: the low-power revision's third trial had 1,586 tree cells and 3.54 mW of clock power against the final layout's 1,092 and 3.64 mW, and why the builder takes either form is not shown.
- The SRAM macros have typical-only Liberty, derated 10%; every timing, power and IR figure that involves them is an estimate. The grade's macro power (4.44 and 1.67 mW) is the specification's 900 MHz figure scaled to 1 GHz at the same energy per access.
- In release 1.1 the base's clock tree grew by 44% between two nearly equal placements. The plan (Clock tree of the grade) shows that the larger tree held every leaf at the builder's 37.5 ps slew aim, with smaller clusters and one more level; what tipped the builder into that form is not shown.
- The grade's setup margin is 34.5 ps at 1,000 ps, and the plan's RTL restructures for its loops (a register for each pair's lossless value, a carry-select statistics adder) were not needed, not made and not tested.
- The metal-fix bench does not count a counter up to 0xFFFF a second time after a clear, which would cost another 65,000 cycles. Of seven hand-made faults of the metal fix, six are caught, and a LOSSLESS_OVERRUNS clear one edge late is not, since the request right after a write can never be an overrun.
- The ECN revision's marking profile awaits the lead customer's approval, as the requirements say.
- The hand-off's timing models and abstracts were read back only by the tool that wrote them (run record "Hand-off views read back"). Reset assertion is timed by `make reset-paths`, not by sign-off or the models (integration notes, section Reset assertion, with the figures of the layouts of commit 2a4cf9a). The integration notes' other figures from the hand-off views (the models' arcs against sign-off's arrivals, port slacks at the level above) were measured on release 1.6's layouts and were not measured again, though `make handoff` wrote and read back every configuration's views in the run. The model writer cannot put the block's 5% derate into the models' clock-to-output, combinational and clock tree arcs, only into their checks; the integration notes give the figure to add (run record "Derate in the hand-off timing models").
- No fix has used a spare flop yet, so the plan's rule for clocking one (design review M5) is not exercised by any run.
- The compact derivative's plan counts the cells and nets that cross under the bank row from bounding boxes, an estimate; its ranked closure measures (channel widths, padding, a crossbar register stage) were not needed and were not tried. Its first outline's layout was not signed off with a record.
- The table of release 1.2's layouts takes the 1 GHz grade's sum from a rebuild of commit 622e8c9, not from the release 1.2 run's own build folder, which was not kept; the rebuild's final timing equals that run's.
- One helper that wrote code for an earlier job worked from a brief without the requirements' Style and Tools paragraphs; its files were read against those paragraphs before they landed.
- The duplicates tool lists, for the ECC derivative's additions so far, its model of the 256x34 half-bank against the locked model of the 256x64 bank (the same behaviour at another width; the locked file cannot be shared), the collection of the SRAM clock pins in the script that places their leaves before the tree against the tree's set-up script, the walk up a flop's clock path in the scan planner against the one in the tree's repair script, and the port lists of the model and the bank wrapper (same shape); none was factored.
- The duplicates tool lists, for this release's additions, the port declarations of the port trace module and of the idle power bench against the block's and the other benches' port lists (same shape, not factored, since each module must declare its ports); the cell-model reading that the idle power and scan shift tests shared was factored. It also lists the loading of one corner's Liberty, parasitics and constraints, shared by the reset-path timing and the hand-off's model writer, the loading of the routed database, shared by the timing ECO and the metal-fix ECO stages, the generated connection list's repeated lines, and the shape of the failure count at the end of the released-layout comparison, the source comparison and the scan shift test; earlier pairs (argument parsers in the hand-off scripts, port-connection and queue-entry patterns) were not factored.
- The duplicates tool lists, for this job's additions, a waiting loop of the stall case's probe against the single-queue case's (shape) and the metal fix's three connection lists (the present one and those of the two earlier layouts, all generated) against each other; none was factored.
- The duplicates tool lists, for the kept rounds' additions, `dwrr_full_load`'s set-up against `dwrr_busy`'s (the same full-load input, with the stream of packets to port 1 added) and the metal fix's five generated connection lists against each other; none was factored.
- The duplicates tool lists, for the one-step rounds' additions, the new fault cases' tasks against the older cases' (the slow-egress and subset runs share their set-up shape with `dwrr_cached` and the stall runs), the port declarations of the deficit unit against the admission unit's (shape), and the metal fix's four generated connection lists against each other; none was factored.
- The duplicates tool lists, for the mends' additions, runs within the fault cases' bench (its two clock generators, which differ in period and phase, and twelve more shape pairs, not factored) and its port declarations against the locked top's (a bench must declare the block's ports), and the metal fix's two connection lists, both generated, against each other and within themselves.

## Release history

| Release | Commit | What it holds |
| --- | --- | --- |
| 1.0 | 491bfe2 (records in 8ac9278) | the base and ECN revisions signed off in one outline and pin placement, with their hand-off views |
| 1.1 | 78cabd3 (records in the commits that follow it) | ECO readiness in both revisions (spare islands, revision bits), the metal-fix revision made in metal alone on the base layout, the ECN revision with the counter clear, hand-off of all three against release 1.0's pin table |
| 1.2 | 622e8c9 (records in the commits that follow it) | the 1 GHz speed grade (design revision 3) in the same outline and pins, signed off with its hand-off views; the three released layouts rebuilt identical to release 1.1's |
| 1.3 | ab4d163 (records in the commits that follow it) | the compact derivative (design revision 4) in an outline of its own at 56% utilization, signed off with its hand-off views and its own pin table; reset assertion paths timed on every configuration; the four released layouts rebuilt identical to release 1.2's |
| 1.4 | af0df71 (records in the commits that follow it) | the low-power revision (design revision 5) in the compact derivative's slot at 47.16 mW against 48.95 mW, signed off with its hand-off views; its ports equal the derivative's cycle for cycle; the five released layouts rebuilt identical to release 1.3's |
| 1.5 | 8b88c45 (records in the commits that follow it) | the ECC derivative (design revision 6) in release 1.0's outline and pins: a SECDED code on every descriptor word, two 256x34 macros a bank, signed off at 60.28 mW with its hand-off views; its ports equal the low-power revision's cycle for cycle without errors; its utilization (58.3% against 56%) pending; the six released layouts rebuilt identical to release 1.4's |
| 1.6 | 19003d3 (records in the commits that follow it) | the ECC derivative's error paths closed by test: cases for design review V1 to V5 and R1 in its bench and `make ecc-saturation`, eight faults planted in its sign-off and caught, the blocked-bank mutant caught; lock judged in the release run; all seven layouts rebuilt identical to release 1.5's |

Each release builds from a clean checkout of its commit with `make signoff`; the project relies on no tag. The mends of the faults found after release 1.6, the derated SRAM checks and the new layouts (commits 8e7c392 onward) are not released yet: their latest clean-checkout run, on commit 2b8ef8a with `RECORD=1`, ended in SIGNOFF PASS in all seven configurations with six utilization misses, and a run with `RELEASE=1` has not been made (section Status).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It lints the RTL, runs `signoff run signoff/balingen_mmu.toml --only lock,design,bench,coverage,mutants` on the base revision and `signoff run --only lock,design,bench` on the metal-fix and ECN revisions, the 1 GHz grade, the compact derivative, the low-power revision and the ECC derivative, compares the low-power revision's ports with the compact derivative's and the ECC derivative's with the low-power revision's at every clock edge, builds the base layout through synthesis, floorplan and placement with the flow's own checks, proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design, and holds the placed design to the floorplan, scan, SLVT and four-state targets. It also runs the seventeen fault cases on every configuration (`make fault-cases`). Each step prints PASS or FAIL and the run ends with a count. It has 20 steps. In a fresh clone of commit e2f5f52 with an empty HOME it passed all 20 in 12.7 minutes on an otherwise idle machine, of which the base revision's bench, coverage and mutants took 164 s, the fault cases 64 s and the port comparison 46 s; in a fresh clone of commit 2b8ef8a it passed all 20 in 19.4 minutes at the lowest scheduling priority beside the clean-checkout run of that commit. With the corrected locked testbench the base revision's coverage and mutants are measured again in CI (about 2.5 minutes more, from their times in the clean-checkout run), and in a fresh clone of commit 5571ed8 with an empty HOME it passed all 20 in 16.5 minutes beside the clean-checkout run of that commit, of which the base revision's bench, coverage and mutants took 168 s, the fault cases 74 s and the port comparison 80 s; in a fresh clone of commit 57ed53a with an empty HOME it passed all 20 in 13.4 minutes on an otherwise idle machine, of which the base revision's bench, coverage and mutants took 154 s, the fault cases 55 s and the port comparison 48 s. In a fresh clone of commit 7fe0126 with an empty HOME it passed all 20 in 11.7 minutes, beside nothing but document work, of which the fault cases took 50 s and the port comparison 53 s, with coverage and mutants not measured then. With the ECC derivative's saturation run (`make ecc-saturation`) it had 19 steps: in a fresh clone of commit 91fa4d8 with an empty HOME it passed all 19 in 9.7 minutes on an otherwise idle machine, right after the release 1.6 run, of which the ECC derivative's lock, design and bench took 29 s and its saturation run 30 s (run record "Release 1.6"). With the ECC derivative's step (its lock, design and bench) it had 18 steps. In a fresh clone of commit c8251c5 with an empty HOME it passed all 18 in 14.0 minutes at the lowest scheduling priority beside the release 1.5 run, of which the ECC derivative's step took 36 s and the port comparison of both pairs 38 s; the clone of commit 4ef2c74 before it failed the port comparison (run record "ECC derivative", section Port comparison in CI). Before that, with the low-power revision's steps (its lock, design and bench, and `make port-compare`) it has 17 steps. In a fresh clone of commit e5b7027 with an empty HOME it passed all 17 in 26.8 minutes at the lowest scheduling priority beside a whole sign-off of the revision, of which the revision's step took 53 s and the port comparison 67 s, and the base revision's bench, coverage and mutants 10.6 minutes. It was not timed on an idle machine. In a fresh clone of commit dbdb57c it passed the 15 steps of that time in 12.5 minutes on an otherwise idle machine. The aim is 20 minutes.

| Target | What it does |
| --- | --- |
| `make lint` | RTL lint |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `gds` | the layout stages; each reruns only when the content of its inputs changes. The ECO stage writes the final layout, which the GDS, sign-off and hand-off read |
| `make REVISION=ecn ...` | the same for the ECN revision: make applies the patches in `eco/metal_fix` and then `eco/ecn` to a copy of the RTL, bench and model in `build/ecn/source` and builds into `build/ecn` |
| `make REVISION=1ghz ...` | the 1 GHz grade: make applies the patches in `eco/metal_fix` and then `eco/1ghz` to a copy in `build/1ghz/source`, exports CORE_PERIOD_PS=1000, which the functional constraints take as core_clk's period, and builds into `build/1ghz` |
| `make REVISION=compact ...` | the compact derivative: make applies the patches in `eco/metal_fix`, `eco/ecn` and then `eco/compact` to a copy in `build/compact/source`, passes the derivative's core outline and a utilization target of 56% to the floorplan generator, and builds into `build/compact`; `make REVISION=compact bumps` writes its bump feed points for sign-off |
| `make REVISION=ecc ...` | the ECC derivative: make applies the patches in `eco/metal_fix`, `eco/ecn`, `eco/lowpower` and then `eco/ecc` to a copy in `build/ecc/source`, builds each bank from two fakeram7_256x34 macros facing across a channel with rows of its own, places the SRAM clock leaves before the tree, stitches the chains in clock tree order, and repairs the resets' assertion paths in its ECO; `make REVISION=ecc placed-ir` runs static IR on the placed database |
| `make REVISION=lowpower ...` | the low-power revision: make applies the patches in `eco/metal_fix`, `eco/ecn` and then `eco/lowpower` to a copy in `build/lowpower/source`, passes the compact derivative's outline and 56% to the floorplan generator and the revision's leaf settings to the clock tree, and builds into `build/lowpower`; its ECO pads hold ends under 8 ps. `REVISION=lowpower_baseline` lays the compact derivative's sources out with the same settings, the baseline that each power measure is judged against |
| `make REVISION=metal_fix synth eco gds` | the metal-fix revision: synthesis of the patched sources in `build/metal_fix/source`, for equivalence, and the ECO stage on the base revision's final layout, which makes the connections of `eco/metal_fix/connections.tcl` and routes what they touched; `make REVISION=metal_fix connections` writes that list again from the base layout, `connections-fails` shows its generator stopping on bad netlists, and `metal-eco-fails` the stage stopping on a list that does not fit the layout. The lists that earlier layouts took stay outside the build and CI: that of releases 1.1 to 1.6 in `eco/metal_fix/release_1_6/connections.tcl`, which runs as `eco/metal_fix/connections.tcl` at commit 19003d3 (release 1.6), that of the layouts with the four mended faults in `eco/metal_fix/fault_repair/connections.tcl`, which runs so at commit 8d45f48, that of the layouts after the stall's mend in `eco/metal_fix/stall_repair/connections.tcl`, which runs so at commit 933aa05, and that of the one-step rounds' layouts in `eco/metal_fix/one_step_rounds/connections.tcl`, which runs so at commit 5571ed8 |
| `make pictures` | the layout and congestion pictures of a revision |
| `make handoff` | the hand-off views of the base, metal-fix and ECN revisions, the 1 GHz grade, the compact derivative, the low-power revision and the ECC derivative (GDS, netlist, LEF, SPEF, pin table, and per mode and corner an SDC and a Liberty model), their read-back at a one-instance top, and the comparison of each revision's pin table with release 1.0's, committed as `handoff/pins_release_1.0.txt` (the derivative's and the low-power revision's by name, direction, edge, layer and order, and by position with the derivative's table `handoff/pins_compact.txt`); `make handoff-pins` compares the pin tables alone |
| `make loop-paths`, `reset-paths`, `check-clock-tree`, `scan-shift`, `four-state`, `equivalence` | the project's own checks, each with a `-fails` twin that shows it failing on a bad input |
| `make power-breakdown` | a configuration's whole sign-off taken apart (`flow/power_breakdown.py`): sign-off's power figures, power by cell class and unit, each clock gate's registers and enable duty on the workload, register groups by clocked and changing cycles, and the clock tree by level, written to `runs/power_breakdown_REVISION.rst`; `power-breakdown-fails` shows it stopping on a bad line and a missing figure |
| `make idle-power` | a final netlist's power with the clocks running and no traffic after reset, from a simulated window of 2,000 core cycles read at TT, with the macros at the specification's figures; `idle-power-fails` shows it failing on a window without clock edges and a missing window |
| `make port-compare` | runs every run of the locked testbench on the compact derivative's, the low-power revision's and the ECC derivative's sources with a port trace bound into balingen_mmu (`tests/port_trace`), four simulations at a time on one thread each, and compares the low-power revision's trace with the compact derivative's and the ECC derivative's with the low-power revision's, edge by edge; only rsp_data's BLOCK_ID value may differ, and a run that the testbench fails must fail alike, with the same first failure line, on every revision (`tests/port_trace/bench_verdicts.py`), and the ECC derivative's trace may run on by at most 24 edges past the reference's end, the edges of its bench's closing reads of the two error counters, which are not compared (the bench's model checks that both read 0). `port-compare-fails` shows it failing on a copy of the revision's RTL whose port round robin turns the other way, which the testbench alone passes, the ECC pair failing on 30 edges past the reference's end and on an unparsed one, and the verdicts failing where one revision passes a run that the others fail or has no verdict |
| `make workload-window` | holds the low-power revision's power window (sign-off's workload_ns) equal to the compact derivative's; `workload-window-fails` shows it failing against the 1 GHz grade's |
| `make period-listing` | a final layout's endpoints under zero at the core period in PERIOD_PS (1,000 ps by default), by group; `make group-paths` lists the worst setup and hold path of each group (loops, clock-gate enables, ports, crossings, bank crossbar, units) at global route or, with PATHS_AT=final, on the final layout; `make spare-reach` gives the farthest register from a spare island |
| `make released-layouts` | compares the final DEFs of the base, metal-fix and ECN revisions, the 1 GHz grade, the compact derivative and the low-power revision with release 1.4's, whose SHA-256 sums `runs/release_1_4_layouts.txt` holds, and the ECC derivative's with release 1.5's (`runs/release_1_5_layouts.txt`); `released-layouts-fails` shows it failing |
| `make fault-cases` | the directed cases of the four faults mended after release 1.6 (DWRR shares, a core reset pulse between two clock edges, lossless credit against the store, the charge rule), of the scheduling rules beside them, of four DWRR queues after a stall and after picks that came apart, of shares within a set of queues and at 15% deq_ready, of shares at full load and of the dequeue rate through stalls, on a revision's sources: seventeen runs of a bench of their own (`tests/fault_cases`), four at a time, each against the values that the specification gives (run records "Four faults mended in every configuration", "DWRR after a stall", "DWRR rounds in one step" and "DWRR rounds kept for queues that can't be picked") |
| `make ecc-saturation` | the ECC derivative's counter saturation cases (design review V5): one run of its bench in the simulator with `+test=ecc +ecc=saturate`, from the built sources as they stand; sign-off's faults check runs it on a copy with the counters' guard broken and sees it fail |
| `make signoff` | builds the three revisions, the 1 GHz grade, the compact derivative, the low-power revision and the ECC derivative to GDS, ECO stages included, runs the whole sign-off of each, the project's own checks on each final layout (reset assertion paths included) and the hand-off, takes the low-power revision's and the ECC derivative's power apart with their idle power, compares the released configurations' layouts with release 1.4's, and runs `make source-change`, which shows the grade's and the derivative's RTL to differ from the metal fix's and the ECN revision's in the revision constant alone, and the low-power revision's in the constant and the power changes that `eco/lowpower/source_changes.txt` names with their reasons; `RELEASE=1` applies the release bars |
| `make model` | the two Murphi protocol models (outside CI; installs the Debian package rumur) |

Every run uses eight threads, which `THREADS` in the tools' make include pins; another count is part of each stage's input hash and rebuilds everything. Results go to `build/`, which can be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
| --- | --- |
| [Balingen-MMU interface](doc/interface.rst) | ports, fields, registers, ECN marking and ordering rules: the specification that the testbench checks |
| [Balingen-MMU plan](doc/plan.rst) | units, pipeline, clocking, memories, floorplan, power, clock tree, test, ECO readiness, timing budgets and revisions, with their derivations |
| [Balingen-MMU design review](doc/design_review.rst) | the faults found in the plan and in each later part of it (ECN, ECO readiness, the 1 GHz grade, the compact derivative, the low-power revision, the ECC derivative), their fixes, and the test or run that covers each |
| [Balingen-MMU integration](doc/integration.rst) | for the level above: views, outline, pins, power, clocks, resets, scan, timing models and what differs between the revisions |
| [Protocol models](model/README.rst) | the descriptor-store and credit models |
| [Runs](runs/runs.csv) | the table of layout runs, and a record of each run that decided something |
