Barred cells in the floorplan's sizing
======================================

The flow's floorplan step sizes the unplaced netlist for setup before any
hook runs, and at that point the platform's list of barred cells is not yet
applied. In place-1 it put 6,743 INVxp33 and similar ``xp`` cells into the
floorplan, and 5,840 were still there after global placement. The platform
bars these weak cells, and every later step honours the list, so repair then
works around them.

The fix is ``flow/floorplan_setup.tcl``, a hook ahead of the floorplan step
that applies ``DONT_USE_CELLS``. To measure it alone, place-2 and place-3 use
the same netlist and the same outline and differ only in that hook.

======================  ===========  ===========
Figure                  place-2      place-3
======================  ===========  ===========
Barred cells placed     8,119        0
core_clk WNS (ps)       -168.7       -62.9
core_clk TNS (ps)       -10,208.2    -492.2
mac_clk WNS (ps)        342.9        350.1
======================  ===========  ===========

From the placed timing report of place-3::

  core_clk  WNS    -62.9 ps  TNS     -492.2 ps  over 30484 endpoints
  mac_clk   WNS    350.1 ps  TNS        0.0 ps  over 590 endpoints

The worst paths of place-3 run from a bank controller's write-queue count
(``u_desc_store.gen_bank[1].u_bank_ctrl.u_write_queue.count``) to the
scheduler's refill index, which is the blocked-bank test of the scheduler's
pick. They miss the placement target of -55 ps by 8 ps. The netlist was from
RTL still being written, with 67,002 cells against the 48,000 planned, so the
figures are a trial of the flow. Timing repair after placement was not run.
