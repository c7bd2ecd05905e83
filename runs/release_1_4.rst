Release 1.4
===========

The three released revisions, the 1 GHz grade, the compact derivative and the low-power revision were built and signed off from an empty build folder by ``make signoff RELEASE=1`` in a fresh clone of commit af0df71 with an empty HOME: synthesis to GDS of each, ECO stages included, ``signoff run --release`` of each configuration (both modes, SS, TT and FF), the project's checks on each final layout, the hand-off views of each with their read-back and pin comparison, the comparison of the five released configurations' final DEFs with release 1.3's, the low-power revision's workload window against the compact derivative's, its power breakdown and both parts' idle power, ``make source-change`` for the grade, the derivative and the revision, and the failing cases. It ran with eight threads for the layout and took 175 minutes. Its last lines were::

  ci: base-signoff: PASS in 1529 s
  ci: metal_fix-signoff: PASS in 1439 s
  ci: ecn-signoff: PASS in 1549 s
  ci: 1ghz-signoff: PASS in 1346 s
  ci: compact-signoff: PASS in 1392 s
  ci: lowpower-signoff: PASS in 1401 s
  ci: lowpower-workload-window: PASS in 0 s
  ci: lowpower-power-breakdown: PASS in 10 s
  ci: compact-idle-power: PASS in 39 s
  ci: lowpower-idle-power: PASS in 31 s
  ci: released-layouts: PASS in 2 s
  ci: source-change: PASS in 1 s
  78 passed, 0 failed
  SIGNOFF PASS balingen_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_metal_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_ecn: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 78 steps passed. Each configuration passed lock and record, and all but the base also frozen. The low-power revision's record is the one that its whole run with ``--record`` wrote on commit e5b7027 (run record "Low-power revision"), and its final DEF in this run is identical, byte for byte, to the one that run judged (SHA-256 95038724...03692b). The step lines are from the release run's log; each step's own log stayed in the run's build folder, which is not committed. The commits after af0df71 add records and documents and change no source, constraint, layout script or check that this run used.

Released layouts
----------------

``make released-layouts`` compared the final DEFs of the five released configurations with the SHA-256 sums of release 1.3's, which ``runs/release_1_3_layouts.txt`` holds::

  check_released_layouts: PASS base: build/flow/results/asap7/balingen_mmu/base_final/6_final.def is identical to the released layout
  check_released_layouts: PASS metal_fix: build/metal_fix/flow/results/asap7/balingen_mmu/metal_fix_final/6_final.def is identical to the released layout
  check_released_layouts: PASS ecn: build/ecn/flow/results/asap7/balingen_mmu/ecn_final/6_final.def is identical to the released layout
  check_released_layouts: PASS 1ghz: build/1ghz/flow/results/asap7/balingen_mmu/1ghz_final/6_final.def is identical to the released layout
  check_released_layouts: PASS compact: build/compact/flow/results/asap7/balingen_mmu/compact_final/6_final.def is identical to the released layout
  check_released_layouts: PASS 5 layouts

The revision's set-up added settings of its own (the core outline and utilization target it shares with the derivative, the tree's leaf settings, the ECO's hold margin) and changed shared scripts: the ECO stage pads only ends under its margins and finds held cells again by name, the floorplan check takes a one-sided window, and the hand-off, the source comparison and the release run know the revision. None of it changed a released layout.

Low-power revision
------------------

``make source-change`` compared the grade's RTL with the metal fix's and the derivative's and the revision's with the ECN revision's. The revision's comparison named each of its 51 power changes with the reason that ``eco/lowpower/source_changes.txt`` gives::

  check_source_change: comparing 27 files of build/lowpower/source/rtl with build/ecn/source/rtl
  check_source_change: allowed in mmu_config.sv: localparam logic [7:0] REVISION = 8'h02; -> localparam logic [7:0] REVISION = 8'h05;
  check_source_change: PASS, 436 changed lines, all allowed

``make source-change-fails`` saw the comparison fail on one more change in a copy of the grade's scheduler and in a copy of the revision's.

``make workload-window`` found both parts' power averaged over the same whole workload run::

  check_workload_window: build/signoff/balingen_mmu_compact: workload_ns 84,574.875, power 48.949 mW
  check_workload_window: build/signoff/balingen_mmu_lowpower: workload_ns 84,574.875, power 47.156 mW
  check_workload_window: PASS, equal windows

``make idle-power`` on both parts' final netlists gave, with the clocks running and no traffic after reset::

  idle power: compact 42.55 mW (cells 7.55 mW, macros 35.00 mW) over 2000 cycles
  idle power: lowpower 40.40 mW (cells 5.40 mW, macros 35.00 mW) over 2000 cycles

The revision's hand-off views were read back, and its pins equal the compact derivative's table by position and release 1.0's by name, direction, edge, layer and order. ``make REVISION=lowpower power-breakdown`` wrote the same breakdown as the one committed from the ``--record`` run (47.16 mW, 1,092 tree cells).
