# Balingen-MMU

Balingen-MMU is the shared-buffer admission and queue manager of one 400G port group of a switch ASIC: four 100G egress ports with eight classes each, 32 queues in all. It admits or drops each packet descriptor that the ingress pipeline offers, links the admitted ones into per-queue lists in eight descriptor SRAM banks, schedules them out to egress by strict priority over deficit weighted round robin, frees them when egress releases their cells, and exchanges link credits with the port MAC for the lossless classes. It makes one admission and one dequeue in every cycle of core_clk at 900 MHz. The block is built flat in ASAP7: 48,800 cells after synthesis and ten SRAM macros.

![Routed layout of the base revision on the frozen outline](doc/layout_small.png)

## Targets and results

Figures come from commit 0f1ebf6: the whole sign-off run (run record "Sign-off on the frozen outline"), the flow's own reports of that layout, and the project's checks named in the last column.

| Target (specification) | Measured | Where from |
| --- | --- | --- |
| core_clk 900 MHz at SS, 0.63 V, 100 C, 5% OCV, 33 ps setup uncertainty | setup slack +45.1 ps (func), +1,640 ps (shift) | sign-off, slack |
| hold at FF, 8 ps uncertainty | hold slack +8.7 ps (func and shift, FF) | sign-off, slack |
| mac_clk 805.66 MHz, asynchronous; crossings bounded at one core period | met; 394 crossings through listed synchronizers and FIFOs | sign-off, slack and crossings |
| scan shift 100 MHz, mode shift with scan_en timed | met in shift mode at every corner | sign-off, slack |
| port budgets: enqueue/response 445 ps, dequeue/release 500 ps, credits 680 ps | met; registers at the ports within 19.6 ps of the mean clock arrival | sign-off, sdc and clocks |
| full scan in 12 chains | 13,481 scan flops: 11 chains of 1,200 or 1,201 on core_clk, 276 on mac_clk, all shifting | `make scan-shift` |
| clock gating throughout | 331 clock gates | final netlist |
| outline about 3:2 at 52% utilization (base) | core 191.376 x 127.44 um, die 195.696 x 131.76 um; 51.7% by the plan's definition, 63.2% as sign-off counts it | `tests/check_floorplan.py`, sign-off |
| signals on M1 to M7, M8 and M9 for power | signals on M2 to M7 | sign-off, routing |
| static IR drop at most 2% per rail, macros at 4 and 1.5 mW | 1.21% (8.5 mV); macros counted at 35.1 mW | sign-off, ir and power |
| SLVT at most 35% of cells | 5.5% | `tests/check_slvt_share.py` |
| enqueue request to response at most 5 cycles | 3 cycles | testbench workload, sign-off goals |
| one admission and one dequeue per cycle | 1,000 enqueues and 1,000 dequeues per 1,000 cycles | testbench workload, sign-off goals |
| clock skew under 40 ps at SS (plan) | 37.9 ps over registers and SRAM clock pins; sign-off's skew 28.3 ps | `make check-clock-tree`, sign-off |
| about 48,000 cells at LOSSLESS_VCS in 2 to 6 | 48,818 cells at LOSSLESS_VCS = 2 | synthesis, sign-off size |
| testbench coverage 90%, mutants 26 of 30 | 99.3% of lines and branches; 27 of 30 mutants, 20 of 20 in control logic | sign-off, coverage and mutants |

## Status

The base revision is signed off: one whole `signoff run` on commit 0f1ebf6 ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and the project's own checks above pass on the same layout. The RTL is frozen at commit af998eb, and the outline at 191.376 x 127.44 um of core. No sign-off check is pending; signoff/pending lists one of the project's own open items, the ECN revision.

Open:

- The ECN revision (the final RTL drop) is not written yet. The plan reserves its descriptor and dequeue bits and its outline room (55.8% expected).
- `make handoff` writes the GDS, netlist, LEF abstract, SS and FF Liberty views, SPEF and SDC of the base revision. While writing the Liberty views the timing model writer warned that exceptions given with -to or -through are left out of the models; which arcs that touches was not analysed, and the views were not yet read back at a top level.
- The SRAM macros have typical-only Liberty, derated 10%; every timing, power and IR figure that involves them is an estimate.
- Three mutants survive; two change nothing at the ports, and one only changes when a refill read is retried.
- Hold at FF has 8.7 ps of margin, and the flow's fast-corner library skips the XOR2/XNOR2 arcs of one RVT file (STA-1122); sign-off's own hold check passed.
- CI took 14.5 to 19 minutes in fresh clones on this machine, close to its 20-minute aim.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It lints the RTL, runs `signoff run signoff/balingen_mmu.toml --only lock,design,bench,coverage,mutants`, builds the layout through synthesis, floorplan and placement with the flow's own checks, proves the placed netlist equal to the RTL, runs `signoff run --early` on the placed design, and holds the placed design to the floorplan, scan, SLVT and four-state targets. Each step prints PASS or FAIL and the run ends with a count. Two runs in fresh clones took 19 and 14.5 minutes on this machine.

| Target | What it does |
| --- | --- |
| `make lint` | RTL lint |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the layout stages; each reruns only when the content of its inputs changes |
| `make eco` | the scripted ECO on the routed database |
| `make pictures` | the layout and congestion pictures |
| `make handoff` | the hand-off views in build/handoff: GDS, netlist, LEF, Liberty at SS and FF, SPEF, SDC |
| `make loop-paths`, `check-clock-tree`, `scan-shift`, `four-state`, `equivalence` | the project's own checks, each with a `-fails` twin that shows it failing on a bad input |
| `make signoff` | rebuilds every stage to GDS, runs the whole sign-off and the project's own checks on the final layout |
| `make model` | the two Murphi protocol models (outside CI; installs the Debian package rumur) |

Every run uses eight threads, which `THREADS` in the tools' make include pins; another count is part of each stage's input hash and rebuilds everything. Results go to `build/`, which can be a link to a folder outside the checkout.

The project needs the installed `signoff` command, which is its sign-off. The synthesis, layout, simulation and equivalence tools, their versions and which step each one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
| --- | --- |
| [Balingen-MMU interface](doc/interface.rst) | ports, fields, registers and ordering rules: the specification that the testbench checks |
| [Balingen-MMU plan](doc/plan.rst) | units, pipeline, clocking, memories, floorplan, power, clock tree, test and timing budgets, with their derivations |
| [Balingen-MMU design review](doc/design_review.rst) | the faults found in the plan, their fixes, and the test or run that covers each |
| [Protocol models](model/README.rst) | the descriptor-store and credit models |
| [Runs](runs/runs.csv) | the table of layout runs, and a record of each run that decided something |
