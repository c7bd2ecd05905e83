Release 1.5
===========

The three released revisions, the 1 GHz grade, the compact derivative, the low-power revision and the ECC derivative were built and signed off from an empty build folder by ``make signoff RELEASE=1`` in a fresh clone of commit 8b88c45 with an empty HOME, in a folder outside the project's workspace (the second run below): synthesis to GDS of each, ECO stages included, ``signoff run --release`` of each configuration (both modes, SS, TT and FF), the project's checks on each final layout, the hand-off views of each with their read-back and pin comparison, the comparison of the six released configurations' final DEFs with release 1.4's, the low-power revision's workload window against the compact derivative's, the power breakdowns of the low-power revision and the ECC derivative, the idle power of the compact derivative, the low-power revision and the ECC derivative, the loop paths and four-state test of the ECC derivative, ``make source-change``, and the failing cases. It ran with eight threads for the layout and took 113 minutes (05:16 to 07:09 UTC on 2026-12-22). Of its 90 steps, 89 passed and one failed, the ECC derivative's floorplan check (below). Every configuration ended in SIGNOFF PASS under the release bars (28 items passed for the base, 29 for each of the others); each passed record, and all but the base also frozen. Sign-off found no lock beside that clone and reported lock as not applicable, so ``signoff run --only lock`` was run on each of the seven configurations in a clone of the same commit inside the workspace: it passed for all seven (2 or 3 items each). The sign-off times were 659, 693, 828, 852, 764, 765 and 890 seconds in the order above. That run's log and build folder were lost when its machine was replaced later the same day, so its step lines are not quoted here; the figures in this record were read from them while the run's folder existed. The ECC derivative's record is the one that its whole run with ``--record`` wrote on commit bcdff99 (run record "ECC derivative"): its 18 items passed under the release bars, and its figures equal the record's (60.28 mW, setup +49.3 ps, hold +9.9 ps, 53,380 cells after synthesis, 10,492 um2 of cells, 474,399 um of wire). That ``--record`` run's build folder was lost with its machine, so its final DEF could not be compared byte for byte; this run's is SHA-256 ba08636308f48d98633d0d29febde5a7122c6d442bbab86e9b3a7daa9b159670. The commits after 8b88c45 add records and documents and change no source, constraint, layout script or check that this run used.

The one failed step is the ECC derivative's floorplan check, on the item that signoff/pending lists::

  FAIL utilization: 58.3% of core less macros (plan), 68.9% with macros (sign-off); cells and taps 10597 um2, core 191.4 x 127.4 um
         routed cells fill 58.28%, not within 0.5 points of the target of 56%
  check_floorplan: FAIL (utilization)

Every other item of that check passed (views, keep-outs, pin sides, macro orientation, chains, routing layers). The miss, its cause and its three attempts are in the run record "ECC derivative".

Runs before this one
--------------------

Two other runs were started for this release, and neither is the release's record; a fourth was started on a replaced machine and stopped.

- A fresh clone of commit c8251c5 was started while a run of commit 4ef2c74, stopped for the port comparison's fault, still had its step loop running. That loop went on in its deleted folder and wrote three sign-off tracebacks into the new clone's build folder under the same path, so the new run's metal-fix sign-off refused its output folder (``holds files that signoff did not write``). The run was stopped after five configurations' layouts; the base and ECN revisions had passed sign-off.
- A fresh clone of commit 8b88c45 inside the workspace, started so that sign-off would find the lock itself, was ended by the machine's replacement about twenty minutes in; nothing of it survived.
- A further fresh clone of the same commit inside the workspace was started on the replaced machine and stopped at the session's end after its first layouts; it reported nothing.

Released layouts
----------------

``make released-layouts`` compared the final DEFs of the six released configurations with the SHA-256 sums of release 1.4's, which ``runs/release_1_4_layouts.txt`` holds, and passed for all six layouts: each sum equals release 1.4's.

The ECC derivative's set-up changed scripts that the released configurations share: the constraints' half-row bank derate (a quiet query that matches nothing without the half-row macros' Liberty), the floorplan, power grid, taps, spares, macro placement, tree set-up, scan stitching, ECO, placed check, layout settings and synthesis scripts. None of it changed a released layout. The table of this run's seven sums for the next release (``runs/release_1_5_layouts.txt``) was not written before the run's folder was lost; the six released sums are release 1.4's, and the ECC derivative's is the one above, so the next release writes it from its own run.

ECC derivative
--------------

Sign-off passed all 29 applicable checks under the release bars. The project's own checks on its final layout gave the figures of the run record "ECC derivative": clock tree skew 27.5 ps at SS on core_clk (14,280 sinks) and 4.8 ps on mac_clk; 12 chains with 14,534 scan flops shifting, 34 spare flops off them; the four-state test passed; the farthest register 33.2 um from a spare island; reset assertion at SS +16.1 ps for core_rst_n to deq_valid and +136.0 ps for mac_rst_n to crd_out_valid; the loop paths at 1,111 ps, least the ECN ramp at +48.4 ps, the refill hold flags +93.9 ps and the pop checks +274.8 ps. Its hand-off views were read back, and its pins are identical to release 1.0's table::

  PASS pins: the 319 pins of handoff/pins_release_1.0.txt and build/ecc/handoff/balingen_mmu_pins.txt are identical
  handoff-pins: PASS base metal_fix ecn 1ghz compact lowpower ecc keep the pins of handoff/pins_release_1.0.txt

``make REVISION=ecc power-breakdown`` wrote the same breakdown as the one committed from the ``--record`` run (60.28 mW, 1,564 tree buffers), and ``make idle-power`` gave::

  idle power: ecc 52.79 mW (cells 5.79 mW, macros 47.00 mW) over 2000 cycles
  idle power: lowpower 40.40 mW (cells 5.40 mW, macros 35.00 mW) over 2000 cycles
  idle power: compact 42.55 mW (cells 7.55 mW, macros 35.00 mW) over 2000 cycles

The low-power revision's workload window, breakdown and idle power equal release 1.4's (47.156 mW over 84,574.875 ns, against the compact derivative's 48.949 mW over the same window). ``make source-change`` passed for the grade, the compact derivative and the low-power revision (2, 2 and 436 changed lines, all allowed); it does not compare the ECC derivative, whose RTL changes are its function.

CI
--

CI in a fresh clone of commit c8251c5 with an empty HOME passed all 18 steps in 14.0 minutes at the lowest scheduling priority beside the first of the runs above. It was not timed on an idle machine in this release.
