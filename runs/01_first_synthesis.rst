First synthesis and LOSSLESS_VCS
================================

The whole RTL was synthesized for the first time at the slow corner with the real clocks (core_clk 1,111 ps, mac_clk 1,241.2 ps), every register kept, all three Vt flavors allowed, four threads. The plan sets LOSSLESS_VCS to the value in 2 to 6 that puts the cell count nearest 48,000, with no logic added or removed to reach it. Three package values were synthesized from the same RTL.

.. list-table::
   :header-rows: 1

   * - LOSSLESS_VCS
     - Cells
     - Registers
     - Cell area (um2)
     - Distance from 48,000
   * - 2
     - 48,613
     - 13,437
     - 13,377
     - +613
   * - 4 (planned)
     - 53,867
     - 14,435
     - 14,179
     - +5,867
   * - 6
     - 60,193
     - 15,433
     - 15,044
     - +12,193

LOSSLESS_VCS is set to 2. Each step of two VCs costs about 5,700 cells, so 3 would land near 51,000 and is farther from 48,000 than 2. The count at 4 is 12% above the plan's estimate of 44,000 to 48,000: the statistics units' per-queue pending counts (about 800 flops each) and the 32 head-cache entries of the scheduler are larger than the plan assumed.

The synthesis report gives a worst slack near -860 ps at every value, but its own note says these slacks come from ideal clocks and fan-out wires before buffering: the worst path ends in a net of fan-out 33 that synthesis leaves to placement to buffer. Its layout estimate meets 1,111 ps with 0 to 3 ps to spare. Placement decides the timing.

Not run: LOSSLESS_VCS 3 and 5. The RTL was the first integrated version, before its credit-exchange update, so the count will move a little with later fixes; the choice of 2 is not revisited for that.

The cell area at 2 (13,377 um2) already fills 78% of the free area of the plan's first core of 186 x 124 um, so the outline set at RTL freeze for 52% will be larger than that first core.
