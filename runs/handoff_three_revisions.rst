Hand-off of three revisions, dry run on the 1.0 layouts
=======================================================

``make handoff`` now covers the base, metal-fix and ECN revisions, and holds each revision's pins to the pin table of release 1.0, committed as ``handoff/pins_release_1.0.txt``. That table was written by ``handoff/pin_table.py`` from the base revision's final DEF of the release build of commit 491bfe2, with a first line that says so and forbids editing; it equals, line for line, the pin tables that the release run wrote for both revisions.

The run used copies of the release 1.0 final layouts of the base and ECN revisions in a scratch build folder, and, standing in for the metal-fix revision, which has no final layout yet, a copy of the base revision's. No figure below is the metal-fix revision's. The RTL has changed since 1.0, and ``eco/metal_fix`` is not on this branch, so the rules were run one revision at a time, with make's ``-o`` on the revision's design.json (which the read-back reads for the port list)::

  make REVISION=metal_fix -o build/metal_fix/design.json handoff-views handoff-readback handoff-pin-check
  make REVISION=ecn -o build/ecn/design.json handoff-views handoff-readback handoff-pin-check
  make REVISION=base handoff-views handoff-readback handoff-pin-check
  make handoff-pins; make handoff-pins-fails; make handoff-sdc-fails

Each revision's views and read-back took about 2 minutes with four threads a session. All three read-backs printed ``readback: PASS``, and each pin check ``PASS pins: the 319 pins of handoff/pins_release_1.0.txt and build/.../balingen_mmu_pins.txt are identical``. The base and ECN models came out identical to the byte to release 1.0's, and the stand-in's equal the base revision's; its constraints differ from the base's only in the revision named in their second line.

The metal-fix revision has no floorplan folder, and ``flow/config.mk`` includes the outline from it, so a session on its final layout stopped at once in the flow's makefile. The hand-off's sessions now read ``handoff/session.mk``, which includes ``flow/layout.mk`` and lets make pass over the missing file. The stand-in's run created no floorplan folder, and ``make -n handoff`` names no synthesis or layout stage for any revision: only the revisions' source copies by ``eco/revision.py``, which the read-back needs for the port list.

``make handoff-pins`` compares every revision and fails if any differs. With the stand-in's table replaced by a bad one it printed::

  PASS pins: the 319 pins of handoff/pins_release_1.0.txt and build/handoff/balingen_mmu_pins.txt are identical
  FAIL pins: 2 of 319 pins differ
    deq_data[63] is output east M4 195.654 85.308 0.084 0.024 in handoff/pins_release_1.0.txt and output east M4 195.654 86.076 0.084 0.024 in build/metal_fix/handoff/balingen_mmu_pins.txt
    scan_en only in handoff/pins_release_1.0.txt
  PASS pins: the 319 pins of handoff/pins_release_1.0.txt and build/ecn/handoff/balingen_mmu_pins.txt are identical
  handoff-pins: FAIL pins differ from handoff/pins_release_1.0.txt in: metal_fix

``make handoff-pins-fails`` makes that bad table from the revision's final DEF, with deq_data[63] moved by 0.768 um along the east edge and scan_en left out, and passes only if the check fails on both.

Not run: ``make handoff`` as one command and the ``signoff`` target, which need the metal-fix revision's sources and final layout; the sign-off target's ``handoff-pins`` step now covers the metal-fix revision too, so it fails until that revision is built.
