# Balingen-MMU

Balingen-MMU is the shared-buffer admission and queue manager of one 400G port group of a switch ASIC: four 100G egress ports with eight classes each, 32 queues in all. It admits or drops each packet descriptor that the ingress pipeline offers, links the admitted ones into per-queue lists in eight descriptor SRAM banks, schedules them out to egress by strict priority over deficit weighted round robin, frees them when egress releases their cells, and exchanges link credits with the port MAC for the lossless classes. It makes one admission and one dequeue in every cycle of core_clk at 900 MHz. The block is built flat in ASAP7, with ten SRAM macros, in three revisions that share one outline and one pin placement:

- the base revision (48,700 cells), whose masks make the first stepping;
- the metal-fix revision, the base revision's layout changed in metal alone, which clears an error counter on a configuration write and reports itself in BLOCK_ID;
- the ECN revision (50,200 cells), the final RTL drop, which adds ECN marking and takes the counter clear in its RTL.

Both layouts carry 17 islands of spare cells for later metal fixes, and BLOCK_ID's revision bits come from tie cells that a metal change can swap.

![Routed layout of the base revision](doc/layout_small.png)

## Targets and results

The three revisions were built from an empty build folder and signed off by `make signoff RELEASE=1` in a clean checkout of commit 78cabd3 (run record "Release 1.1"): each configuration ended in SIGNOFF PASS under the release bars, and all 25 steps passed in 120 minutes. Sign-off's figures below come from that run, and the project's own checks from `make check-final`, `check-clock-tree`, `scan-shift` and `loop-paths` on the same layouts, whose DEFs are identical to the release run's. The metal-fix revision's layout is the base revision's with 18 spare cells joined and 50 nets routed again, so most of its figures equal the base's.

| Target (specification) | Base | Metal fix | ECN | Where from |
| --- | --- | --- | --- | --- |
| core_clk 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +33.9 ps (func), +1,612 ps (shift) | +33.9 ps, +1,612 ps | +35.9 ps, +1,587 ps | sign-off, slack |
| hold at FF, 8 ps uncertainty | +8.6 ps (func and shift) | +8.6 ps | +9.0 ps | sign-off, slack |
| mac_clk 805.66 MHz, asynchronous; crossings bounded at one core period | met; 394 crossings through listed synchronizers and FIFOs | met; 394 | met; 394 | sign-off, slack and crossings |
| scan shift 100 MHz, mode shift with scan_en timed | met at every corner | met | met | sign-off, slack |
| port budgets: enqueue/response 445 ps, dequeue/release 500 ps, credits 680 ps | met; port skew 18.9 ps | met; 18.9 ps | met; 19.4 ps | sign-off, sdc and clocks |
| full scan in 12 chains | 13,481 scan flops: 11 chains of 1,200 or 1,201 on core_clk, 276 on mac_clk, all shifting; 34 spare flops off the chains | the base's chains | 13,978: 11 chains of 1,245 or 1,246, and 276 | `make scan-shift` |
| one outline and pin placement for all revisions | core 191.376 x 127.44 um, die 195.696 x 131.76 um (25,785 um2, goal at most 25,785) | the same; [frozen] base layers, pins, pin order and outline unchanged from the base's final DEF | the same; [frozen] pins, pin order and outline unchanged | sign-off, goals and frozen; `make handoff-pins` against release 1.0's pin table |
| a change in metal alone | | 0 cells added, moved or resized; 50 nets routed again | | sign-off, frozen |
| utilization 52% (base) and 56% (ECN), by the plan's definition | 52.0%, spares included; sign-off counts 63.4% | 52.0% | 53.8%; 64.8% | `make check-final`, sign-off |
| about 48,000 cells; ECN about 8% more | 48,739 cells at LOSSLESS_VCS = 2 | 48,600 (the patched RTL's synthesis) | 50,153, 2.9% more | sign-off, size |
| signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | the same | the same | sign-off, routing |
| static IR drop at most 2% per rail, macros at 4 and 1.5 mW | 1.19% (8.3 mV); power 48.1 mW, of it macros 35.1 mW | 1.19%; 48.1 mW | 1.20% (8.4 mV); 49.9 mW, of it macros 35.2 mW | sign-off, ir and power |
| SLVT at most 35% of cells | 3.6% | 3.6% | 4.9% | `tests/check_slvt_share.py` |
| enqueue request to response at most 5 cycles | 3 cycles | 3 cycles | 3 cycles | testbench workload, sign-off goals |
| one admission and one dequeue per cycle | 1,000 enqueues and 1,000 dequeues per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000, with marking on | testbench workload, sign-off goals |
| clock skew under 40 ps at SS (plan) | 33.2 ps over registers and SRAM clock pins; sign-off's skew 27.1 ps | 33.2 ps; 27.1 ps | 38.7 ps; 27.8 ps | `make check-clock-tree`, sign-off |
| testbench coverage 90%, mutants 26 of 30 and 14 of 20 in control logic | 99.3% of lines, 99.4% of branches; 28 of 30 mutants, 20 of 20 in control logic | 99.5%, 99.6%; 28 of 30, 20 of 20 | 99.5%, 99.6%; 28 of 30, 20 of 20 | sign-off, coverage and mutants |
| spare cells within reach of every register (plan) | 17 islands, 357 cells; farthest register 33.3 um (Manhattan) | 18 of them used | 17 islands; 33.2 um | `flow/spare_reach.py` |
| ECN mark outside both one-cycle loops | | | ramp path +37.6 ps, mark path +168.0 ps at SS; no ECN register reaches a loop register | `make REVISION=ecn loop-paths` |

## Status

All three revisions are signed off: in the release run of commit 78cabd3 each configuration ended in SIGNOFF PASS under the release bars, and the project's own checks, the hand-off views of every revision with their read-back, and the failing cases passed in the same run. Nothing is pending: the project has no signoff/pending or tb/pending file. The outline and every pin are the same in all revisions and equal release 1.0's, which the [frozen] tables and the hand-off's pin comparison against the committed release 1.0 pin table check.

Release 1.1 adds ECO readiness and the first metal fix. Both layouts carry spare-cell islands and revision bits that a metal change can set (plan, section ECO readiness). The metal-fix revision makes a configuration write to an error counter's address clear it and reads BLOCK_ID 0x0B1011, on the base revision's final layout by a scripted ECO stage that joins spare cells and moves wires only (run record "Metal fix"). Its RTL, model and testbench are the patches in `eco/metal_fix`; the ECN revision applies them before its own. The base RTL changed for release 1.1 only by the revision-bit wrappers, which keep BLOCK_ID at 0x0B1001.

Open, and weaknesses found:

- The SRAM macros have typical-only Liberty, derated 10%; every timing, power and IR figure that involves them is an estimate.
- Hold at FF has 8.6 ps (base and metal fix) and 9.0 ps (ECN) of margin at sign-off.
- The base revision's utilization is 52.0%, at the plan's 52% with 0.01 points to spare, and its clock tree's size moved by 44% between two nearly equal placements (run record "Spare islands and revision bits in the base layout"); a later change of the base RTL may have to look at the tree first.
- Two mutants survive in each revision: the E1 clock gate forced open during reset, which changes no output, and queue 15's blocked-bank test, which only changes when that queue is picked (run record "Surviving mutants"). No mutant of the default draw lands in the clear logic; of seven hand-made faults of the metal fix, six are caught, and a LOSSLESS_OVERRUNS clear one edge late is not, since the request right after a write can never be an overrun.
- The metal-fix bench does not count a counter up to 0xFFFF a second time after a clear, which would cost another 65,000 cycles.
- The ECN revision's marking profile awaits the lead customer's approval, as the requirements say; the ECN bench took 27.6 s of the sign-off's 40 s simulation budget.
- The hand-off's timing models and abstracts were read back only by the tool that wrote them, and reset assertion to deq_valid and crd_out_valid is timed by no check (run record "Hand-off views read back"). The model writer cannot put the block's 5% derate into the models' clock-to-output, combinational and clock tree arcs, only into their checks; the integration notes give the figure to add (run record "Derate in the hand-off timing models").
- No fix has used a spare flop yet, so the plan's rule for clocking one (design review M5) is not exercised by any run.
- The connection list's generator checks that each moved reset pin's gate feeds only its counter, that no counter is clocked through a clock gate and that the revision bit drives logic. All three are shown failing on bad copies of the base netlist by `make REVISION=metal_fix connections-fails`; the third case was added for release 1.2. The ECO stage's check of each moved pin's driver is shown failing by `make REVISION=metal_fix metal-eco-fails`.
- The duplicates tool lists the loading of the routed database, shared by the timing ECO and the metal-fix ECO stages, and in the generated connection list the repeated shape of each counter's lines; earlier pairs (argument parsers in the hand-off scripts, port-connection and queue-entry patterns) were not factored.

## Release history

| Release | Commit | What it holds |
| --- | --- | --- |
| 1.0 | 491bfe2 (records in 8ac9278) | the base and ECN revisions signed off in one outline and pin placement, with their hand-off views |
| 1.1 | 78cabd3 (records in the commits that follow it) | ECO readiness in both revisions (spare islands, revision bits), the metal-fix revision made in metal alone on the base layout, the ECN revision with the counter clear, hand-off of all three against release 1.0's pin table |

Each release builds from a clean checkout of its commit with `make signoff`; the project relies on no tag.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It lints the RTL, runs `signoff run signoff/balingen_mmu.toml --only lock,design,bench,coverage,mutants` on the base revision and `signoff run --only lock,design,bench` on the metal-fix and ECN revisions, builds the base layout through synthesis, floorplan and placement with the flow's own checks, proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design, and holds the placed design to the floorplan, scan, SLVT and four-state targets. Each step prints PASS or FAIL and the run ends with a count. In a fresh clone with an empty HOME it took 17.3 minutes on an otherwise idle machine (commit de7a458) and 21.5 minutes beside a whole sign-off run (commit 685b930), each time with 13 passed and 0 failed. The aim is 20 minutes.

| Target | What it does |
| --- | --- |
| `make lint` | RTL lint |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `gds` | the layout stages; each reruns only when the content of its inputs changes. The ECO stage writes the final layout, which the GDS, sign-off and hand-off read |
| `make REVISION=ecn ...` | the same for the ECN revision: make applies the patches in `eco/metal_fix` and then `eco/ecn` to a copy of the RTL, bench and model in `build/ecn/source` and builds into `build/ecn` |
| `make REVISION=metal_fix synth eco gds` | the metal-fix revision: synthesis of the patched sources in `build/metal_fix/source`, for equivalence, and the ECO stage on the base revision's final layout, which makes the connections of `eco/metal_fix/connections.tcl` and routes what they touched; `make REVISION=metal_fix connections` writes that list again from the base layout, `connections-fails` shows its generator stopping on bad netlists, and `metal-eco-fails` the stage stopping on a list that does not fit the layout |
| `make pictures` | the layout and congestion pictures of a revision |
| `make handoff` | the hand-off views of the base, metal-fix and ECN revisions (GDS, netlist, LEF, SPEF, pin table, and per mode and corner an SDC and a Liberty model), their read-back at a one-instance top, and the comparison of each revision's pin table with release 1.0's, committed as `handoff/pins_release_1.0.txt`; `make handoff-pins` compares the pin tables alone |
| `make loop-paths`, `check-clock-tree`, `scan-shift`, `four-state`, `equivalence` | the project's own checks, each with a `-fails` twin that shows it failing on a bad input |
| `make signoff` | builds the three revisions to GDS, ECO stages included, runs the whole sign-off of each, the project's own checks on each final layout and the hand-off; `RELEASE=1` applies the release bars |
| `make model` | the two Murphi protocol models (outside CI; installs the Debian package rumur) |

Every run uses eight threads, which `THREADS` in the tools' make include pins; another count is part of each stage's input hash and rebuilds everything. Results go to `build/`, which can be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
| --- | --- |
| [Balingen-MMU interface](doc/interface.rst) | ports, fields, registers, ECN marking and ordering rules: the specification that the testbench checks |
| [Balingen-MMU plan](doc/plan.rst) | units, pipeline, clocking, memories, floorplan, power, clock tree, test, ECO readiness, timing budgets and revisions, with their derivations |
| [Balingen-MMU design review](doc/design_review.rst) | the faults found in the plan, the ECN part and the ECO-readiness part, their fixes, and the test or run that covers each |
| [Balingen-MMU integration](doc/integration.rst) | for the level above: views, outline, pins, power, clocks, resets, scan, timing models and what differs between the revisions |
| [Protocol models](model/README.rst) | the descriptor-store and credit models |
| [Runs](runs/runs.csv) | the table of layout runs, and a record of each run that decided something |
