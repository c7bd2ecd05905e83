Cell area growth in the outline
===============================

``flow/floorplan.py`` sizes the core from the synthesized cell area, a growth
factor for what scan, the clock tree and repair add, and the target of 52%
(standard cells and taps over the core less the macros). With a growth of
1.12, place-1 gave a core of 200.0 x 133.9 um, and the placed design already
filled 53.7%, before any clock tree or hold buffer::

  FAIL utilization: 53.7% of core less macros (plan), 63.7% with macros (sign-off); core 200.0 x 133.9 um
         placed cells already fill 53.7%, over the routed target of 52%

The scan flops (SDFH against DFFHQN), the tie cells and placement's buffering
gave about 17% over the synthesized area. With the tree and hold repair still
to come, the growth is now 1.25. place-3 then gave a core of 207.8 x 142.6 um
and 47.8% after placement (58.0% as sign-off counts it, with the macros).

=====================  =============  =============
Figure                 place-1        place-3
=====================  =============  =============
Growth factor          1.12           1.25
Netlist cells          63,045         67,002
Synthesized area       9,655 um2      9,804 um2
Core                   200.0 x 133.9  207.8 x 142.6
Placed, plan's share   53.7%          47.8%
Placed, sign-off's     63.7%          58.0%
=====================  =============  =============

The RTL changed between the two runs (it was still being written), so the
netlists differ. The factor stays an estimate until the first routed run,
which sets the outline at RTL freeze through ``CORE_SIZE``.
