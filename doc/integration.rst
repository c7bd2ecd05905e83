Balingen-MMU integration
========================

Balingen-MMU is the admission and queue manager of one 400G port group. It is one flat ASAP7 block, ``balingen_mmu``, of about 49,000 cells with eight fakeram_256x64 descriptor banks along its north edge and two fakeregfile_32x46 counter memories in its south corners. It runs on two asynchronous clocks, core_clk at 900 MHz and mac_clk at 805.66 MHz, has an active-low reset for each, and has full scan in 12 chains. The block comes in three revisions, base, metal fix and ECN, and a 1 GHz speed grade of the first stepping's function, all of which share one outline and one pin placement, and in a compact derivative of the ECN revision with an outline and pin placement of its own, whose slot a low-power revision takes. An ECC derivative of the low-power revision's function, with sixteen fakeram7_256x34 half-banks in place of the eight banks, takes release 1.0's outline and pins again. This guide is for you if you place the block in the level above and time it there. What the ports carry is specified in *Balingen-MMU interface*, and how the block is built in *Balingen-MMU plan*.

Views
-----

``make handoff`` writes the views of the three revisions, the 1 GHz grade and the compact derivative from their final layouts, reads them back at a one-instance top and checks each one's pins against release 1.0's, which ``handoff/pins_release_1.0.txt`` holds: a pin table generated from the base revision's final layout of release 1.0 (commit 491bfe2) and committed, not to be edited. The first four must equal it; the derivative's pins must agree with it in name, direction, edge, layer and order along each edge, and equal by position the derivative's own committed table, ``handoff/pins_compact.txt`` (section The compact derivative). The base revision's views are in ``build/handoff``, the metal-fix revision's in ``build/metal_fix/handoff``, the ECN revision's in ``build/ecn/handoff``, the grade's in ``build/1ghz/handoff`` and the derivative's in ``build/compact/handoff``. ``make REVISION=metal_fix handoff`` builds, reads back and checks one revision alone, and ``make handoff-pins`` compares every revision's pins with its reference and fails on any difference. The hand-off reads each revision's final layout as it stands and starts no layout stage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - balingen_mmu.gds
     - Layout with the standard cells merged. The SRAM macros have abstracts only, so their cells are empty.
   * - balingen_mmu.v
     - Netlist without fill, tap and decap cells and without supply connections. Tie cells are kept.
   * - balingen_mmu.lef
     - Abstract with every pin and both supplies.
   * - balingen_mmu.spef
     - Parasitics of the routed block. ASAP7 has one set of extraction rules, so one file serves both corners.
   * - balingen_mmu_func_slow.sdc, balingen_mmu_func_fast.sdc, balingen_mmu_shift_slow.sdc, balingen_mmu_shift_fast.sdc
     - Constraints of the functional and the scan shift mode, at SS (slow) and at FF (fast). Each stands alone and sources nothing.
   * - balingen_mmu_func_slow.lib, balingen_mmu_func_fast.lib, balingen_mmu_shift_slow.lib, balingen_mmu_shift_fast.lib
     - Timing models of each mode at SS and FF, each a cell ``balingen_mmu`` in a library of the file's name.
   * - balingen_mmu_pins.txt
     - Pin table: name, direction, edge, layer, centre and size of every pin shape, in um.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - die
     - 195.696 x 131.76 um (25,785 um2)
   * - core
     - 191.376 x 127.44 um, 2.16 um inside the die on every side
   * - orientation
     - R0, so that each edge faces the neighbour that its pins serve
   * - routing inside the block
     - signals on M2 to M7, supply mesh on M8 and M9

The abstract obstructs M1 to M9 and the Vt implant layers over the whole outline, so you route nothing across the block and reach each pin from outside its edge on the pin's own layer. The north edge carries no pin, and the bank row lies along it. The pin shapes are small (0.084 x 0.024 um on M4, for example), so leave room at each pin edge for the wires to the neighbours' registers.

Pins
----

Every signal pin sits on the die edge. The table gives the spans from the pin table of the base revision. The metal-fix and ECN revisions' pins are identical, as are release 1.0's, which ``make handoff`` checks against the committed table.

.. list-table::
   :header-rows: 1
   :widths: 10 36 16 38

   * - Edge
     - Ports
     - Layers
     - Span
   * - west
     - enqueue and response: enq_valid, enq_data[95:0], enq_ready, rsp_valid, rsp_data[23:0] (123 pins)
     - M4 and M6
     - y 23.2 to 85.4 um
   * - east
     - dequeue and release: deq_valid, deq_data[63:0], deq_ready, rel_valid, rel_data[31:0] (99 pins)
     - M4 and M6
     - y 23.3 to 85.3 um
   * - south
     - scan_en and chains 0 to 5 at x 12.7 to 24.7 um, credits in at x 62.4 to 94.3 um, core_rst_n, core_clk, mac_clk and mac_rst_n at x 96.3 to 99.3 um, credits out at x 101.3 to 133.4 um, chains 6 to 11 at x 171.9 to 182.9 um (95 pins)
     - M5 and M7
     - x 12.7 to 182.9 um
   * - north
     - none
     -
     -

VDD and VSS are straps on M9 across the whole height of the block (y 2.151 to 129.609 um), ten of each, 2 um wide, every 20 um. VDD straps are centred at x = 11.76 + 20k um and VSS straps at x = 8.16 + 20k um, for k = 0 to 9.

Supply and IR drop
------------------

The block's IR figure assumes that C4 bumps land directly on its M9 straps, every 40 um for each rail, each feeding the straps of its rail under a 16 um pad. In block coordinates the VDD bumps are centred at (11.76 + 40i, 12.151 + 40j) um and the VSS bumps at (31.76 + 40i, 32.151 + 40j) um, for i = 0 to 4 and j = 0 to 2, which gives 15 bumps a rail. Place the block so that your bump grid falls on these sites.

The limit of 2% a rail (14 mV at the typical 0.7 V) was given to the block whole, because the block was planned as a flat design fed straight from its bumps. Sign-off measured 1.21% (8.5 mV) on the base revision and 1.33% (9.3 mV) on the 1 GHz grade. Any drop in the package, the bumps or a grid of yours comes on top of that figure, and a bump grid off these sites needs the IR check run again with your sites.

Clocks
------

Both clocks come from the level above. The block has no PLL, divider or generated clock, and the two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - Clock
     - Period
     - Pin
     - Registers
     - Mean arrival at the registers, base revision
   * - core_clk
     - 1.111 ns (900 MHz), 1.000 ns in the 1 GHz grade
     - south, x 97.36 um
     - all but the MAC side of the credit FIFOs
     - 251.7 ps at SS, 140.5 ps at FF
   * - mac_clk
     - 1.2412 ns (805.66 MHz)
     - south, x 98.36 um
     - crd_in capture, crd_out launch, the MAC halves of the credit FIFOs
     - 178.7 ps at SS, 97.2 ps at FF

The mean arrivals count from the clock pin driven by a BUFx4_ASAP7_75t_R, as the constraints assume. The port budgets below count from the block's registers, so clock your registers at the other end of each port near the block's mean arrival. The constraints allow 33 ps of setup and 8 ps of hold uncertainty on both clocks. Every crossing between core_clk and mac_clk lies inside the block, through two-stage synchronizers and asynchronous FIFOs, and is bounded to one core_clk period there.

Resets
------

Each domain has its own active-low reset, which you may assert at any time, unaligned to either clock. The block releases it through a two-stage synchronizer in its own domain, so the domain leaves reset two of its clock edges after the pin rises. Keep the domain's clock running while its reset is asserted. A pulse of any length resets the domain fully, because the synchronizer stretches it to at least two edges.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core domain
     - MAC domain
   * - core_rst_n alone
     - Clears queues, counters, configuration and statistics. enq_ready, rsp_valid and deq_valid fall at the assertion and stay 0 until the ninth rising edge of core_clk after core_rst_n rises, at which enq_ready rises. The initialization exchange then runs for every port.
     - Sees the core reset through its own synchronizer, stops and clears its FIFO halves. A message already in its output register may still leave within 4 mac_clk cycles of the assertion.
   * - mac_rst_n alone
     - Keeps queues, counters and credit totals, clears its FIFO halves and runs the initialization exchange for every port once the MAC domain runs again.
     - Clears its registers and FIFO halves. crd_out_valid falls at the assertion.

The first transfer after a reset may come in the first cycle in which ready or valid allows it. enq_ready and rsp_valid fall through gates driven by core_rst_n itself, and through the asynchronous clear of the core reset synchronizer, which holds them low until the domain has left reset after a pulse of any length. deq_valid and crd_out_valid fall through the asynchronous clear of their domain's reset synchronizer. Section Resets of *Balingen-MMU interface* gives the full rules.

Port timing
-----------

Every data port is registered next to its pin. The budgets are the outside delay that the neighbour may take, counted from the block's mean clock arrival, with a BUFx4_ASAP7_75t_R driving every input and 10 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - Ports
     - Edge
     - Clock
     - Budget in and out, func
     - Budget in and out, shift
   * - enq_*, rsp_*
     - west
     - core_clk
     - 445 ps
     - 40% of 10 ns
   * - deq_*, rel_*
     - east
     - core_clk
     - 500 ps
     - 40% of 10 ns
   * - crd_*
     - south
     - mac_clk
     - 680 ps
     - 40% of 10 ns
   * - scan_en, scan_in[10:0], scan_out[10:0]
     - south
     - core_clk
     - 40% of the period
     - 40% of 10 ns, scan_en on both clocks
   * - scan_in[11], scan_out[11]
     - south
     - mac_clk
     - 40% of the period
     - 40% of 10 ns
   * - core_rst_n, mac_rst_n
     - south
     - own domain
     - asynchronous, bounded to 1.111 ns
     - 40% of 10 ns

The hand-off constraints write each budget against one register of the block, the one whose clock arrival is nearest the mean of all registers. They give that register's early and late clock arrival as numbers, so that they time the ports as sign-off did. The arrivals differ by corner, so each mode has one file for SS and one for FF, and you read each with the model of the same name. The clocks must be propagated. The constraints derate the SRAM library cells by name, which matches nothing in a session without the SRAMs' Liberty. In func mode each reset is bounded to one core_clk period with clock latency ignored and has no removal check, and the reset's paths to enq_ready and rsp_valid keep the output budget under that bound.

Scan
----

The 12 chains run from scan_in[i] to scan_out[i]. No chain mixes clocks, so the chains have no lockup latch, and the reset synchronizers' flops stay out of them. The kit's scan flop has an inverted output only, so every stage inverts, and a chain of an odd length inverts as a whole. The 34 spare flops are on no chain. The lengths below are the base revision's (13,481 flops), which the metal-fix revision keeps. In the ECN revision (13,978 flops) chains 0, 2, 5 and 8 hold 1,245 flops and invert, chains 1, 3, 4, 6, 7, 9 and 10 hold 1,246 and do not, and chain 11 holds the same 276 mac_clk flops.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 18 24

   * - Chains
     - Clock
     - Pins
     - Flops
     - Inverting
   * - 0, 1, 3, 5
     - core_clk
     - south, west end
     - 1,200 each
     - no
   * - 2, 4
     - core_clk
     - south, west end
     - 1,201 each
     - yes
   * - 7, 9
     - core_clk
     - south, east end
     - 1,200 each
     - no
   * - 6, 8, 10
     - core_clk
     - south, east end
     - 1,201 each
     - yes
   * - 11
     - mac_clk
     - south, east end
     - 276
     - no

In func mode scan_en must be held at 0, and the func constraints set it so by case analysis. In shift mode both clocks run at 10 ns (100 MHz) and scan_en is timed to every scan flop and clock gate of both clocks, with 40% of the period outside the block. Capture cycles use the functional clocks and are covered by the func mode.

Timing models
-------------

There is one model for each mode and corner. The shift models differ from the func ones at the ports, so you need both: in func mode scan_en has no arcs at all and the resets have no hold arcs, while in shift mode scan_en has setup and hold arcs against both clocks and each reset has them against its clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Standard cells
     - SRAM macros
   * - SS (slow)
     - 0.63 V, 100 C
     - typical only (0.7 V, 25 C), derated by 10%
   * - FF (fast)
     - 0.77 V, 0 C
     - typical only (0.7 V, 25 C), derated by 10%

Each model was written from the routed block and its extracted wires, with one corner loaded, from the mode's constraints without the port drivers and without the bounds between core_clk and mac_clk. A driver on the clock port would be counted into every arc, and the clock-to-clock bounds reach no port arc: the models come out the same, bit for bit, with them. Use the models as follows.

* Propagate the clocks. Under ideal clocks the model takes its clock tree delay off every arc, as if the block's registers were clocked at the ideal edge.
* Add the block's derate to the arcs that lack it, as the next section says.
* Keep the block's bounds between core_clk and mac_clk where a port path crosses. In shift mode core_rst_n reaches the MAC side's copy of the core reset synchronizer, and scan_en reaches registers of both clocks, and the block bounds those paths to 10 ns with clock latency ignored and no hold check. The hand-off constraints do so at any top whose clocks keep the names core_clk and mac_clk.

Derate
~~~~~~

Sign-off times the block with 5% on-chip variation: every cell and wire delay scaled by 1.05 on late paths and 0.95 on early ones, and the SRAMs by 10%. The model writer takes the derate into the check arcs but not into the delay arcs: models written with the derate in the session and without it have identical clock-to-output, combinational and clock tree path arcs (run record *Derate in the hand-off timing models*). Each model holds both sides of its corner: a clock-to-output arc in two groups, the early times in the group with ``sdf_cond : "1'b1"`` and the late ones in the other. Add the derate at your level as follows, in both models of each mode.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Arc in the model
     - Derate in it
     - Add at your level
   * - clock to output, late group
     - none
     - 5% of the arc (x 1.05). At SS deq_valid's arc with 10 fF outside is 572.0 ps, sign-off's late arrival 600.3 ps: +28.6 ps.
   * - clock to output, early group
     - none
     - 5% off the arc (x 0.95). At FF deq_valid's arc with 10 fF outside is 190.4 ps, sign-off's early arrival 180.5 ps: -9.5 ps.
   * - combinational, core_rst_n to enq_ready and rsp_valid
     - none
     - x 1.05 late, x 0.95 early, as above
   * - clock tree path, max and min
     - none
     - x 1.05 on max, x 0.95 on min, where your flow reads them
   * - setup and hold, the resets' recovery among them
     - the block's 5%
     - nothing
   * - minimum period
     - the block's 5%
     - nothing

The figure is the block's own derate, whole: each delay arc is the sum of the cell and wire delays from the clock or reset pin through the block to the port, each scaled by 5% at sign-off, and no port path passes an SRAM, so their 10% does not enter. Timed in the block, deq_valid's arrival with the derate was 1.050 times that without it late and 0.950 times early, at SS and at FF, and the model's arcs equal the arrivals without it to 0.4 ps. The check arcs are a data delay less a clock arrival plus the register's check, and both parts carry the derate already: enq_valid's setup arc at SS is 85.39 ps with the derate, 9.53 ps more than without, which is 5% of its data delay (94.85 ps) and of its clock arrival (95.79 ps).

The simplest way to add it is ``set_timing_derate -early 0.95`` and ``set_timing_derate -late 1.05`` on the block's instance, which scale cell delays, and thus all of the model's delay arcs, and leave its checks alone. Do not add ``-cell_check``, and do not scale the checks by hand. The hand-off constraints set the two derates on the whole design, which the read-back's one-instance top uses, and there each port's slack through the model matched the block's own, within what the table under Left out explains. A model that carried the derate itself would take it twice this way, some 29 ps on deq_valid at SS.

Left out
~~~~~~~~

The models cannot carry everything that the constraints say.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Left out
     - Effect at your level
   * - the reset bound with clock latency ignored (func)
     - Each reset's recovery arcs are ordinary checks that count the clock latency, so the top reads up to 137 ps more slack on them than the block (mac_rst_n at SS). The paths from core_rst_n to enq_ready and rsp_valid read the same as in the block.
   * - reset removal (func)
     - No hold arcs for either reset, as the block takes the removal check out.
   * - reset assertion through a synchronizer's clear, to deq_valid and crd_out_valid, and to enq_ready and rsp_valid beside their gates on core_rst_n
     - Untimed in the block and the models, because the timer does not pass through a flop's asynchronous clear. Timed apart on the base revision at SS, core_rst_n reaches deq_valid in 578.1 ps, 32.9 ps inside the func bound to that output, and mac_rst_n reaches crd_out_valid in 279.9 ps.
   * - unread inputs and constant outputs
     - No arcs on enq_data[23:0] and [43:40], rel_data[4:0], crd_in_data[24:16] and crd_out_data[24:16].
   * - the wire inside the block at an input
     - The model gives each input a lumped capacitance, which your driver sees whole. On inputs with a long wire inside the block, hold reads a few ps better through the model than in the block (up to 4.4 ps on the base revision).
   * - clock reconvergence credit at outputs
     - The constraints' numbers give no credit for the clock path that an output's register shares with the reference register, so an output reads less slack than in the block, by up to the reference register's late less early clock arrival (23.8 ps on the base revision at SS).

The models also give each clock's minimum period, which comes from the block's internal paths (1,083.2 ps for core_clk at SS on the base revision of release 1.0), and the clock tree delay from each clock pin to its registers. The run record *Hand-off views read back* compares every port's slack through the models with the block's own.

What rests on the SRAMs' typical models
---------------------------------------

The SRAMs have a typical-corner Liberty only, derated by 10% at SS and FF. No port arc passes an SRAM, because every port is registered next to its pin. These figures rest on the typical models and are estimates:

* the descriptor read path from the scheduler's pick to the head cache, and through it the setup slack of core_clk and the models' minimum period of core_clk;
* hold at the SRAM inputs;
* the macro power (4 mW for each bank and 1.5 mW for each counter memory, as assumed) and the IR drop under the bank row.

Revisions
---------

The three revisions and the 1 GHz grade share the port list, the outline and every pin. The compact derivative has the same port list in a smaller outline. Bits 7:0 of BLOCK_ID tell them apart (section Revision field of *Balingen-MMU interface*).

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 52

   * - Revision
     - Masks
     - BLOCK_ID
     - Error counters
   * - base
     - first stepping, all layers
     - 0x0B1001
     - read only: writes are ignored
   * - metal fix
     - the base revision's base layers, new metal
     - 0x0B1011
     - a configuration write clears the counter, by a change in metal
   * - ECN
     - all layers
     - 0x0B1002
     - a configuration write clears the counter, in the RTL
   * - 1 GHz grade
     - all layers, a mask set of its own
     - 0x0B1003
     - a configuration write clears the counter, in the RTL
   * - compact derivative
     - all layers, a mask set of its own
     - 0x0B1004
     - a configuration write clears the counter, in the RTL
   * - low-power revision
     - all layers, a mask set of its own
     - 0x0B1005
     - a configuration write clears the counter, in the RTL
   * - ECC derivative
     - all layers, a mask set of its own
     - 0x0B1006
     - a configuration write clears the counter, in the RTL; three ECC registers alike

The metal-fix revision is a metal-only ECO of the base revision's final layout. It adds one function: a configuration write to the address of LOSSLESS_OVERRUNS, STALE_RELEASES, MALFORMED or CREDIT_ERRORS clears that counter (access WC), whatever the data, two edges after the write is taken, so that software in service can count on from zero without a core reset. Section Clearing an error counter of *Balingen-MMU interface* gives the timing and what happens when a clear meets an event or a reset. Every cell stays in its place and only wires and vias change, so the cells, the pins, the outline and the abstract are the base revision's; the abstract obstructs the whole outline on every layer, and so does not change with the metal. What changes is the wiring: the netlist's connections (among them the tie cells that set BLOCK_ID's revision bits), the GDS's metal and vias, the parasitics, and with them the models, the clock arrivals in the constraints and the timing of the ports. Read the metal-fix revision's own netlist, parasitics, models and constraints, not the base revision's.

The ECN revision adds ECN marking to the base revision. It sets descriptor bit 63, which appears as deq_data[63] and is reserved as 0 in the base and metal-fix revisions, and adds the ECN configuration registers. Section ECN marking of *Balingen-MMU interface* gives the rules and the registers. Its sources are the base revision's with the metal fix's patches and then its own applied, so it takes the counter clear in its RTL, for ECN_MARKED too, and is laid out anew on all layers. The cells, the timing, the scan chain lengths, the parasitics, the models and the clock arrivals in the constraints differ from the base revision's. The ECN revision's core_clk registers are clocked about 27 ps later than the base and metal-fix revisions' at SS (mean arrival 283 ps against 256 ps), so balance the level above for the revision that you place. The README gives the three revisions' sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Revision
     - Built by
     - Views in
   * - base
     - ``make gds``, then ``make REVISION=base handoff``
     - build/handoff
   * - metal fix
     - the metal-only ECO of the base revision's final layout, whose result is the final layout in build/metal_fix/flow/results/asap7/balingen_mmu/metal_fix_final, then ``make REVISION=metal_fix handoff``
     - build/metal_fix/handoff
   * - ECN
     - ``make REVISION=ecn gds``, which applies the patches in eco/metal_fix and then eco/ecn to a copy of the sources in build/ecn/source, then ``make REVISION=ecn handoff``
     - build/ecn/handoff
   * - 1 GHz grade
     - ``make REVISION=1ghz gds``, which applies the patches in eco/metal_fix and then eco/1ghz to a copy of the sources in build/1ghz/source, then ``make REVISION=1ghz handoff``
     - build/1ghz/handoff
   * - compact derivative
     - ``make REVISION=compact gds``, which applies the patches in eco/metal_fix, eco/ecn and then eco/compact to a copy of the sources in build/compact/source, then ``make REVISION=compact handoff``
     - build/compact/handoff
   * - low-power revision
     - ``make REVISION=lowpower gds``, which applies the patches in eco/metal_fix, eco/ecn and then eco/lowpower to a copy of the sources in build/lowpower/source, then ``make REVISION=lowpower handoff``
     - build/lowpower/handoff
   * - ECC derivative
     - ``make REVISION=ecc gds``, which applies the patches in eco/metal_fix, eco/ecn, eco/lowpower and then eco/ecc to a copy of the sources in build/ecc/source, then ``make REVISION=ecc handoff``
     - build/ecc/handoff

``make handoff`` without a revision writes and reads back all seven, and fails if any revision's pins differ from release 1.0's. The compact derivative's and the low-power revision's pins are compared with release 1.0's by name, direction, edge, layer and order, and with the derivative's committed pin table by position. The hand-off names no layout file as a prerequisite, so it never starts a layout stage: without its final layout a revision's hand-off stops before any view is written.

The 1 GHz grade
~~~~~~~~~~~~~~~

The grade has the metal-fix revision's function, BLOCK_ID aside, and runs core_clk at 1.000 ns. mac_clk, scan shift, the outside delays of the ports, the outline, every pin, the scan chains (the base revision's 13,481 flops in the same 12 chains) and the supply pins are the first stepping's, so the grade fits the base revision's slot. It is laid out anew on all layers, so its cells, tree, parasitics, models and clock arrivals are its own. For the level above these differ:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - base revision (900 MHz)
     - 1 GHz grade
   * - core_clk period
     - 1.111 ns
     - 1.000 ns
   * - constraints and models
     - build/handoff
     - build/1ghz/handoff, whose SDC sets core_period 1000
   * - core_clk mean arrival at SS, at FF
     - 251.7 ps, 140.5 ps
     - 250.3 ps, 139.4 ps
   * - mac_clk mean arrival at SS, at FF
     - 178.7 ps, 97.2 ps
     - 159.1 ps, 83.3 ps
   * - core_clk minimum period in the func model at SS
     - 1,083.2 ps (release 1.0)
     - 981.3 ps
   * - inside budgets of enq\_ and rsp\_, deq\_ and rel\_
     - 633 ps, 578 ps
     - 522 ps, 467 ps
   * - power at TT on the workload (macros, an estimate)
     - 48.1 mW (35.1 mW)
     - 53.7 mW (39.0 mW)
   * - supply current at 0.7 V
     - 69 mA
     - 77 mA
   * - static IR drop
     - 1.19%
     - 1.33%
   * - BLOCK_ID
     - 0x0B1001
     - 0x0B1003

The outside delays that the ports allow are the same in both grades (445, 500 and 680 ps), so a neighbour that meets them at 900 MHz meets them at 1 GHz only if its own paths fit the shorter period. The macro power is the specification's 4 and 1.5 mW scaled to 1 GHz at the same energy per access, 4.44 and 1.67 mW. Use the grade's own models and constraints, never the base revision's with a shorter period: the arrivals in the constraints and every arc of the models come from the grade's layout.

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative has the ECN revision's function, ports, clocks, resets, constraints and scan chains (13,978 flops in the same 12 chains), and reads BLOCK_ID 0x0B1004. It runs at 900 MHz. It is laid out anew on all layers in a smaller outline, so it needs a slot of its own in the level above, with its own abstract, pin table, models and constraints. For the level above these differ:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ECN revision
     - compact derivative
   * - die
     - 195.696 x 131.76 um (25,785 um2)
     - 192.672 x 129.6 um (24,970 um2)
   * - core, 2.16 um inside the die
     - 191.376 x 127.44 um
     - 188.352 x 125.28 um
   * - west pins (M4 and M6, 123)
     - y 23.2 to 85.4 um
     - y 23.196 to 83.196 um
   * - east pins (M4 and M6, 99)
     - y 23.3 to 85.3 um
     - y 23.244 to 83.148 um
   * - south pins (M5 and M7, 95)
     - x 12.7 to 182.9 um
     - scan_en and chains 0 to 5 at x 12.732 to 24.732 um, credits in at x 60.828 to 92.844 um, core_rst_n, core_clk, mac_clk and mac_rst_n at x 94.86 to 97.808 um, credits out at x 99.852 to 131.82 um, chains 6 to 11 at x 168.924 to 179.92 um
   * - M9 supply straps (2 um, every 20 um)
     - ten VDD and ten VSS, y 2.151 to 129.609 um
     - nine VDD (x 11.76 to 171.76 um) and ten VSS (x 8.16 to 188.16 um), y 2.151 to 127.449 um
   * - bump sites
     - as under Supply and IR drop
     - the same 15 sites a rail, at the same block coordinates
   * - pin table
     - handoff/pins_release_1.0.txt
     - handoff/pins_compact.txt
   * - core_clk mean arrival at SS, at FF
     - 283 ps at SS
     - 248.9 ps, 138.3 ps
   * - mac_clk mean arrival at SS, at FF
     -
     - 153.2 ps, 80.5 ps
   * - core_clk minimum period in the func model at SS
     - 1,077.6 ps
     - 1,074.9 ps
   * - power at TT on the workload (macros, an estimate)
     - 49.9 mW (35.2 mW)
     - 48.95 mW (35.2 mW)
   * - supply current at 0.7 V
     - 71 mA
     - 70 mA
   * - static IR drop, VDD and VSS
     - 1.20%
     - 1.04% and 1.17%
   * - BLOCK_ID
     - 0x0B1002
     - 0x0B1004

Every pin has the ECN revision's edge, layer and place in the order along its edge, so the wiring to the neighbours keeps its order, but every position is new: take the positions from the derivative's own pin table or abstract. The figures are from the derivative's final layout, flow run compact-2 (run record "Compact derivative"): the arrivals and the minimum period from its hand-off views, power, current and IR drop from its whole sign-off.

The low-power revision
~~~~~~~~~~~~~~~~~~~~~~

The low-power revision takes the compact derivative's slot. Its outline, pins, function, clocks, resets, constraints and scan chains are the derivative's, and its ports behave as the derivative's cycle for cycle (``make port-compare``), so the derivative's pin table, abstract and budgets serve it. Its views are written from its own layout, as every revision's are, and take the place of the derivative's. For the level above only its power and current and BLOCK_ID differ:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - compact derivative
     - low-power revision
   * - power at TT on the workload (macros at the specification's 35.00 mW)
     - 48.95 mW
     - 47.16 mW
   * - supply current at 0.7 V on the workload
     - 70 mA
     - 67 mA
   * - power at TT with the clocks running and no traffic after reset
     - 42.55 mW (cells 7.55 mW)
     - 40.40 mW (cells 5.40 mW)
   * - supply current at 0.7 V, no traffic
     - 61 mA
     - 58 mA
   * - static IR drop, VDD and VSS, on the workload
     - 1.04% and 1.17%
     - 1.09% and 1.14%
   * - BLOCK_ID
     - 0x0B1004
     - 0x0B1005

The workload figures are sign-off's, from release 1.3's run for the derivative and from the revision's whole sign-off (run record "Low-power revision"). The figures with no traffic come from ``make idle-power`` on each final netlist: a window of 2,000 core cycles, starting 1,500 cycles after both resets end, with every valid input low and deq_ready high, read at TT with the macros counted whole at the specification's figures. In that window every clock gate of both parts is shut, so what remains is the ungated part of the clock tree and the clock pins of the registers that no gate covers. The credit interface's initialization messages go out before the window and are not answered, as with a link partner that is down.

The ECC derivative
~~~~~~~~~~~~~~~~~~

The ECC derivative has the low-power revision's function, ports, clocks, resets and constraints, with a SECDED code on every word of the descriptor store, and reads BLOCK_ID 0x0B1006. It keeps release 1.0's outline and every pin, which ``make handoff`` compares with the committed table, so it drops into the slot of the base, ECN and 1 GHz parts with their abstract's outline and pin table. Its views come from its own layout. With no error in the store its ports behave as the low-power revision's cycle for cycle (``make port-compare``). For the level above these differ:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - base revision (release 1.0's slot)
     - ECC derivative
   * - descriptor banks
     - eight fakeram_256x64
     - sixteen fakeram7_256x34, two a bank
   * - core_clk mean arrival at SS, at FF
     - 256 ps at SS
     - 315.8 ps, 171.8 ps
   * - mac_clk mean arrival at SS, at FF
     -
     - 149.3 ps, 79.3 ps
   * - core_clk minimum period in the func model at SS
     - 1,083.2 ps
     - 1,079.1 ps
   * - power at TT on the workload (macros as assumed)
     - 48.1 mW (35.0 mW)
     - 60.28 mW (47.00 mW)
   * - supply current at 0.7 V on the workload
     - 69 mA
     - 86 mA
   * - power at TT with the clocks running and no traffic after reset
     -
     - 52.79 mW (cells 5.79 mW)
   * - static IR drop, VDD and VSS, on the workload
     - 1.19%
     - 1.18% and 1.15%
   * - scan chains
     - 13,481 flops
     - 14,534 flops, 11 chains of 1,296 or 1,297 on core_clk and 276 on mac_clk
   * - BLOCK_ID
     - 0x0B1001
     - 0x0B1006

The specification gives no power for the 256x34 macro, so the derivative counts 2.75 mW for each, a fixed part for each macro and a part for each bit fitted through the specification's 4 mW (256x64) and 1.5 mW (32x46), 47.0 mW of macros in all against 35.0. The kit's Liberty charges each of these macros 2.55 mW at 900 MHz whatever its size, so the figure is an estimate, like every figure that rests on the SRAMs' typical-only models. The workload figures are from the derivative's whole sign-off (run record "ECC derivative"), the arrivals and minimum period from its hand-off views, and the idle figure from ``make idle-power``.

Software reads ECC_CORRECTED, ECC_UNCORRECTED and ECC_ERROR_WHERE through configuration read packets on the enqueue port, as every register, since no pin is added, and clears each with a configuration write (section ECC derivative of *Balingen-MMU interface*). A corrected error needs no action. An uncorrected one has been used as read, and a wrong index or link in it can lose the rest of a queue or free list and the buffer cells behind it, so recover by resetting the port group (core_rst_n) and the buffer block's cells with it. ECC_INJECT lets a system test place one or two flips in the next word that enters a chosen bank's write queue and see the correction and the counts at the ports. The drop and transmit counter memories have no code: an upset there changes one count and no list.

Reset assertion
~~~~~~~~~~~~~~~

enq_ready and rsp_valid fall through gates driven by core_rst_n and through the asynchronous clear of the core reset synchronizer, deq_valid through that clear alone, and crd_out_valid through the clear of either domain's synchronizer in the MAC domain (section Resets). The block times these paths on each final layout (``make reset-paths``, one corner a session, with the final parasitics, propagated clocks and the sign-off derate), each against the func bound of one core_clk period less the output's budget: 666, 611 and 431 ps for enq_ready and rsp_valid, deq_valid and crd_out_valid at 900 MHz, and 555, 500 and 320 ps in the 1 GHz grade. The constraints bound both reset pins by one core_clk period, so crd_out_valid's bound counts from core_clk's period too. Every layout's ECO repairs these paths against their bounds with 10 ps to spare, since the flow's own timing does not pass a synchronizer's clear. The table gives each reset's path with the least slack at SS, with the same path's arrival at FF, from the final layouts of the clean-checkout run of commit 2b8ef8a:

.. list-table::
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Configuration
     - Path
     - SS
     - FF
     - Bound
     - Slack at SS
   * - base revision
     - core_rst_n to deq_valid
     - 600.1 ps
     - 308.3 ps
     - 611.0 ps
     - +10.9 ps
   * - base revision
     - mac_rst_n to crd_out_valid
     - 299.3 ps
     - 148.8 ps
     - 431.0 ps
     - +131.7 ps
   * - metal-fix revision
     - core_rst_n to deq_valid
     - 600.2 ps
     - 308.4 ps
     - 611.0 ps
     - +10.8 ps
   * - metal-fix revision
     - mac_rst_n to crd_out_valid
     - 299.3 ps
     - 148.8 ps
     - 431.0 ps
     - +131.7 ps
   * - ECN revision
     - core_rst_n to deq_valid
     - 599.0 ps
     - 335.8 ps
     - 611.0 ps
     - +12.0 ps
   * - ECN revision
     - mac_rst_n to crd_out_valid
     - 285.9 ps
     - 141.7 ps
     - 431.0 ps
     - +145.1 ps
   * - 1 GHz grade
     - core_rst_n to deq_valid
     - 489.6 ps
     - 262.7 ps
     - 500.0 ps
     - +10.4 ps
   * - 1 GHz grade
     - mac_rst_n to crd_out_valid
     - 285.5 ps
     - 141.5 ps
     - 320.0 ps
     - +34.5 ps
   * - compact derivative
     - core_rst_n to deq_valid
     - 595.3 ps
     - 316.3 ps
     - 611.0 ps
     - +15.7 ps
   * - compact derivative
     - mac_rst_n to crd_out_valid
     - 276.5 ps
     - 138.6 ps
     - 431.0 ps
     - +154.5 ps
   * - low-power revision
     - core_rst_n to deq_valid
     - 594.6 ps
     - 322.3 ps
     - 611.0 ps
     - +16.4 ps
   * - low-power revision
     - mac_rst_n to crd_out_valid
     - 304.1 ps
     - 150.1 ps
     - 431.0 ps
     - +126.9 ps
   * - ECC derivative
     - core_rst_n to deq_valid
     - 585.9 ps
     - 302.6 ps
     - 611.0 ps
     - +25.1 ps
   * - ECC derivative
     - mac_rst_n to crd_out_valid
     - 286.6 ps
     - 141.7 ps
     - 431.0 ps
     - +144.4 ps

At the level above, add the delay from your reset source to the block's pin, and the wire from the output pin to the neighbour's register.

Known weaknesses
----------------

* The metal-fix revision's timing models and abstract, like the others', were read back only by the tool that wrote them.
* Every timing, power and IR figure that involves the SRAMs rests on their typical-only models, derated by 10%.
* The compact derivative has 9.0 ps of hold margin at FF at sign-off (layouts of the clean-checkout run of commit 2b8ef8a), the least of the configurations. In the func mode's reports the worst hold ends of the base revision, the 1 GHz grade, the compact derivative and the ECC derivative are register-to-register paths inside the block. The constraints hold every input with a minimum input delay of 0 ps from the mean clock arrival, so a neighbour whose data can change earlier than that needs its own hold margin at the inputs.
* Every layout but the ECN revision's fills its outline more than the plan allows since the one-step DWRR rounds (base and metal fix 53.9%, 1 GHz 54.0%, compact 58.0%, low-power 58.5%, ECC 60.8%, by the plan's definition; ECN 55.8%, within its 56%), so a metal fix has less room around it than the plan assumed. The ECC derivative's least reset assertion slack is +25.1 ps at SS, and its error counters run up to 0xFFFF only in the project's saturation cases (``make ecc-saturation``), not in the bench that sign-off runs.
* The low-power revision's power on the workload, 47.19 mW, is 0.31 mW under its goal. Its clock tree took the smaller of the two forms that the builder has given this netlist, and a rebuild with another thread count or tool version can take the other, which moved the compact derivative's figure by 0.80 mW.
* Hold at FF has 11.3 ps of margin or less at sign-off in every configuration (9.0 to 11.3 ps, README), and the worst port had 6.0 ps in the hand-off run of the base revision on release 1.6's layouts.
* The models' delay arcs leave out the block's derate, which you add (section Derate), and the models leave out what the table under Left out lists. Reset assertion to the cleared outputs is timed by ``make reset-paths``, not by sign-off or the models, and the least slack of these paths on the present layouts is the 1 GHz grade's core_rst_n to deq_valid at SS, +10.4 ps (the metal fix +10.8 ps, the base +10.9 ps, the ECN revision +12.0 ps); the section Reset assertion gives each configuration's.
* Two or three mutants of the RTL's draw of 30 survive the testbench in each revision, and one of the control draw of 20 in the low-power revision and the ECC derivative (README, Status). One, the scheduler's fresh flags held at 1, turns off the DWRR rounds that a queue keeps when a round passes it; the testbench does not see it, and the project's fault cases do.
