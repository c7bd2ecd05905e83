Compact derivative
==================

The compact derivative is the ECN revision's function with BLOCK_ID 0x0B1004, laid out afresh at 900 MHz in an outline of its own drawn for 56% utilization (plan, section Compact derivative). The first trial ran in the outline drawn from the ECN revision's routed area (core 188.784 x 125.28 um), and the final layout in the outline drawn again from the first trial's own routed area (core 188.352 x 125.28 um, die 192.672 x 129.6 um). These are the runs that decided it. All of them ran with eight threads, the first trial from an empty build folder on the sources of commit 077d35c, the second on the same sources with the final outline.

Sources
-------

The derivative's sources are the base revision's with ``eco/metal_fix``, ``eco/ecn`` and ``eco/compact`` applied. The derivative's own patches hold one hunk each:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Patch
     - File
     - Change
   * - ``eco/compact/01-rtl.patch``
     - rtl/mmu_config.sv
     - the revision constant, 8'h02 to 8'h04
   * - ``eco/compact/02-bench.patch``
     - model/mmu_ecn_model_pkg.sv (added by the ECN revision's bench patch)
     - the ECN model's BLOCK_ID, 0x0B1002 to 0x0B1004

The bench patch changes no check and adds no case: no mutant of the default draw survives in logic that the derivative adds, since it adds none (section Mutants and coverage below). ``make source-change`` compares the derivative's RTL with the ECN revision's and finds the revision constant as the only change::

  check_source_change: comparing 27 files of build/compact/source/rtl with build/ecn/source/rtl
  check_source_change: allowed in mmu_config.sv: localparam logic [7:0] REVISION = 8'h02; -> localparam logic [7:0] REVISION = 8'h04;
  check_source_change: PASS, 2 changed lines, all allowed

First trial, first outline (flow run compact-1)
-----------------------------------------------

Synthesis of the derivative gave 50,061 instances against the ECN revision's 50,163 in the same build, with the same 13,984 registers. The changed constant flips two revision bits, and synthesis maps the rest a little differently: 102 fewer cells and 7.7 um2 less area, spread over inverters, AO and OR gates and their Vt choices.

The floorplan generator drew the plan's outline with the bank row centred (strips of 11.39 and 11.45 um), the channels at 8.046 um, the pins spread again on the shorter edges and the grid and spare islands on the new core. The placer reported a minimum feasible density of 59.1% against its target of 62% (the ECN revision's 56.4%). Every stage ran with the flow's settings unchanged:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (flow's own timing)
     - setup WNS at SS
     - hold WNS at FF
     - overflow
     - cell area
   * - placed, ideal clocks
     - -23.5 ps (TNS -66.3 ps)
     -
     -
     - 9,477 um2 (placer)
   * - clock tree, after repair
     - +27.8 ps
     - +10.0 ps
     -
     -
   * - global route
     - +13.9 ps
     - +10.0 ps
     - none short of tracks; 3 edges one track over their adjusted capacity
     - 9,942 um2, 55.8%
   * - final, extracted
     - +17.4 ps
     - +7.3 ps
     - 0 router markers
     - 9,942 um2, 55.8%
   * - ECO stage
     - nothing under the margins of 0 ps
     -
     -
     -

The worst placed path ran in the bank crossbar, from bank 4's return valid through an inverter of fan-out 31 to queue 11's eligibility register (-23.5 ps, ideal clocks). The repair after the clock tree buffered it, and the tree stage ended at +27.8 ps. The ECN revision, placed in the same build, had +35.7 ps at placement and +22.0 ps at global route.

Global routing ended with 7 edges over their adjusted capacity after the first pass and 3 after repair, all horizontal, one track over, with free tracks beside them, against the ECN revision's 15 and 10 in the shared outline. They lie at x 71.8 to 99.8 um and y 74.7 to 79.2 um, just under the middle of the bank row where the crossbar's buses turn towards the scheduler (picture ``doc/congestion_compact.png``). The congestion picture shows the same hot band under the two centre pairs as the ECN revision's (``doc/congestion_ecn.png``), reaching a little further east. No floorplan or placement fix was called for, so none was made, and detailed routing ended with no marker.

The first whole sign-off of ``signoff/balingen_mmu_compact.toml`` on this layout passed 29 checks and failed one, record, because ``runs/signoff.csv`` had no row for the derivative::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for balingen_mmu_compact: run once with --record, and commit it
  SIGNOFF FAIL balingen_mmu_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

On the first trial, sign-off gave +33.7 ps of setup at SS and +9.0 ps of hold at FF, 49.75 mW and 1.19% of IR drop. A second run with ``--record`` was stopped when the outline was drawn again, and no row of this layout was kept.

The final outline (flow run compact-2)
--------------------------------------

The first trial's routed cell area, 9,942 um2, was 44 um2 under the ECN revision's, so it filled the first outline to 55.8%. The outline was drawn again from it, as the plan's Outline subsection gives: at 56% the core less macros may be 17,754 um2, and with the height kept at 58 grid steps the width of 436 steps (188.352 um) brings that area nearest to 56% without going over (55.93%). The die is 192.672 x 129.6 um = 24,970.3 um2. Synthesis did not run again, and every stage from the floorplan on ran with the flow's settings unchanged:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (flow's own timing)
     - setup WNS at SS
     - hold WNS at FF
     - overflow
     - cell area
   * - placed, ideal clocks
     - -23.1 ps (TNS -91.2 ps)
     -
     -
     -
   * - clock tree, after repair
     - +25.3 ps
     - +10.0 ps
     -
     -
   * - global route
     - +29.0 ps
     - +10.7 ps
     - none short of tracks; 3 edges one track over their adjusted capacity
     - 9,975 um2, 56.1%
   * - final, extracted
     - +36.1 ps
     - +5.3 ps
     - 0 router markers
     - 9,975 um2, 56.1%
   * - ECO stage
     - nothing under the margins of 0 ps
     -
     -
     -

The placer reported a minimum feasible density of 59.4% against its target of 62%. The three edges over their adjusted capacity lie at x 88 to 100 um and y 68 to 71 um, again under the middle of the row, and the congestion picture (``doc/congestion_compact.png``) shows the same band as the first trial's. The routed cell area grew by 33 um2 over the first trial's, to 56.1%: 0.1 point over the 56% that the outline was drawn for and inside the floorplan check's window, so no area was recovered.

Paths by group at global route
------------------------------

``make REVISION=compact group-paths`` times the global-routed database on the router's own estimates, as the flow's global route stage does, and lists the worst setup path at SS and hold path at FF of each group: the two loops, the clock-gate enables, the ports, the crossings between the clocks, the bank crossbar (paths with one end in the descriptor store and the other outside it), and the other registers by unit. It was written after the trials, from the listing that the 1 GHz grade used, and run on compact-2's database and on the ECN revision's in the same build. The worst setup paths at global route, at SS, over the endpoints under 200 ps:

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 44

   * - Group
     - ECN revision
     - compact-2
     - compact-2's worst path (endpoint from startpoint)
   * - admission loop
     - +33.6 ps
     - +49.3 ps
     - current_depth[12] from deq_queue_q[1]
   * - scheduler pick loop
     - +54.7 ps
     - +67.9 ps
     - pick_clears from queue 10's pending[6]
   * - clock-gate enable
     - +107.0 ps
     - +88.2 ps
     - the post queue's entry 1 gate from its count[1]
   * - port
     - +166.3 ps
     - +147.2 ps
     - deq_valid from the core reset synchronizer
   * - crossing
     - none under 200 ps
     - none under 200 ps
     -
   * - bank crossbar
     - +30.8 ps (784 endpoints)
     - +54.8 ps (294 endpoints)
     - queue 8's eligibility from bank 6's return valid
   * - other registers, worst
     - +22.0 ps (transmit statistics)
     - +28.8 ps (admission)
     - shared_cells_used[12] from current_packets[1]

The worst of them, +28.8 ps, is within 0.2 ps of the flow's own figure at global route. The crossbar, which the specification names as the risk at 56%, kept its repaired margin: the placed miss of -23.1 ps on bank 4's return valid was buffered after the tree, and at global route the crossbar's worst path has 54.8 ps, with fewer endpoints under 200 ps than in the ECN revision. No group called for a floorplan or placement fix.

On the final layout (``PATHS_AT=final``, extracted wires) the worst hold path at FF is a port: crd_in_data[1] to the MAC credit input register, +5.3 ps after the 8 ps uncertainty, which is the flow's final hold figure. The crossbar's worst hold path has +10.2 ps and every other group at least +9.7 ps (drop statistics), so the derivative's thin hold margin sits at the credit input ports, whose minimum input delay the constraints set to 0 ps.

Cells against the ECN revision
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Final layout
     - ECN revision
     - compact-1
     - compact-2
   * - synthesized cells (sign-off's synth_cells)
     - 50,153
     - 50,051
     - 50,051
   * - clock tree buffers
     - 1,362
     - 1,229
     - 982
   * - hold buffers
     - 3,547
     - 3,112
     - 3,500
   * - repair and port buffers
     - 3,837
     - 4,321
     - 4,456
   * - taps and end cells
     - 3,665
     - 3,586
     - 3,586
   * - spare cells
     - 357
     - 357
     - 357
   * - cells and taps
     - 62,913
     - 62,599
     - 63,303
   * - routed cell area, taps and spares in
     - 9,986 um2
     - 9,942 um2
     - 9,975 um2

The buffer counts are by instance name in the final DEFs (hold, clock, repair), with the remaining cells, synthesis's and those that repair resized or cloned under their own names, not listed. The derivative's synthesis has 102 fewer cells than the ECN revision's. In both of its outlines the smaller core takes fewer taps and a smaller clock tree, and the repair after the tree adds 500 to 600 more buffers than in the ECN revision, on the crossbar's fan-outs that the placed timing shows. Hold repair needed 435 fewer buffers in the first outline and 47 fewer in the final one. The final layout's routed cell area is 11 um2 under the ECN revision's, so nothing had to be recovered.

Sign-off
--------

The build folder of the earlier trials was lost with its machine. Both outlines' layouts had come from the same sources, so the ECN revision and the derivative were built again from an empty build folder on commit 0712480 (``make REVISION=ecn synth gds``, ``make REVISION=compact synth gds views``, eight threads). The ECN revision's final DEF came out identical to release 1.2's, and the derivative's final report gave the same figures as flow run compact-2 (+36.1 ps setup at SS, 9,975 um2). ``make REVISION=compact bumps`` wrote the bump feed points from that layout, unchanged from the committed file. The whole sign-off of ``signoff/balingen_mmu_compact.toml`` with ``--record`` then passed, and commit ab4d163 holds the row it wrote to ``runs/signoff.csv``::

  PASS  frozen       1 of 1 items passed, 338 s
  PASS  mutants      2 of 2 items passed, 943 s
  PASS  ir           2 of 2 items passed, 1136 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS balingen_mmu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - ECN revision, release 1.2
     - compact-1 (first outline)
     - compact-2 (final)
   * - verdict
     - PASS (release bars)
     - FAIL, record alone (no row)
     - PASS, with --record
   * - setup slack, func SS
     - +35.9 ps
     - +33.7 ps
     - +48.5 ps
   * - setup slack, shift SS
     - +1,587 ps
     - +1,634 ps
     - +1,602 ps
   * - hold slack, FF (func and shift)
     - +9.0 ps
     - +9.0 ps
     - +6.5 ps
   * - clock skew, port skew
     - 27.8 ps, 19.4 ps
     - not kept, 11.4 ps
     - 24.8 ps, 15.7 ps
   * - die
     - 25,785 um2
     - 25,026.3 um2
     - 24,970.3 um2 (at most 25,027)
   * - cell area, sign-off's utilization
     - 64.8%
     - 66.7%
     - 9,870 um2, 66.9%
   * - power at TT on the workload, of it macros
     - 49.9 mW, 35.2 mW
     - 49.75 mW, 35.2 mW
     - 48.95 mW, 35.15 mW
   * - static IR drop, VDD and VSS
     - 1.20% (worse rail)
     - 1.06%, 1.19%
     - 1.04%, 1.17% (8.2 mV)
   * - wire length
     - 
     - not kept
     - 431,478 um, M2 to M7
   * - coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
     - 99.49%, 99.59%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - bench: enqueues and dequeues per 1,000 cycles, response
     - 1,000, 1,000, 3 cycles
     - 1,000, 1,000, 3 cycles
     - 1,000, 1,000, 3 cycles

The two surviving mutants are the ECN revision's: the E1 clock gate's enable forced during reset, and queue 15's blocked-bank test (run record "Surviving mutants"). Neither lies in logic that the derivative adds, since it adds none, so the derivative's bench patch adds no case. The bench, gatesim and equivalence checks read BLOCK_ID 0x0B1004 through the ECN model with the bench patch's one hunk (design review C2): gatesim passed 24 of 24 items on the synthesized and final netlists.

The hold margin of 6.5 ps at FF is the thinnest of any configuration (base and metal fix 8.6 ps, ECN 9.0 ps, 1 GHz 10.1 ps). The setup margin grew by 14.8 ps over the first outline's: the same netlist was placed and repaired again, and the worst setup path moved; no setting changed between the two runs.

Project checks on the final layout
----------------------------------

Run in the same build folder on the layout that sign-off judged:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make REVISION=compact check-final``
     - PASS: 56.1% of core less macros (plan), 66.9% with macros (sign-off), cells and taps 9,975 um2, within half a point of 56%; pins on their edges and layers; 12 chains (core_clk 1,245 to 1,246 flops, mac_clk 276, 34 spare flops off); signals on M2 to M7; SLVT 5.8% of 59,717 cells (limit 35%)
   * - ``make REVISION=compact check-clock-tree``
     - PASS: core_clk skew 24.7 ps at SS (insertion 259.8 to 284.5 ps) and 18.4 ps at FF; mac_clk 5.1 ps at SS; target 40 ps
   * - ``make REVISION=compact scan-shift``
     - PASS, 12 chains, 13,978 scan flops, each chain's length and inversion as the netlist gives
   * - ``make REVISION=compact four-state``
     - PASS
   * - ``make REVISION=compact loop-paths`` (1,111 ps, SS)
     - admission loop +67.3 ps (63 endpoints), pick loop +83.4 ps (7 endpoints), worst clock-gate enable +103.3 ps, ECN ramp +49.7 ps, ECN mark +138.9 ps; 0 paths from the 447 ECN registers into the 70 loop register inputs
   * - ``make REVISION=compact spare-reach``
     - 13,984 registers, farthest 32.4 um (Manhattan) from island i30
   * - ``make REVISION=compact reset-paths``
     - core_rst_n to deq_valid 578.2 ps at SS (bound 611.0 ps, +32.8 ps) and 304.8 ps at FF; mac_rst_n to crd_out_valid 301.9 and 149.4 ps (+129.1 ps)

The reset path to deq_valid runs through the core reset synchronizer's asynchronous clear, and it has the least slack of the configurations' reset paths (*Balingen-MMU integration*, section Reset assertion, gives all five).

Hand-off
--------

``make REVISION=compact handoff`` wrote the GDS, netlist, LEF, SPEF, constraints of both modes and timing models of both modes at SS and FF into ``build/compact/handoff`` and read them back::

  readback: PASS
  PASS pin order: the 319 pins of handoff/pins_release_1.0.txt and build/compact/handoff/balingen_mmu_pins.txt agree in name, direction, edge, layer and order along each edge
  PASS pins: the 319 pins of handoff/pins_compact.txt and build/compact/handoff/balingen_mmu_pins.txt are identical

The models give core_clk a mean arrival of 248.9 ps at SS and 138.3 ps at FF, mac_clk 153.2 and 80.5 ps, and a minimum period of core_clk of 1,074.9 ps at SS. ``make REVISION=compact handoff-order-fails`` moves one pin to another edge and one to another layer in a copy of the derivative's DEF and sees the order comparison fail on each (design review C3).

Not run
-------

- No floorplan or placement fix was tried, since neither trial called for one: the ranked measures of the plan (channel widths, padding, a crossbar register stage) stay untried.
- The first outline's layout was not signed off with a record, and its sign-off figures above come from its first whole run, whose report was lost with the build folder; its sign-off clock skew and wire length were not noted.
- The derivative's layouts were built in one build folder each time; the release run rebuilds them from an empty one (run record "Release 1.3").
