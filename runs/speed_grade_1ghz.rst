1 GHz speed grade
=================

The grade is the metal fix's function with BLOCK_ID 0x0B1003, laid out afresh with core_clk at 1,000 ps on the base revision's outline and pins (plan, section 1 GHz speed grade). These are the runs that decided it.

The released layout at 1,000 ps
-------------------------------

``make period-listing`` timed release 1.1's base final layout (flow run spares-2, the DEF of the release run) with the functional constraints at a 1,000 ps core period, on its own extracted wires, before any change for the grade. 903 setup endpoints fell under zero at SS and no hold endpoint at FF::

  setup at slow: 903 endpoints under zero
    admission loop                               16 endpoints  worst    -61.8 ps  total     -486.9 ps
    clock-gate enable                             8 endpoints  worst    -30.4 ps  total     -121.3 ps
    port                                         10 endpoints  worst     -3.7 ps  total      -19.9 ps
    register, u_config                           25 endpoints  worst    -86.1 ps  total    -1281.5 ps
    register, u_drop_stats                       61 endpoints  worst    -86.7 ps  total    -2317.0 ps
    register, u_scheduler                       473 endpoints  worst    -78.8 ps  total   -12392.0 ps
    scheduler pick loop                           4 endpoints  worst    -64.1 ps  total     -210.6 ps
  hold at fast: 0 endpoints under zero

The other groups are the admission unit's registers (157, -72.5 ps), the transmit statistics (89, -70.3 ps), the descriptor store (57, -23.0 ps) and the credit manager (3, -23.5 ps). Every group that had less than 111 ps at 900 MHz fails, as design review G1 says. The worst clock-gate enable on this layout is a post-queue entry's (-30.4 ps), and the write-queue enables read -21.0 ps. The worst admission path runs through a ripple of six full adders (the lossless sum) and has its capturing flop clocked 38.6 ps before its launching one, 20.4 ps of which come back as common path. The plan's section on the grade reads the groups and names the path classes.

First trial (flow run 1ghz-1)
-----------------------------

The grade's RTL is the metal fix's with one constant changed, the revision field (0x11 to 0x03). Synthesis at 1,000 ps, with every Vt offered as for the base, gave 48,928 cells against the metal fix's 48,610 at 1,111 ps, the same 13,487 registers, and estimated the period met with 4 ps to spare. It chose 944 more LVT and 645 more SLVT cells in place of RVT ones, 127 more buffers and inverters, and more small gates where one large gate was. The trial at placement, with scan flops, clock gates, OCV and uncertainty in, met the period, so no RTL restructure was made and every later stage ran with the flow's settings unchanged::

  Placed timing at the WC corner, with the constraints' derates and uncertainty
  Cells: 13515 scan flops, 6 other flops, 331 clock gates
  core_clk  WNS     13.8 ps  TNS        0.0 ps  over 27452 endpoints
  mac_clk   WNS    343.3 ps  TNS        0.0 ps  over 587 endpoints

The clock tree left three setup ends (-4.8 ps) and 17 hold ends at SS and 213 at FF before repair, which the repair at both corners cleared. Global routing ended with no overflow. Detailed routing left no router marker, and the ECO stage found nothing under zero::

  Final, extracted parasitics
  slow  setup  WNS     18.7 ps  TNS        0.0 ps  failing 0
  slow  hold   WNS     23.7 ps  TNS        0.0 ps  failing 0
  fast  setup  WNS    254.7 ps  TNS        0.0 ps  failing 0
  fast  hold   WNS     10.4 ps  TNS        0.0 ps  failing 0
  cells 61552, cell area 9651 um2, utilization 52.0% of core less macros, 63.4% with macros

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - base at 900 MHz, release 1.1 (spares-2)
     - 1 GHz grade (1ghz-1)
   * - synthesized cells
     - 48,749
     - 48,928
   * - setup WNS at SS: placement, tree, global route, final
     - +26.8, +25.2, +16.9, +24.3 ps
     - +13.8, +19.8, +12.5, +18.7 ps
   * - hold WNS at FF, final
     - +8.5 ps
     - +10.4 ps
   * - global-route overflow
     - 5 edges, cleared by detailed routing
     - none
   * - utilization (plan), final
     - 52.0%
     - 52.0%
   * - SLVT share, final
     - 3.6%
     - 8.0%
   * - clock skew at SS (``check-clock-tree``)
     - 33.2 ps
     - 29.7 ps
   * - farthest register from a spare island
     - 33.3 um
     - 33.1 um

On the final layout the admission loop's worst path has +26.8 ps, the scheduler pick's +34.0 ps and the worst clock-gate enable +68.3 ps (``make REVISION=1ghz loop-paths``). The scan shift passed through all 12 chains (13,481 flops, 34 spare flops off them), the floorplan check passed, and the four-state test passed on the grade's RTL. The clock tree's largest slew at a register was 45.0 ps after the builder, so the tree did not take the form with every leaf at the 37.5 ps aim that made release 1.1's first spare layout 44% larger (plan, Clock tree of the grade).

Sign-off
--------

The first whole sign-off of ``signoff/balingen_mmu_1ghz.toml`` on this layout passed, with ``--record`` writing the grade's figures to runs/signoff.csv::

  PASS  frozen       3 of 3 items passed, 490 s
  PASS  slack        45 of 45 items passed, 635 s
  PASS  gatesim      24 of 24 items passed, 2039 s
  PASS  ir           2 of 2 items passed, 2495 s
  PASS  mutants      2 of 2 items passed, 2597 s
  SIGNOFF PASS balingen_mmu_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base, release 1.1
     - 1 GHz grade
   * - setup slack, func SS
     - +33.9 ps at 1,111 ps
     - +28.4 ps at 1,000 ps
   * - hold slack, FF
     - +8.6 ps
     - +10.1 ps
   * - synthesized cells
     - 48,739
     - 48,918
   * - cell area
     - 9,542.6 um2
     - 9,544.1 um2
   * - clock skew, port skew
     - 27.1 ps, 18.9 ps
     - 24.6 ps, 16.2 ps
   * - power (macros, an estimate)
     - 48.1 mW (35.1 mW)
     - 53.7 mW (39.0 mW)
   * - leakage
     - 0.040 mW
     - 0.068 mW
   * - IR drop
     - 1.19% (8.3 mV)
     - 1.33% (9.3 mV)
   * - coverage, lines and branches
     - 99.3%, 99.4%
     - 99.5%, 99.6%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - bench time (40 s budget)
     - 
     - 28.0 s

Sign-off counts the synthesized netlist's 48,918 cells (the synthesis log counts 48,928, the ten SRAM macros included). The grade has 179 more cells than the base revision (48,739) and 318 more than the metal fix's synthesis. The cause is synthesis at the shorter period, which splits large gates and buffers more, with the same registers. No logic was added.

Function
--------

A run of ``--only lock,design,bench,coverage,mutants`` on the grade's RTL before the layout gave the same figures as the whole sign-off. Its draw of mutants was the metal fix's, mutant for mutant and verdict for verdict, and the two survivors are the metal fix's (run record "Surviving mutants"): the E1 clock gate forced open during reset, and queue 15's blocked-bank test. Neither lies in logic that the grade adds, so the grade's bench patch adds no directed case. The patch has one hunk, which sets the model's BLOCK_ID to 0x0B1003. The testbench runs at the design description's period, so every run of the grade, on the RTL and on the netlists, has core_clk at 1.000 ns against mac_clk at 1.2412 ns.

The grade's RTL equals the metal fix's but for the revision field's constant: ``eco/1ghz`` changes that one line of the RTL and the period in the design description. ``make source-change`` compares the two revisions' RTL, file by file and line by line, and fails on any change but that constant; ``make source-change-fails`` shows it failing on a copy of the grade's RTL with one more changed line in the scheduler. Both were written after the release commit and run on its sources::

  check_source_change: comparing 26 files of build/1ghz/source/rtl with build/metal_fix/source/rtl
  check_source_change: allowed in mmu_config.sv: localparam logic [7:0] REVISION = 8'h11; -> localparam logic [7:0] REVISION = 8'h03;
  check_source_change: PASS, 2 changed lines, all allowed

Every register corresponds, so no equivalence proof between the two RTLs would add to this comparison. Sign-off's equivalence check proved the grade's netlists equal to its own RTL (equiv, 6 of 6 items).

Not checked
-----------

* The SRAMs' timing, power and IR figures rest on their typical-only Liberty, derated 10%, and are estimates.
* The duplicates tool lists the failure count at the end of the released-layout comparison, the source comparison and the scan shift test (shape only); it was not factored.
