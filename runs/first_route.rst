First routed pass
=================

The placed database of commit 3567288 (48,516 cells after synthesis) was
taken to GDS for the first time, with ``make cts grt route final gds eco``,
on eight threads. The tree, routing and final stages read ``flow/layout.mk``,
which adds the slow (SS) and fast (FF) corners, both with the macros' typical
Liberty, to the placement's settings. Signals route on M2 to M7. The figures
below are those of run 3 (rows cts-3 to final-3 of the run table), whose flow
is the one kept. Runs 1 and 2 (cts-2 to final-1, and final-2) differed from it
only in the clock tree stage, as described in *Clock tree and SRAM clock
leaves* and below. Run 4 is the same flow on a later RTL.

Figures by stage
----------------

Setup is read at SS and hold at FF, each with the constraints' 5% derates and
uncertainty. The clock tree and global route stages time on estimates, the
final stage on extracted wires, with the SPEF read into each corner on its own.

==============================  ==========  ==========  ==========  ==========
Figure                          cts         grt         route       final
==============================  ==========  ==========  ==========  ==========
Setup WNS at SS (ps)            +33.5       +17.4                   +23.5
Setup TNS at SS (ps)            0           0                       0
Hold WNS at SS (ps)             +21.6       +28.9                   +27.8
Setup WNS at FF (ps)            +332.7      +329.9                  +344.8
Hold WNS at FF (ps)             +10.0       +10.6                   +8.9
Global route overflow                       0           0           0
Router markers                                          0           0
Cells                           59,404      60,780      60,780      60,780
Cell area (um2)                 9,447       9,559       9,559       9,559
Utilization, plan's share       50.4%       51.0%       51.0%       51.0%
Utilization with macros         62.1%       62.6%       62.6%       62.6%
Run time (s)                    80          31          27          19
==============================  ==========  ==========  ==========  ==========

The GDS merge took 30 s and the ECO stage 10 s. Hold repair added 2,185
buffers after the tree and 1,376 more on global-route parasitics, where 303
ends had come under the 10 ps margin. Setup repair after the tree added 602
buffers and changed the Vt of 6,219 cells, mostly to slower flavours on paths
that met.

Global route and congestion
---------------------------

The first global routes overflowed 1,868 tracks on 1,535 gcell edges, and
four rounds cleared them. The router reports::

  [INFO GRT-9011] Tightest area (61.6, 21.7) (63.8, 23.9) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.

That area lies in the west logic, not at a channel. The final usage is 37%
on M4, 32% on M6 and 24% or less on the other layers. The congestion picture
(``make pictures``) comes from a fresh global route of the routed placement,
drawn as a heat map. It shows the densest gcells in the descriptor store's
band under the bank row, across the channels' mouths and some 20 um south of
them, and two patches in the west and centre logic, none of them overflowing.
Detailed routing reached 0 markers in its sixth iteration (5,391 in the
first), with 408,665 um of wire.

Clock tree
----------

From ``make check-clock-tree`` on the final database and its extraction::

  core_clk slow sinks 13194  insertion  248.7 to  282.5 ps, mean  261.6  skew  33.8 ps
           registers        252.6 to  282.5 ps
           SRAM clock pins  248.7 to  268.3 ps
  core_clk fast sinks 13194  insertion  118.7 to  136.4 ps, mean  125.0  skew  17.6 ps
  mac_clk  slow sinks   280  insertion  186.4 to  189.6 ps, mean  188.0  skew   3.2 ps
  mac_clk  fast sinks   280  insertion   83.5 to   90.2 ps, mean   87.3  skew   6.7 ps
  PASS clock tree: skew under 40 ps at the slow corner on both clocks

In run 2 the SRAM copies were moved up the tree while they came more than
10 ps after the registers' mean on estimates. On extracted wires they then
came early (242 to 267 ps) and the skew was 40.0 ps. Run 3 moves a copy only
while that brings it nearer the mean, which gave the figures above. The same
check with a target of 10 ps fails, as ``make check-clock-tree-fails`` shows.

Reset removal in shift mode
---------------------------

A sign-off timing run (slack, electrical) on the GDS of run 1 passed every
functional item, within a few picoseconds of the flow's figures (setup at SS
+38.6 ps against +27.8, hold at FF +9.0 ps against +9.4), and failed removal
in shift mode::

  fail removal/shift/SS: -0.024163 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_PN0_/RESETN; 4 of 4 endpoints miss

The functional constraints bound the resets by a maximum delay alone, so the
flow had never timed their removal. The clock tree stage now takes back the
resets' hold exception and gives them an early input delay at their clock's
mean arrival, as the shift constraints do, so hold repair covers them. Runs 2
and 3 carry that change. Adding the change at first as an exception alone
(run 2a) changed nothing, because the functional constraints give the resets
no input delay.

ECO stage
---------

``make eco`` reads the final database and its extraction, and found nothing
to repair. To exercise its repair path it was run once on run 1 with a hold
margin of 15 ps (``ECO_HOLD_MARGIN=15``). It found 1,138 ends under the
margin, added 2,667 hold buffers, routed them with 0 markers and raised hold
at FF from +9.4 to +15.4 ps, in 26 s. A plain ``make eco`` then restored the
stage's result.

Sign-off timing
---------------

The sign-off's slack and clock checks on the GDS of run 3 passed (45 and 16
items), with setup at SS +38.6 ps and hold at FF +8.7 ps against the flow's
+23.5 and +8.9 ps. Removal in shift mode now meets at every corner. The clock
checks (slew, latency and port skew) took about half an hour.

A later RTL
-----------

While this record was written, the RTL in the working tree changed (48,828
cells after synthesis), and the content hashes rebuilt every stage from
synthesis on without a change to the flow. That run 4 met timing as well
(setup at SS +27.7 ps, hold at FF +7.8 ps, 0 overflow, 0 router markers,
51.2% utilization, skew 36.1 ps at SS), and its files are the ones now in
the build folder. The sign-off's slack check passed on it too (setup at SS
+34.8 ps, hold at FF +8.1 ps). Its tightest gcells (97%) lie at (98.0, 75.2) um, in the
band under the bank row between two channels.

Not checked
-----------

DRC and LVS on the GDS, IR drop as sign-off counts it, power, and the
sign-off's electrical and clock checks on run 4. The flow's own drop analysis reports
3.96% on VDD and 2.63% on VSS on run 4, but it feeds the grid and draws power in its
own way at the slow corner, so it is not the plan's 2% figure.
