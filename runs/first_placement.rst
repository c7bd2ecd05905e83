First placement of the full RTL
===============================

The RTL of commit 02a6e64 (LOSSLESS_VCS = 2) was taken through ``make ci``:
synthesis, floorplan, scan swap, stitching, global and detailed placement,
then the floorplan, scan and SLVT checks. It took 2 min 51 s on eight threads,
about 1.5 min of it synthesis. Synthesis gave 48,492 cells, 13,439 of them
registers, and 7,711 um2 of standard cells, so ``flow/floorplan.py`` (growth
1.25, target 52%) set a core of 189.2 x 129.6 um, close to the first estimate
of 186 x 124 um.

From the placed timing report (SS, 5% derate, 10% on the SRAMs, 33 ps
uncertainty, scan flops and clock gates in, ideal clocks)::

  Cells: 13433 scan flops, 6 other flops, 331 clock gates
  core_clk  WNS     54.9 ps  TNS        0.0 ps  over 27356 endpoints
  mac_clk   WNS    333.4 ps  TNS        0.0 ps  over 587 endpoints

The six flops left without scan are the three reset synchronizers, whose
asynchronous reset has no scan twin. The worst core_clk path runs inside the
transmit counters' drain pointer (``u_transmit_stats.drain_queue``), and the
next one ends in the configuration's cell limit (``u_config.limit_cells``,
+60.0 ps). The worst clock-gate enable has 209 ps to spare.

From the checks::

  PASS utilization: 48.6% of core less macros (plan), 60.8% with macros (sign-off); cells and taps 9088 um2, core 189.2 x 129.6 um
  PASS chains: 12 chains, core_clk 1196 to 1197 flops, mac_clk 276
  check_slvt_share: PASS 6.1% SLVT of 52203 cells (L 6955, R 42049, SL 3199), limit 35%

The placed-design checks (unconstrained endpoints, constraints that match
nothing, macro legality, supply connections) passed. The sign-off command's
early run on this RTL's placed DEF, with both modes, passed its sdc,
constrained, exceptions and tap items.

======================  ============
Figure                  place-4
======================  ============
Netlist cells           48,492
Core                    189.2 x 129.6
core_clk WNS, TNS       +54.9, 0 ps
mac_clk WNS, TNS        +333.4, 0 ps
Placed, plan's share    48.6%
Placed, sign-off's      60.8%
SLVT share (placed)     6.1%
======================  ============

Not run: clock tree, hold, routing, IR drop. The timing is at ideal clocks, so
the placement target of -55 ps is met with margin, but the tree and hold repair
will take part of it.
