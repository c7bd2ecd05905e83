Release 1.6
===========

Release 1.6 closes the ECC derivative's error paths by test (design review, section Review of the ECC derivative's error paths; run record "ECC derivative", section Error-path cases) and plants a fault for each in the derivative's sign-off. No case found a fault in the RTL, so no layout changed.

The run
-------

The three released revisions, the 1 GHz grade, the compact derivative, the low-power revision and the ECC derivative were built and signed off from an empty build folder by ``make signoff RELEASE=1`` in a fresh clone of commit 19003d3 with an empty HOME, placed inside the project's workspace so that sign-off found the locked files and judged lock in the same run. It ran with eight threads for the layout and took 113 minutes (16:47 to 18:40 UTC on 2026-12-22). Of its 91 steps, 90 passed and one failed, the ECC derivative's floorplan check on utilization, the item that signoff/pending lists. Its step lines are in ``runs/release_1_6_steps.txt``, copied from the run's log.

Every configuration ended in SIGNOFF PASS under the release bars, with lock passed in the same run. Sign-off's last lines:

::

  SIGNOFF PASS balingen_mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_metal_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_ecn: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS balingen_mmu_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  faults       8 of 8 items passed, 187 s
  SIGNOFF PASS balingen_mmu_ecc: 31 passed; not applicable: antenna, rebuilt, levels

The sign-off times were 689, 635, 808, 811, 673, 708 and 1,053 seconds in the order above; the ECC derivative's includes its eight planted faults (187 s) and a bench check of 119 s beside them. Its figures equal its record (60.28 mW, setup +49.3 ps, hold +9.9 ps, 53,380 cells after synthesis, 10,492 um2 of cells, 474,399 um of wire; the record item passed 18 of 18). Its mutants check caught 29 of 30 in the full draw, mutant 32 (queue 15's blocked-bank test) among them in the mac_reset run, and 19 of 20 in control logic; coverage 99.53% of lines and 99.25% of branches, with 29.1 s of bench simulation in all. In the six other configurations, whose benches have no ECC cases, sign-off's mutants check still lists queue 15's blocked-bank test as a survivor.

Faults
------

Each fault of the ECC derivative's configuration was planted in a copy of the project and caught:

=========================  ====================================================================================
Fault                      Sign-off's item
=========================  ====================================================================================
ecc_v1_pops_first          caught by the mac_reset run: ECC_ERROR_WHERE read 390612, expected 321f14
ecc_v1_lowest_bank_kind    caught by the mac_reset run: ECC_ERROR_WHERE read 3a0e13, expected 3c0509
ecc_v2_disarm_wins         caught by the mac_reset run: a refused refill's case counted one error of two
ecc_v2_write_suppresses    caught by the mac_reset run: the same case counted one error of two
ecc_v3_both_flipped        caught by the mac_reset run: ECC_CORRECTED read 0x11, expected 0x10
ecc_v4_raw_next_bank       caught by the mac_reset run: queue 15 picked 15 edges after its request, not 14
ecc_refused_checked        caught by the workload run: ECC_UNCORRECTED read 8, expected 0
ecc_v5_wraps               ``make ecc-saturation`` exited 2 and printed its FAIL line
=========================  ====================================================================================

The release's own ``make ecc-saturation`` step passed in 30 s.

Released layouts
----------------

``make released-layouts`` compared the final DEFs of the six configurations released before release 1.5 with release 1.4's sums and passed for all six, and the ECC derivative's with release 1.5's sum, which passed: it is identical. ``runs/release_1_6_layouts.txt`` holds the SHA-256 sums of all seven final DEFs of this run, written by ``tests/check_released_layouts.py --write`` from the run's build folder.

The failed step
---------------

::

  FAIL utilization: 58.3% of core less macros (plan), 68.9% with macros (sign-off); cells and taps 10597 um2, core 191.4 x 127.4 um
         routed cells fill 58.28%, not within 0.5 points of the target of 56%
  check_floorplan: FAIL (utilization)

Every other item of that check passed. The miss, its cause and its three attempts are in the run record "ECC derivative".

CI
--

CI in a fresh clone of commit 91fa4d8 (this release's commit with the records of its cases) with an empty HOME, outside the workspace, passed all 19 steps in 583 s (9.7 minutes) on an otherwise idle machine, started after the run above ended. The ECC derivative's lock, design and bench took 29 s, its saturation run 30 s, and the port comparison of both pairs 40 s.
