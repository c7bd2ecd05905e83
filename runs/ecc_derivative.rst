ECC derivative
==============

The ECC derivative is the low-power revision's function with a SECDED code on every word of the descriptor store, in release 1.0's outline and pins at 900 MHz, with BLOCK_ID 0x0B1006 (plan, section ECC derivative; specification, section ECC derivative). These are the runs that decided it. Every layout ran with eight threads from the sources of the commit named in each section.

Bank row alone (flow run ecc-0)
-------------------------------

The first layout took the bank patch alone (two fakeram7_256x34 macros a bank, 68-bit rows, no code logic), on the floorplan of commit 74c92f4, to judge the row, the channels, the grid and the strips. Synthesis gave 50,246 cells (13,993 registers). Its first run had no rows in the 4.32 um channels, because the macros' 2 um keep-out on both sides leaves none. The copies of the leaf buffers that clock the SRAMs were then legalized into the strips (banks 0, 1, 6 and 7) or 44 um below their clock pins (banks 2 to 5), and the tree's skew at SS was 47.3 ps against the 40 ps target. With rows 1 um from the pin edges the copies stand at the channels' north ends.

==========================================  ================  ===================
Figure                                      no channel rows   channel rows
==========================================  ================  ===================
utilization at placement, tree, grt         52.2, 54.3, 54.9  52.6, 54.6, 55.2%
skew at SS (tree stage)                     47.3 ps, fails    33.3 ps
SRAM clock pin arrival                      270.5 to 317.8    298.2 to 322.5 ps
gcell edges over after repair               15                5, one track each
setup and hold at global route              +87.4, +10.4 ps   +43.2, +10.8 ps
==========================================  ================  ===================

Placed IR (``make REVISION=ecc placed-ir``, logic 12.16 mW, macros 47.00 mW) gave 10.63 mV (1.52%) on VDD under bank 3's west half and 7.95 mV (1.14%) on VSS, against 14 mV. The same script on the base revision's placement reads 9.68 mV where sign-off measured 8.3 mV.

First trial of the whole derivative (flow run ecc-1)
----------------------------------------------------

Commit 88abe23 added the code logic. Synthesis added 571.9 um2, 3,326 cells and 547 registers to the bank patch alone, against the plan's estimate of 280 to 330 um2. The locked bench passed (16 of 16 items) and ``make port-compare`` found the derivative's ports equal to the low-power revision's at every edge of the twelve runs (549,858 edges, 98 BLOCK_ID reads the only difference).

At global route the layout had 68,527 cells and 10,771 um2, 59.2% of core less macros, setup +14.6 ps at SS, hold +10.4 ps at FF and one gcell edge one track over with free tracks. By group (``make REVISION=ecc group-paths``):

::

  scheduler pick loop        4  worst    14.2 ps  u_scheduler.pick_clears <- u_config.u_strict.value[2]
  bank crossbar            713  worst    25.7 ps  u_scheduler.gen_queue[8].u_queue_head.base_eligible <- u_desc_store.refill_error
  register, u_desc_store   967  worst    19.8 ps  u_desc_store.pop_row_held[2] <- u_desc_store.gen_bank[7].u_sram.u_east/rd_out[12]
  admission loop            37  worst    40.2 ps  u_admission.current_lossless[12] <- u_admission.rel_pair_q[0]

The final layout had +29.6 ps of setup at SS and +4.1 ps of hold at FF in the flow's report, and its ECO, padding ends under 8 ps as the low-power revision's does, left +8.6 ps. On it: ``check-clock-tree`` 34.4 ps of skew at SS (SRAM clock pins 272.2 to 293.9 ps); ``loop-paths`` admission loop +64.8 ps, pick loop +39.1 ps, worst enable +91.2 ps, ECN ramp +53.0 ps, ECN mark +131.6 ps, no ECN register reaching a loop register, refill hold flags +69.6 ps and pop checks +217.7 ps; ``scan-shift`` 12 chains; ``four-state`` pass; ``spare-reach`` 33.4 um; ``check-final`` 59.24%, outside the window.

``make reset-paths`` printed core_rst_n reaching deq_valid 14.8 ps after its 611 ps bound at SS and still passed. The path runs from the pin through four buffers to the reset synchronizer's clear and then down the synchronous reset's buffer tree to the gate in front of deq_valid. The flow does not time a path through a clear, so nothing repaired it. The check now fails on a path over its bound (``make reset-paths-fails`` shows it with core_clk at 600 ps), and the derivative's ECO times the clears and repairs those paths with 10 ps to spare.

