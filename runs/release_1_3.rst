Release 1.3
===========

The three released revisions, the 1 GHz grade and the compact derivative were built and signed off from an empty build folder by ``make signoff RELEASE=1`` in a fresh clone of commit ab4d163 with an empty HOME: synthesis to GDS of each, ECO stages included, ``signoff run --release`` of each configuration (both modes, SS, TT and FF), the project's checks on each final layout (plan utilization and SLVT share, clock tree, scan shift, spare reach, reset assertion paths), the hand-off views of each with their read-back and pin comparison, the comparison of the released configurations' final DEFs with release 1.2's, ``make source-change`` for the grade and the derivative, and the failing cases. It ran with eight threads for the layout and took 133 minutes. Its last lines were::

  ci: base-signoff: PASS in 1310 s
  ci: metal_fix-signoff: PASS in 1285 s
  ci: ecn-signoff: PASS in 1349 s
  ci: 1ghz-signoff: PASS in 1397 s
  ci: compact-signoff: PASS in 1275 s
  ci: released-layouts: PASS in 1 s
  ci: compact-loop-paths: PASS in 5 s
  ci: source-change: PASS in 1 s
  ci: source-change-fails: PASS in 1 s
  60 passed, 0 failed
  SIGNOFF PASS balingen_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_metal_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_ecn: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 60 steps passed. Each configuration passed lock and record, and all but the base also frozen. The derivative's record is the one that its whole run with ``--record`` wrote (run record "Compact derivative"), and its final DEF in this run is identical, byte for byte, to the one that run judged (SHA-256 56f8b744...143c3b). The step lines are from the release run's log; each step's own log stayed in the run's build folder, which is not committed. The commits after ab4d163 add records, documents and the analysis target ``group-paths`` (with the period listing's grouping moved into a shared file); none of them changes a source, constraint, layout script or check that this run used, apart from that listing, which the run does not call.

Released layouts
----------------

``make released-layouts`` compared the final DEFs of the four released configurations with the SHA-256 sums of release 1.2's, which ``runs/release_1_2_layouts.txt`` holds::

  check_released_layouts: PASS base: build/flow/results/asap7/balingen_mmu/base_final/6_final.def is identical to the released layout
  check_released_layouts: PASS metal_fix: build/metal_fix/flow/results/asap7/balingen_mmu/metal_fix_final/6_final.def is identical to the released layout
  check_released_layouts: PASS ecn: build/ecn/flow/results/asap7/balingen_mmu/ecn_final/6_final.def is identical to the released layout
  check_released_layouts: PASS 1ghz: build/1ghz/flow/results/asap7/balingen_mmu/1ghz_final/6_final.def is identical to the released layout
  check_released_layouts: PASS 4 layouts

The derivative's set-up made the core outline and the utilization target settings of the revision, and changed the floorplan check, the hand-off's pin comparison and the make targets; none of it changed a released layout. The base, metal-fix and ECN sums are release 1.1's. The 1 GHz sum was written from a rebuild of release 1.2's commit 622e8c9, whose final timing report equals that release run's; this run's grade DEF matches it. Every sign-off figure of the four released configurations equals release 1.2's but the bench's run time, which follows the machine's load.

Source change
-------------

``make source-change`` compared the grade's RTL with the metal fix's and the derivative's with the ECN revision's (review finding 2 on release 1.2)::

  check_source_change: comparing 26 files of build/1ghz/source/rtl with build/metal_fix/source/rtl
  check_source_change: allowed in mmu_config.sv: localparam logic [7:0] REVISION = 8'h11; -> localparam logic [7:0] REVISION = 8'h03;
  check_source_change: PASS, 2 changed lines, all allowed
  check_source_change: comparing 27 files of build/compact/source/rtl with build/ecn/source/rtl
  check_source_change: allowed in mmu_config.sv: localparam logic [7:0] REVISION = 8'h02; -> localparam logic [7:0] REVISION = 8'h04;
  check_source_change: PASS, 2 changed lines, all allowed

``make source-change-fails`` changed one constant in a copy of the grade's scheduler and saw the comparison fail on it (``FAIL mmu_scheduler.sv lines 164 to 164 (1 removed, 1 added) are not an allowed change``).

Reset assertion
---------------

``make reset-paths`` ran on each final layout at SS and FF (review finding 1 on release 1.2). The worst figures, which *Balingen-MMU integration* (section Reset assertion) gives in full:

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Configuration
     - Path
     - SS
     - FF
     - Bound
     - Slack at SS
   * - base
     - core_rst_n to deq_valid
     - 549.7 ps
     - 284.4 ps
     - 611.0 ps
     - +61.3 ps
   * - metal fix
     - core_rst_n to deq_valid
     - 549.9 ps
     - 284.5 ps
     - 611.0 ps
     - +61.1 ps
   * - ECN
     - core_rst_n to deq_valid
     - 537.8 ps
     - 289.7 ps
     - 611.0 ps
     - +73.2 ps
   * - 1 GHz grade
     - mac_rst_n to crd_out_valid
     - 301.7 ps
     - 149.2 ps
     - 320.0 ps
     - +18.3 ps
   * - 1 GHz grade
     - core_rst_n to deq_valid
     - 459.6 ps
     - 252.8 ps
     - 500.0 ps
     - +40.4 ps
   * - compact
     - core_rst_n to deq_valid
     - 578.2 ps
     - 304.8 ps
     - 611.0 ps
     - +32.8 ps

``make reset-paths-fails`` adds two wrong entries on the ECN revision's layout, mac_rst_n gating enq_ready and a third synchronizer stage on the way to deq_valid, and sees the check fail on each::

  FAIL reset paths: mac_rst_n does not reach enq_ready through gates alone
  FAIL reset paths: u_core_reset_sync.stage3_q*/RESETN matches no pin, for core_rst_n to deq_valid

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release run)
     - Base
     - Metal fix
     - ECN
     - 1 GHz grade
     - Compact
   * - verdict
     - PASS (release bars)
     - PASS (release bars)
     - PASS (release bars)
     - PASS (release bars)
     - PASS (release bars)
   * - period of core_clk
     - 1,111 ps
     - 1,111 ps
     - 1,111 ps
     - 1,000 ps
     - 1,111 ps
   * - setup slack, func SS
     - +33.9 ps
     - +33.9 ps
     - +35.9 ps
     - +28.4 ps
     - +48.5 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.6 ps
     - +9.0 ps
     - +10.1 ps
     - +6.5 ps
   * - synthesized cells
     - 48,739
     - 48,600
     - 50,153
     - 48,918
     - 50,051
   * - die
     - 25,785 um2
     - 25,785 um2
     - 25,785 um2
     - 25,785 um2
     - 24,970 um2
   * - power (macros, an estimate)
     - 48.1 mW
     - 48.1 mW
     - 49.9 mW
     - 53.7 mW
     - 48.95 mW
   * - IR drop, worse rail
     - 1.19%
     - 1.19%
     - 1.20%
     - 1.33%
     - 1.17%
   * - clock skew, port skew
     - 27.1, 18.9 ps
     - 27.1, 18.9 ps
     - 27.8, 19.4 ps
     - 24.6, 16.2 ps
     - 24.8, 15.7 ps

The derivative's project checks in this run gave 56.1% utilization by the plan's definition (66.9% by sign-off's), 5.8% SLVT, a core_clk skew of 24.7 ps at SS against the plan's 40 ps, 12 shifting chains, 32.4 um from the farthest register to a spare island, and its hand-off read back with its 319 pins in release 1.0's order and at the positions of its own pin table. The power figures contain the macros' assumed power (35.1 to 35.2 mW at 900 MHz, 39.0 mW in the grade), which rests on typical-only models and is an estimate.
