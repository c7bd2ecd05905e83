Fast-corner arcs of the RVT XOR2 and XNOR2 cells
================================================

From the clock tree on, the layout flow times Balingen-MMU at two corners: setup at SS and hold
at FF. Every one of those stages warned (STA-1122) that four cells of the kit's RVT SIMPLE
library at FF (XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2) had an A-to-Y timing group that the linked
cell lacks, and that the group was skipped.

Cause
-----

For the fast corner the platform names ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``. In the
kit that file is a symbolic link to ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, a later
characterization from April 2025. The SS and TT files of the same library are from November 2021,
as are the LVT and SLVT files at FF. The timing groups of the two versions differ only in the XOR2,
XNOR2 (x1, x2, xp5) and HAxp5 RVT cells. In the 2021 files, each input of these cells has two conditional arcs, one
positive-unate and one negative-unate, depending on the other input. The 2025 file adds an
unconditional non-unate arc per input, whose tables repeat one of the conditional ones. Every
other AO, OA, INVBUF, SEQ and SIMPLE file has the same timing groups at SS and FF, at all three Vt.

The flow reads the slow corner first, so cells link from the SS file and each XOR2 has four arcs.
At the fast corner the timer matched those four to the FF file's conditional groups and timed them
with FF tables. On a two-cell test netlist, for example, XOR2x1 took 11.4 ps from A rising to Y
falling, which is the FF value, not the SS value of 20.5 ps. The FF file's two unconditional
groups, one for A and one for B, were dropped (the warning names only A). Sign-off times each
corner in a run of its own. It reads only that corner's files, under the same file names, so its
FF cells have all six arcs. Through the extra arc, either input edge reaches either output edge
with the faster table:

========================================  ===================  ===========
Arc (20 ps input slew, 2 fF load)         Flow, fast corner    Sign-off FF
========================================  ===================  ===========
XOR2x1, A fall to Y fall                  21.8 ps              11.4 ps
XOR2x1, A rise to Y rise                  20.3 ps              14.7 ps
XNOR2x2, A rise to Y fall                 29.2 ps              23.6 ps
========================================  ===================  ===========

The flow's hold repair therefore saw minimum delays through these cells as up to about 10 ps later
than sign-off sees them, which is optimistic. On the base layout this made no difference.
Timed with the extra arcs, 50 of its 268 RVT XOR2 and XNOR2 instances lose up to 5.9 ps of hold
slack at FF. The smallest hold slack through any of them is 49.0 ps, though, and no endpoint with
less than 60 ps of slack changes.

Fix
---

The flow now links these cells from a copy of the SS file that also has the unconditional arcs.
The copy is written into the flow's build folder (``liberty/`` under it) by
``flow/link_liberty.py``. For each cell, the script compares the timing groups of the two files,
and adds to the SS cell every group that the FF cell has and the SS cell lacks. For each delay and
transition table, the added group takes the smaller of the cell's two conditional SS tables at each
point. The script fails if a missing group is conditional or not combinational, or if the two
tables differ in template or index. It also fails if any group is still missing after the copy is
written. On a copy of the FF file with a ``when`` added to one of these groups, it stopped with
exit code 1 and this message::

  link_liberty: FAIL XOR2x1_ASAP7_75t_R/A->Y combinational non_unate when B: only an unconditional
    combinational arc over conditional ones can be added

``SLOW_LIB_FILES`` in ``flow/layout.mk`` names the copy in place of the kit's file.
``FAST_LIB_FILES`` is unchanged, because it is already the file that sign-off reads. On the test
netlist, the fast corner then gives sign-off's FF delay for all 16 input and output edge pairs.
Because every added table is at most the conditional ones, the maximum delays at SS stay as they
were. On both layouts below, every endpoint with less than 60 ps of setup slack at SS keeps the
same slack with either file. Minimum delays at SS through these cells come out earlier, so hold
at SS is now timed more pessimistically than sign-off times it. On the base layout, hold slack at
SS through these cells drops by up to 17.3 ps, and the smallest such slack is 112 ps.

For the run below, the copy was written before make was started, with::

  python3 flow/link_liberty.py --link $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    --corner $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz \
    --out /var/cache/balingen_mmu/h_fast/flow/liberty/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib

It added 14 groups, two each to XOR2x1, XOR2x2, XOR2xp5, XNOR2x1, XNOR2x2, XNOR2xp5 and HAxp5.

Rebuild
-------

The base revision was rebuilt from synthesis to the final report with
``make BUILD=/var/cache/balingen_mmu/h_fast final`` on eight threads. It took 4 minutes 33 seconds.
Its synthesized netlist and placed timing report are the same as those of the earlier build, so
the two runs differ from the clock tree on. No stage log of the new run has an STA-1122 warning.
Before repair at the clock tree stage, both runs give the same line::

  fast  hold   WNS    -18.3 ps  TNS     -703.8 ps  failing 181

The final report of the new run (``6_final_timing.rpt``)::

  slow  setup  WNS     37.8 ps  TNS        0.0 ps  failing 0
  slow  hold   WNS     22.8 ps  TNS        0.0 ps  failing 0
  fast  setup  WNS    348.8 ps  TNS        0.0 ps  failing 0
  fast  hold   WNS      6.2 ps  TNS        0.0 ps  failing 0

The sign-off timing checks alone (``signoff run signoff/balingen_mmu.toml --only timing`` on the
new run's ``6_final``, 34 minutes) passed all eight: electrical, parasitics, slack, corners,
exceptions, clocks, constrained and sdc. Their worst hold at FF is 5.5 ps, from ``crd_in_data[25]``
to ``u_credit.u_mac.in_data[16]``, in both modes.

====================================================  =====================  ===========================
Figure                                                Before: final-5        After: fast-arcs
                                                      (``build/``)           (``/var/cache/balingen_mmu/h_fast``)
====================================================  =====================  ===========================
STA-1122 warnings in each stage from the tree on      4                      0
Hold at FF before repair at the tree, WNS / TNS       -18.3 / -703.8 ps      -18.3 / -703.8 ps
Endpoints under the hold margin, repair at the tree   1,350                  1,357
Hold buffers inserted, repair at the tree             1,705                  1,705
Hold at FF after repair at the tree, WNS / TNS        +9.4 / 0 ps            +10.0 / 0 ps
Setup at SS after repair at the tree, WNS             +29.1 ps               +27.6 ps
Endpoints under the hold margin, global route         237                    299
Hold buffers inserted, global route                   1,364                  1,436
Hold at FF after global route, WNS / TNS              +10.5 / 0 ps           +10.5 / 0 ps
Final hold at FF (extracted), WNS / TNS               +8.1 / 0 ps            +6.2 / 0 ps
Final setup at SS (extracted), WNS / TNS              +38.1 / 0 ps           +37.8 / 0 ps
Cells / cell area after the final stage               60,792 / 9,597 um2     60,862 / 9,601 um2
Sign-off hold at FF, worst of both modes              +8.7 ps                +5.5 ps
Sign-off setup at SS, functional mode                 +45.1 ps               +46.0 ps
====================================================  =====================  ===========================

The sign-off figures before are those of *Sign-off on the frozen outline*, on the same layout as
final-5. The smaller hold slack at FF after the fix is not on a path through these cells. In both runs the
worst final hold path runs from a ``crd_in_data`` input to ``u_credit.u_mac.in_data``, with no
XOR2 or XNOR2 on it. The changed minimum delays altered the choices of the setup repair at the
clock tree stage (12,638 cells resized, against 12,636), and the two runs diverged from there. Each
final layout has the same slack at every endpoint under 60 ps, whichever SS file it is timed with.

Not checked
-----------

Each flow was run once, so run-to-run spread in the hold figures is unknown. The routed ECO
stage, the GDS and the rest of sign-off were not run on the new layout. Sign-off ran on
``6_final`` directly, with the macros' views and synthesized netlist from ``build/``. That netlist
is identical to the new run's. The flow does not time the TT corner. At TT, sign-off reads the 2021
file, with four arcs per cell, and its hold there is +10.8 ps. The added tables at SS are a bound
taken from the kit's own tables, not characterized data. They can only make SS hold more
pessimistic, and SS hold was not compared with sign-off's per endpoint.
