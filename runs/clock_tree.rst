Clock tree and SRAM clock leaves
================================

The clock tree stage (``make cts``) was first run on the placed database of the
RTL of commit 3567288 (48,516 cells after synthesis, placed core_clk WNS
+27.4 ps at SS with ideal clocks). The tree is built with the twelve SRAM clock
pins taken off core_clk, each pin is then given a copy of the nearest ungated
leaf buffer, the functional constraints are read again on the built tree, and
setup and hold are repaired at SS and FF together. It takes about a minute on
eight threads.

Run cts-1 had two faults. First, scan_en was freed from its case analysis so
that hold repair also covers the chains and the enable tree, and its 444 ps
input delay then made 8,853 setup paths at the functional period out of the
enable tree::

  slow  setup  WNS   -566.7 ps  TNS -1281216.4 ps  failing 8853

No such path exists in functional mode, and in shift mode the period is 10 ns.
The repair still sized 6,086 cells for them. The stage now also sets a setup
false path from scan_en in the flow, so only its hold is timed there.

Second, the SRAM clock pins were clocked late. The copies stand at the north
end of the bank channels, 53 to 77 um from the leaves they copy, and each
drives 25 fF. The clock tree check gave::

  core_clk slow sinks 13194  insertion  266.6 to  313.3 ps, mean  273.6  skew  46.6 ps
           SRAM clock pins  290.8 to  313.3 ps
  FAIL clock tree: core_clk skew 46.6 ps at the slow corner, over the target of 40 ps

The counter memories' pins were 18 ps late even 7 um from their leaves, so the
copy's own load explains most of it. The stage now moves a copy's input one
level up the tree, over a buffer, while its pin arrives more than 10 ps after
the registers' mean at SS. All twelve moved once and banks 5 to 7 twice.
On extracted wires that rule later proved too eager (see *First routed
pass*), and a copy now moves only while the move brings it nearer the mean.

======================================  =========  =========
Figure (placement estimates)            cts-1      cts-2
======================================  =========  =========
core_clk skew at SS (ps)                46.6       36.1
core_clk skew at FF (ps)                29.0       19.2
core_clk insertion at SS (ps)           267-313    261-298
SRAM clock pins at SS (ps)              291-313    261-283
mac_clk skew at SS (ps)                 3.0        3.0
Setup WNS at SS after repair (ps)       +21.7      +15.8
Hold WNS at FF after repair (ps)        +10.0      +10.0
Cells resized by setup repair           6,087      8,243
Hold buffers                            2,714      2,123
Cell area (um2)                         9,471      9,440
Utilization, plan's share               50.5%      50.3%
======================================  =========  =========

Most of the resizing in cts-2 changes Vt on paths that already met, and the
SLVT share fell from 6.7% after placement to 5.4%. The repair added
570 buffers against 586 removed, so its crosstalk buffering did not flood the
design and was left on.

Not checked here: the tree on extracted wires, which the final run reports, and
shift-mode setup of the enable tree, which sign-off times at 10 ns.
