Release 1.1
===========

The three revisions were built and signed off from an empty build folder by ``make signoff RELEASE=1`` in a fresh clone of commit 78cabd3: synthesis to GDS of the base revision with its ECO stage, the metal-fix ECO stage on the base revision's final layout, synthesis to GDS of the ECN revision, ``signoff run --release`` of each configuration (both modes, SS, TT and FF), the project's checks on each final layout, the hand-off views of each revision with their read-back and pin comparison against release 1.0's pin table, the failing cases of the pin comparison, the metal-fix ECO stage and the scan shift, the ECN loop paths and the four-state tests. It ran with eight threads for the layout and took 120 minutes. Its last lines were::

  ci: base-layout: PASS in 338 s
  ci: base-signoff: PASS in 2052 s
  ci: metal_fix-layout: PASS in 128 s
  ci: metal_fix-signoff: PASS in 1969 s
  ci: ecn-layout: PASS in 268 s
  ci: ecn-signoff: PASS in 1947 s
  25 passed, 0 failed
  SIGNOFF PASS balingen_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_metal_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_ecn: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 25 steps passed. Each configuration passed lock and record, the metal fix and the ECN revision also frozen. Each revision's final DEF is identical, byte for byte, to the one that the separate sign-off runs before it judged (flow runs spares-2, metal-fix-1 and ecn-2).

Runs before the release
-----------------------

Three whole sign-off runs on the layouts of commit 78cabd3 decided what went into it.

* The base revision passed every check, record included, against release 1.0's figures (setup +33.9 ps against +45.1 ps, within the record's 2% of the period).
* The metal-fix revision had no record, so its first whole run wrote one with ``--record`` and passed every other check, ``[frozen]`` among them.
* The ECN revision, laid out again with the spare islands and the counter clear, moved its cell area, wire length and slack from release 1.0's, so its run renewed the record with ``--record`` and passed every other check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release run)
     - Base
     - Metal fix
     - ECN
   * - verdict
     - PASS (release bars)
     - PASS (release bars)
     - PASS (release bars)
   * - setup slack, func SS
     - +33.9 ps
     - +33.9 ps
     - +35.9 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.6 ps
     - +9.0 ps
   * - synthesized cells
     - 48,739
     - 48,600
     - 50,153
   * - cell area
     - 9,542.6 um2
     - 9,542.6 um2
     - 9,878.9 um2
   * - wire length
     - 416,561 um
     - 417,720 um
     - 444,109 um
   * - power
     - 48.14 mW
     - 48.15 mW
     - 49.91 mW
   * - IR drop
     - 1.19%
     - 1.19%
     - 1.20%
   * - [frozen]
     -
     - base layers, pins, pin order, outline: 0 changes
     - pins, pin order, outline: 0 changes
