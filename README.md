# Balingen-MMU

Balingen-MMU is the shared-buffer admission and queue manager of one 400G port group of a switch ASIC: four 100G egress ports with eight classes each, 32 queues in all. It admits or drops each packet descriptor that the ingress pipeline offers, links the admitted ones into per-queue lists in eight descriptor SRAM banks, schedules them out to egress by strict priority over deficit weighted round robin, frees them when egress releases their cells, and exchanges link credits with the port MAC for the lossless classes. It makes one admission and one dequeue in every cycle of core_clk at 900 MHz. The block is built flat in ASAP7, with ten SRAM macros, in two revisions that share one outline and one pin placement: the base revision (48,600 cells), which goes to the first stepping, and the ECN revision (50,500 cells), the final RTL drop, which adds ECN marking.

![Routed layout of the base revision](doc/layout_small.png)

## Targets and results

Both revisions were built from an empty build folder and signed off by `make signoff RELEASE=1` on commit 491bfe2, which the tag v1.0 marks (run record "Sign-off of both revisions"). Sign-off's figures come from that run's `signoff run --release` of each configuration, and the project's own checks from the same run's steps on the same layouts.

| Target (specification) | Base revision | ECN revision | Where from |
| --- | --- | --- | --- |
| core_clk 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +35.5 ps (func), +1,585 ps (shift) | +37.6 ps (func), +1,615 ps (shift) | sign-off, slack |
| hold at FF, 8 ps uncertainty | +8.6 ps (func and shift) | +7.7 ps (func and shift) | sign-off, slack |
| mac_clk 805.66 MHz, asynchronous; crossings bounded at one core period | met; 394 crossings through listed synchronizers and FIFOs | met; 394 crossings | sign-off, slack and crossings |
| scan shift 100 MHz, mode shift with scan_en timed | met at every corner | met at every corner | sign-off, slack |
| port budgets: enqueue/response 445 ps, dequeue/release 500 ps, credits 680 ps | met; port registers within 11.9 ps of the mean clock arrival | met; within 13.0 ps | sign-off, sdc and clocks |
| full scan in 12 chains | 13,481 scan flops: 11 chains of 1,200 or 1,201 on core_clk, 276 on mac_clk, all shifting | 13,977: 11 chains of 1,245 or 1,246, and 276 | `make scan-shift` |
| one outline and pin placement for both revisions | core 191.376 x 127.44 um, die 195.696 x 131.76 um (25,785 um2, goal at most 25,785) | the same; [frozen] pins, pin order and outline unchanged from the base's final DEF | sign-off, goals and frozen; `make handoff-pins` |
| utilization 52% (base) and 56% (ECN), by the plan's definition | 51.5%; sign-off counts 63.1% | 53.5%; sign-off counts 64.6% | `make check-final`, sign-off |
| about 48,000 cells; ECN about 8% more | 48,614 cells at LOSSLESS_VCS = 2 | 50,488 cells, 3.9% more (the plan's size corrected from 8%) | sign-off, size |
| signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | the same | sign-off, routing |
| static IR drop at most 2% per rail, macros at 4 and 1.5 mW | 1.17% (8.2 mV); power 48.0 mW, of it macros 35.1 mW | 1.18% (8.3 mV); 49.1 mW, of it macros 35.2 mW | sign-off, ir and power |
| SLVT at most 35% of cells | 5.3% | 6.1% | `tests/check_slvt_share.py` |
| enqueue request to response at most 5 cycles | 3 cycles | 3 cycles | testbench workload, sign-off goals |
| one admission and one dequeue per cycle | 1,000 enqueues and 1,000 dequeues per 1,000 cycles | 1,000 and 1,000, with marking on | testbench workload, sign-off goals |
| clock skew under 40 ps at SS (plan) | 25.5 ps over registers and SRAM clock pins; sign-off's skew 19.1 ps | 23.8 ps; sign-off's 20.6 ps | `make check-clock-tree`, sign-off |
| testbench coverage 90%, mutants 26 of 30 and 14 of 20 in control logic | 99.3% of lines and branches; 28 of 30 mutants, 20 of 20 in control logic | 99.5% of lines, 99.6% of branches; 28 of 30, 20 of 20 | sign-off, coverage and mutants |
| ECN mark outside both one-cycle loops | | ramp path +33.5 ps, mark path +164.5 ps at SS; no ECN register reaches a loop register | `make REVISION=ecn loop-paths` |

## Status

Both revisions are signed off: in the release run each configuration ended in SIGNOFF PASS under the release bars, and the project's own checks, the hand-off views of both revisions and their read-back passed in the same run. Nothing is pending: the project has no signoff/pending or tb/pending file. The outline and every pin are the same in both revisions, which the ECN configuration's [frozen] table and the hand-off's pin comparison check.

The RTL was frozen at commit af998eb, with one change after the freeze: a testbench case found that the descriptor store's post queue could overflow, and lose a descriptor, when one bank's write queue is held at its high-water mark under full-rate enqueues. The stall is now set one entry earlier (commit d6b43c5, run record "Surviving mutants"). The ECN revision is the patches in `eco/ecn` on top of the base RTL, testbench and model.

Open, and weaknesses found:

- The SRAM macros have typical-only Liberty, derated 10%; every timing, power and IR figure that involves them is an estimate.
- Hold at FF has 8.6 ps (base) and 7.7 ps (ECN) of margin at sign-off.
- Two mutants survive in each revision: the E1 clock gate forced open during reset, which changes no output, and queue 15's blocked-bank test, which only changes when that queue is picked. The run record "Surviving mutants" gives the reasoning and the side-by-side runs.
- The ECN revision's marking profile (thresholds, slope and its 1/256 resolution) awaits the lead customer's approval, as the requirements say; the ECN bench took 32 s of the sign-off's 40 s simulation budget in the release run, and more on a loaded machine.
- The hand-off's timing models and abstract were read back only by the tool that wrote them, and reset assertion to deq_valid and crd_out_valid is timed by no check (run record "Hand-off views read back"). The model writer cannot put the block's 5% derate into the models' clock-to-output, combinational and clock tree arcs, only into their checks; the integration notes give the integrator the figure to add (run record "Derate in the hand-off timing models").
- The duplicates tool lists one pair of argument-parser blocks in the hand-off scripts, and earlier repeated port-connection and queue-entry patterns that were not factored.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It lints the RTL, runs `signoff run signoff/balingen_mmu.toml --only lock,design,bench,coverage,mutants` on the base revision and `signoff run signoff/balingen_mmu_ecn.toml --only lock,design,bench` on the ECN revision, builds the base layout through synthesis, floorplan and placement with the flow's own checks, proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design, and holds the placed design to the floorplan, scan, SLVT and four-state targets. Each step prints PASS or FAIL and the run ends with a count. In a fresh clone with an empty HOME it took 16.1 minutes on an otherwise idle machine and 27.8 minutes beside a whole sign-off run, each time 12 passed and 0 failed; the aim is 20 minutes.

| Target | What it does |
| --- | --- |
| `make lint` | RTL lint |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco`, `gds` | the layout stages; each reruns only when the content of its inputs changes. The ECO stage writes the final layout, which the GDS, sign-off and hand-off read |
| `make REVISION=ecn ...` | the same for the ECN revision: make applies the patches in `eco/ecn` to a copy of the RTL, bench and model in `build/ecn/source` and builds into `build/ecn` |
| `make pictures` | the layout and congestion pictures of a revision |
| `make handoff` | the hand-off views of the base, metal-fix and ECN revisions (GDS, netlist, LEF, SPEF, pin table, and per mode and corner an SDC and a Liberty model), their read-back at a one-instance top, and the comparison of each revision's pin table with release 1.0's, committed as `handoff/pins_release_1.0.txt`; `make handoff-pins` compares the pin tables alone |
| `make loop-paths`, `check-clock-tree`, `scan-shift`, `four-state`, `equivalence` | the project's own checks, each with a `-fails` twin that shows it failing on a bad input |
| `make signoff` | builds both revisions to GDS, ECO stages included, runs the whole sign-off of each, the project's own checks on each final layout and the hand-off; `RELEASE=1` applies the release bars |
| `make model` | the two Murphi protocol models (outside CI; installs the Debian package rumur) |

Every run uses eight threads, which `THREADS` in the tools' make include pins; another count is part of each stage's input hash and rebuilds everything. Results go to `build/`, which can be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
| --- | --- |
| [Balingen-MMU interface](doc/interface.rst) | ports, fields, registers, ECN marking and ordering rules: the specification that the testbench checks |
| [Balingen-MMU plan](doc/plan.rst) | units, pipeline, clocking, memories, floorplan, power, clock tree, test, timing budgets and revisions, with their derivations |
| [Balingen-MMU design review](doc/design_review.rst) | the faults found in the plan and in the ECN part, their fixes, and the test or run that covers each |
| [Balingen-MMU integration](doc/integration.rst) | for the level above: views, outline, pins, power, clocks, resets, scan, timing models and what differs between the revisions |
| [Protocol models](model/README.rst) | the descriptor-store and credit models |
| [Runs](runs/runs.csv) | the table of layout runs, and a record of each run that decided something |
