Sign-off of both revisions
==========================

Both revisions were built and signed off from an empty build folder by ``make signoff RELEASE=1`` in a fresh clone of commit 491bfe2: synthesis to GDS of each revision with its ECO stage, ``signoff run --release`` of each configuration (both modes, SS, TT and FF), the project's checks on each final layout, the hand-off views of both revisions with their read-back and pin comparison, the ECN loop paths, and the scan and four-state tests. It ran with eight threads for the layout and took 81 minutes. Its last lines were::

  ci: base-layout: PASS in 283 s
  ci: base-signoff: PASS in 2067 s
  ci: ecn-layout: PASS in 306 s
  ci: ecn-signoff: PASS in 1895 s
  ci: handoff-pins: PASS in 3 s
  17 passed, 0 failed
  SIGNOFF PASS balingen_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_ecn: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs passed lock and record, the ECN run also frozen (pins, pin order and outline with 0 changes against the base revision's final DEF). The ECN run's figures::

  figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_rsp_latency_max=3 synth_cells=50488
    die_area_um2=25785 core_area_um2=24389 cell_area_um2=9832.4 wire_length_um=4.4079e+05 power_mw=49.144
    period_ns=1.111 setup_slack_ns=0.037634 hold_slack_ns=0.007684

Runs before the release
-----------------------

Three runs decided what went into it.

* The base revision with the post-queue fix and the fast-corner arcs (flow run final-6) was signed off whole on commit 7bda140. Every check passed but record: the wire length had moved from 432,203 to 412,777 um (4.5%, against 2%), because the fix changed the netlist and the layout. ``signoff run signoff/balingen_mmu.toml --only routing --record`` renewed that figure on the same layout, whose DEF is identical, byte for byte, to the release run's.
* The ECN revision (flow run ecn-1) was signed off whole with ``--record`` on commit 8d89acb, in a clone outside the work folder, so that its lock was not compared. It gave SIGNOFF PASS with 28 checks passed, and wrote the ECN rows of runs/signoff.csv. Its DEF is identical to the release run's.
* ``make signoff RELEASE=1`` first ran with ``--record`` beside ``--release``. Sign-off refuses that pair (CI and releases compare figures with the record, which a run of its own writes), so the release run compares only, and the record comes from the two runs above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, frozen outline (final-5)
     - Base, release
     - ECN, release
   * - verdict
     - PASS
     - PASS (release bars)
     - PASS (release bars)
   * - setup slack, func SS
     - +45.1 ps
     - +35.5 ps
     - +37.6 ps
   * - hold slack, func and shift FF
     - +8.7 ps
     - +8.6 ps
     - +7.7 ps
   * - synthesized cells
     - 48,818
     - 48,614
     - 50,488
   * - cell area, utilization (plan's / sign-off's)
     - 9,490 um2, 51.7% / 63.2%
     - 9,451 um2, 51.5% / 63.1%
     - 9,832 um2, 53.5% / 64.6%
   * - wire length
     - 432,203 um
     - 412,777 um
     - 440,788 um
   * - power at TT (workload), of it macros
     - 48.6 mW, 35.1 mW
     - 48.0 mW, 35.1 mW
     - 49.1 mW, 35.2 mW
   * - static IR drop
     - 1.21%
     - 1.17% (8.2 mV)
     - 1.18% (8.3 mV)
   * - clock skew / latency (sign-off)
     - 28.3 / 252 ps
     - 19.1 / 239 ps
     - 20.6 / 261 ps
   * - mutants caught (all, control logic)
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - lines / branches covered
     - 99.3% / 99.3%
     - 99.3% / 99.3%
     - 99.5% / 99.6%
   * - [frozen] pins, pin order, outline
     -
     -
     - unchanged

The setup slack of the base revision fell by 9.6 ps from final-5 while the hold slack held, because the post-queue fix and the fast corner's added arcs changed the repair at the clock tree and every later stage. The ECN revision's longest path is its ramp, the E1 class select and multiply (run record "Loop paths on the frozen outline", ECN revision).

Project checks in the same run
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECN revision
   * - ``make check-final``: utilization by the plan's definition, floorplan rules, SLVT share
     - PASS: 51.5%, 5.3% SLVT
     - PASS: 53.5% against the 56% target, 6.1% SLVT
   * - ``make check-clock-tree``: core_clk skew at SS over registers and SRAM clock pins
     - PASS: 25.5 ps over 13,219 sinks
     - PASS: 23.8 ps over 13,715 sinks
   * - ``make scan-shift``
     - PASS: 13,481 flops on 12 chains
     - PASS: 13,977 flops on 12 chains
   * - ``make handoff``: views, read-back at a one-instance top
     - PASS
     - PASS
   * - ``make handoff-pins``
     - the 319 pin shapes of both revisions are identical
     -
   * - ``make REVISION=ecn loop-paths``
     -
     - PASS: 0 paths from the 446 ECN registers into the 70 loop register inputs

The four-state reset test and the scan and four-state tests' failing twins passed in the same run.

Left open or estimated: the SRAM figures rest on typical-only Liberty derated by 10%. Hold at FF has under 10 ps of margin in both revisions. Two mutants survive in each revision (run record "Surviving mutants").
