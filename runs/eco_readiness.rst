Spare islands and revision bits in the base layout
==================================================

The base revision was laid out again with the revision-bit wrappers in its RTL and the spare islands placed after the taps, on the frozen outline and from the same floorplan script. Synthesis gave 48,749 cells (48,614 before, the 16 tie cells of the revision bits and the read path they feed among the difference).

First run: fifteen islands
--------------------------

The first layout (flow run spares-1) had the five-by-three grid alone, 315 spare cells. Its tie fan-out repair had first replaced the revision bits' tie cells by new ones under other names, which the floorplan hook now prevents by holding the 16 cells before the repair (it fails unless it finds all 16). The run closed timing but missed two of the plan's figures::

  spare_reach: 13487 registers, farthest 47.3 um (Manhattan) from island i42:
    u_scheduler.gen_queue\[22\].u_queue_head.cached\[24\]$_DFF_P_
  cells 62214, cell area 9712 um2, utilization 52.3% of core less macros, 63.7% with macros

The farthest registers were head-cache entries in the strip east of the bank row, which the grid does not reach. The cell area was 154 um2 over release 1.0's. Of that, 40 um2 were the spares, 32 um2 hold buffers, and 52 um2 clock buffers: the tree builder made 1,199 leaf buffers for the same 13,207 sinks where release 1.0 had 835, with the same settings, from a placement that differed only by the islands and the revision cells. That run was not kept.

Second run: seventeen islands
-----------------------------

The script now also places one island in each strip beside the bank row, found from the bank macros' edges (flow run spares-2, 357 spare cells). The tree came out at 778 leaf buffers, and every figure met the plan::

  spare_reach: 13487 registers, farthest 33.3 um (Manhattan) from island i00
  PASS utilization: 52.0% of core less macros (plan), 63.4% with macros (sign-off); cells and taps 9649 um2
  PASS chains: 12 chains, core_clk 1200 to 1201 flops, mac_clk 276, 34 spare flops off the chains

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Release 1.0 (final-6)
     - spares-1
     - spares-2
   * - setup WNS at SS
     - +27.8 ps
     - +27.5 ps
     - +24.3 ps
   * - hold WNS at FF
     - +9.2 ps
     - +9.8 ps
     - +8.5 ps
   * - cells and taps
     - 9,558 um2
     - 9,712 um2
     - 9,649 um2
   * - utilization (plan's definition)
     - 51.5%
     - 52.3%
     - 52.0%
   * - core_clk leaf buffers
     - 835
     - 1,199
     - 778
   * - farthest register from an island
     -
     - 47.3 um
     - 33.3 um

The utilization stands at the plan's 52% with 0.01 points to spare, and the spares take 0.25 points of it. The clock tree's size moved by 44% between two placements that differ only slightly, which is more than the margin left; a later change of the base revision's RTL may have to look at the tree's clustering first.

Sign-off's structure check passed with only the release 1.0 entries (9 constant outputs and 42 unread inputs, all of them ports), so no class of spare cell needed an ``[[allow]]`` entry, and none was added, since an entry that matches nothing fails.
