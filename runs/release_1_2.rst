Release 1.2
===========

The three released revisions and the 1 GHz grade were built and signed off from an empty build folder by ``make signoff RELEASE=1`` in a fresh clone of commit 622e8c9: synthesis to GDS of each, ECO stages included, ``signoff run --release`` of each configuration (both modes, SS, TT and FF), the project's checks on each final layout (plan utilization and SLVT share, clock tree, scan shift, spare reach), the hand-off views of each with their read-back and pin comparison against release 1.0's pin table, the comparison of the released revisions' final DEFs with release 1.1's, and the failing cases. It ran with eight threads for the layout and took 173 minutes. Its last lines were::

  ci: base-signoff: PASS in 2301 s
  ci: metal_fix-signoff: PASS in 2288 s
  ci: ecn-signoff: PASS in 2097 s
  ci: 1ghz-layout: PASS in 322 s
  ci: 1ghz-signoff: PASS in 1988 s
  ci: released-layouts: PASS in 1 s
  ci: 1ghz-loop-paths: PASS in 5 s
  41 passed, 0 failed
  SIGNOFF PASS balingen_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_metal_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_ecn: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 41 steps passed. Each configuration passed lock and record, and the metal fix, the ECN revision and the grade also frozen. The grade's record is the one that its first whole run wrote (run record "1 GHz speed grade"), and its final DEF in this run is identical, byte for byte, to the one that run judged. Its checks on the final layout gave a clock skew of 29.7 ps at SS against the plan's 36 ps, 33.1 um from the farthest register to a spare island, and loop paths of +26.8 ps (admission), +34.0 ps (pick) and +68.3 ps (worst clock-gate enable) at 1,000 ps. Every configuration's 319 pins equal release 1.0's.

Released layouts
----------------

``make released-layouts`` compared the final DEFs of the base, metal-fix and ECN revisions with the SHA-256 sums of release 1.1's, which ``runs/release_1_1_layouts.txt`` holds::

  check_released_layouts: PASS base: build/flow/results/asap7/balingen_mmu/base_final/6_final.def is identical to the released layout
  check_released_layouts: PASS metal_fix: build/metal_fix/flow/results/asap7/balingen_mmu/metal_fix_final/6_final.def is identical to the released layout
  check_released_layouts: PASS ecn: build/ecn/flow/results/asap7/balingen_mmu/ecn_final/6_final.def is identical to the released layout

The functional constraints now take core_clk's period from the environment for the grade, with 1,111 ps left as the default, and the sign-off configurations take the 900 MHz modes and macro power from a file of their own. Neither changed a layout. Every sign-off figure of the three released revisions equals release 1.1's but the bench's run time, which follows the machine's load (ECN bench 33.1 s of the 40 s budget, 27.6 s in release 1.1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release run)
     - Base
     - Metal fix
     - ECN
     - 1 GHz grade
   * - verdict
     - PASS (release bars)
     - PASS (release bars)
     - PASS (release bars)
     - PASS (release bars)
   * - period of core_clk
     - 1,111 ps
     - 1,111 ps
     - 1,111 ps
     - 1,000 ps
   * - setup slack, func SS
     - +33.9 ps
     - +33.9 ps
     - +35.9 ps
     - +28.4 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.6 ps
     - +9.0 ps
     - +10.1 ps
   * - synthesized cells
     - 48,739
     - 48,600
     - 50,153
     - 48,918
   * - power (macros, an estimate)
     - 48.1 mW
     - 48.1 mW
     - 49.9 mW
     - 53.7 mW
   * - IR drop
     - 1.19%
     - 1.19%
     - 1.20%
     - 1.33%

The power figures contain the macros' assumed power (35.1 mW at 900 MHz, 39.0 mW in the grade at 4.44 and 1.67 mW each), which rests on typical-only models and is an estimate. The make targets ``source-change`` and ``source-change-fails`` came after this commit and are not in this run.
