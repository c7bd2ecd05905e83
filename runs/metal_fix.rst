Metal fix
=========

The metal fix makes a configuration write to an error counter's address clear it, and sets BLOCK_ID's revision field to 0x11, in metal alone on the base revision's final layout (flow run spares-2). ``make REVISION=metal_fix eco`` runs it: ``flow/metal_eco.tcl`` reads the base revision's final database, makes the connections in ``eco/metal_fix/connections.tcl``, removes the wires of every net they touched, routes those nets again (incremental global route and detailed route), extracts, and writes the final layout, from which ``make REVISION=metal_fix gds`` streams the GDS. The stage takes about 30 seconds.

Connection list
---------------

``make REVISION=metal_fix connections`` writes the list from the base revision's final netlist and DEF. Every counter resets synchronously and is clocked from an ungated leaf, so the list gates the reset where it enters each counter's next-state logic. The generator traces the reset tree from its synchronizer through buffers and inverters, keeping each net's polarity, finds every pin of that tree in the counter's next-state cone, and checks that each such gate reaches no register but that counter. It then takes the spare cells nearest to the E1 registers for the write decode, and the ones nearest to each counter for the gating:

.. list-table::
   :header-rows: 1

   * - Net
     - Spare cell
     - Function
   * - eco_address_11_8_zero, eco_address_7_4_zero
     - spare_i11_and4_0_11, spare_i10_and4_0_11
     - e1_address bits 11 to 4 are 0 (from the registers' inverted outputs)
   * - eco_write_address_2
     - spare_i11_nor2_0_6
     - e1_config_write and e1_address bit 2
   * - eco_write_counters
     - spare_i21_and4_0_11
     - a write to 0x004 to 0x007
   * - eco_address_1, eco_address_0
     - spare_i11_inv_0_2, spare_i11_inv_0_1
     - address bits 1 and 0, true
   * - eco_clear_n_004 to _007
     - spare_i11_nand3_0_9, spare_i21_nand3_0_9, spare_i10_nand3_0_9, spare_i20_nand3_0_9
     - the clear of each counter, active low
   * - eco_reset_n_00X, eco_reset_00X
     - one AND2 and one NAND2 beside each counter (islands i10, i11, i30, i31)
     - the counter's reset and its complement, gated by its clear

The four counters moved 55 reset pins onto these nets: 18 of LOSSLESS_OVERRUNS, 2 of STALE_RELEASES, 17 of MALFORMED and 18 of CREDIT_ERRORS. Revision bit 4's net moved from its TIELO cell to its TIEHI cell. The stage checks each moved pin's present driver before it moves it and stops on a mismatch, so a list written for another layout cannot be applied.

ECO stage
---------

The stage joined 18 spare cells, moved 55 loads and routed 49 nets again, with no router marker and no antenna violation. No cell was added, moved or resized, and the cell area and utilization are the base revision's. Its report (flow run metal-fix-1)::

  metal ECO: 18 spare cells joined, 55 loads moved, 49 nets to route again
  metal ECO: after the change
  slow  setup  WNS     24.3 ps  TNS        0.0 ps  failing 0
  slow  hold   WNS     24.1 ps  TNS        0.0 ps  failing 0
  fast  setup  WNS    318.5 ps  TNS        0.0 ps  failing 0
  fast  hold   WNS      8.5 ps  TNS        0.0 ps  failing 0

The worst paths through the new nets, from the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup at SS
     - Hold at FF
   * - eco_write_counters (the decode's last gate)
     - +123.7 ps
     - +177.8 ps
   * - eco_clear_n_005, eco_reset_n_005 (STALE_RELEASES, the farthest)
     - +123.7 ps
     - +125.7 ps
   * - eco_clear_n_004, eco_reset_004 (LOSSLESS_OVERRUNS)
     - +281.5 ps
     - +95.4 ps
   * - eco_clear_n_007 (CREDIT_ERRORS)
     - +209.1 ps
     - +161.7 ps

The path to STALE_RELEASES, from e1_address through the decode and across to the counter at x = 126 um, is the longest. No clear ran far enough (70 um) for the list to take a spare buffer.

Before and after
----------------

Sign-off's whole run of the metal fix (``signoff run signoff/balingen_mmu_metal_fix.toml --record``, on the layouts of commit 78cabd3) ended in SIGNOFF PASS with 29 checks passed. Its ``[frozen]`` table, started from the base revision's final DEF, passed every item::

  PASS  frozen       4 of 4 items passed, 545 s
    base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
  figures: cells_added 0, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 50

Both netlists list the same 128,349 instances, and the base layers are unchanged. The one cell counted as removed is revision bit 4's TIELO cell, the only cell whose every connection was taken away; it is still placed in its row. Equivalence (equiv against the patched RTL's synthesis, rtl against the patched RTL) and the bench on the changed final netlist (gatesim) passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - Metal fix
   * - setup slack, func SS
     - +33.9 ps
     - +33.9 ps
   * - hold slack, FF
     - +8.6 ps
     - +8.6 ps
   * - power
     - 48.14 mW
     - 48.15 mW
   * - IR drop
     - 1.19%
     - 1.19%
   * - wire length
     - 416,561 um
     - 417,720 um
   * - cells (synthesis of the sign-off's RTL)
     - 48,739
     - 48,600
   * - line and branch coverage
     - 99.3%, 99.4%
     - 99.5%, 99.6%
   * - mutants, of them in control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - bench time (12 runs)
     - 17.1 s
     - 19.7 s

Not run: a second count to 0xFFFF after a clear, and any fix that uses a spare flop or a spare buffer.
