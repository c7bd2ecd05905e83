Derate in the hand-off timing models
====================================

A review found that the models' clock-to-output arcs carry no derate, and asked that they carry the block's (5% late and early on cells and wires, 10% on the SRAMs), or that the integrator be given the figure to add. The models are written by ``write_timing_model`` in a session with one corner loaded, under the mode's constraints without the port drivers and the bounds between the clocks (``flow/handoff.tcl``, step ``model``). Those constraints keep the mode's ``set_timing_derate`` lines, so the derates were already set in the session before the writer ran. The runs below were made on the release 1.0 final layout of the base revision, copied into a scratch build folder, with four threads a session; the models written there equal release 1.0's to the byte.

The writer does not carry the derate into those arcs
----------------------------------------------------

The func model of each corner was written once more from the same constraints with the two global derate lines left out, and at SS four more times with the derate set in other ways: with ``-cell_delay -net_delay`` given, on every instance, on every library cell, and with ``-data`` only. In every model the clock-to-output arcs (both the late group and the early group that carries ``sdf_cond : "1'b1"``), the two combinational arcs from core_rst_n and the clock tree path arcs were identical to the byte; only the setup and hold arcs and the minimum period moved. The layout tool's model writer therefore cannot carry the derate in the arcs that lack it. The late group of deq_valid reads the same in both models::

      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_15) {
 values("542.37,558.94,612.04,682.79",\

while the setup arc of enq_valid moved from ``values("75.86,77.73,...`` without the derate to::

        timing_type : setup_rising;
        rise_constraint(template_22) {
 values("85.39,87.35,89.31,93.09,100.34,111.71,127.53,149.65",\

A second session at each corner timed the block itself under the same constraints, with the derates and then with them set to 1.0, and reported the worst path to deq_valid and from enq_valid. The model's arcs, read at the port's load (11.44 fF: 10 fF outside and the pin) and a clock slew of 0, equal the block's arrivals without the derate to 0.4 ps, and the block's arrivals with the derate are 1.050 and 0.950 times those, because the 5% scales every cell and wire delay on the path, from the clock pin through the tree and the launching register to the port, and no port path passes an SRAM, so their 10% never enters.

.. list-table:: Base revision, func mode, in ps; deq_valid falling at 11.44 fF, first table entry elsewhere
   :header-rows: 1

   * - Arc
     - Corner
     - Model, no derate in the session
     - Model as handed off (derate in the session)
     - Block without derate
     - Block with derate
   * - deq_valid clock to output, late
     - SS
     - 572.0
     - 572.0
     - 571.7
     - 600.3 (x 1.050)
   * - deq_valid clock to output, early
     - SS
     - 335.1
     - 335.1
     - 335.4
     - 318.6 (x 0.950)
   * - deq_valid clock to output, late
     - FF
     - 321.2
     - 321.2
     - 320.9
     - 336.9 (x 1.050)
   * - deq_valid clock to output, early
     - FF
     - 190.4
     - 190.4
     - 190.0
     - 180.5 (x 0.950)
   * - core_rst_n to enq_ready, late, rising
     - SS
     - 293.48
     - 293.48
     -
     -
   * - core_clk clock tree path, max, rising
     - SS
     - 212.09
     - 212.09
     -
     -
   * - enq_valid setup, rising
     - SS
     - 75.86
     - 85.39
     -
     -
   * - enq_valid hold, rising
     - FF
     - 49.92
     - 58.64
     -
     -
   * - core_clk minimum period
     - SS
     - 1,028.3
     - 1,083.2
     -
     -

The setup arc's move is the derate as sign-off applies it. The arc is the data delay from the pin to the clock gate u_ingress.u_e0_gate, less the clock's early arrival there, plus the gate's setup time of 76.79 ps. Without the derate the data took 94.85 ps and the clock 95.79 ps; with it 99.59 ps (x 1.05) and 91.00 ps (x 0.95), so the arc grew by 0.05 x (94.85 + 95.79) = 9.53 ps, from 75.86 to 85.39. Hold moves the same way the other round.

The figure to add
-----------------

Since the writer leaves them out, the integrator adds the block's derate to the arcs that lack it, in both models of each mode: 5% of the arc on the late side and 5% off it on the early side. For setup at SS, deq_valid's late arc at 10 fF grows by 28.6 ps to sign-off's 600.3 ps; for hold at FF, its early arc loses 9.5 ps, to 180.5 ps. The same holds for the combinational arcs from core_rst_n and for the clock tree path arcs. The setup and hold arcs, the resets' recovery arcs among them (written as setup arcs; core_rst_n to core_clk moved from -62.19 to -46.59 ps with the derate), and the minimum period already hold the block's derate and get nothing more. The simplest way to add it is what the hand-off constraints do at the read-back's one-instance top: ``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell delays, which reach the model's delay arcs and leave its checks alone (no ``-cell_check``). The read-back of all three revisions' views (the metal-fix revision's from a stand-in, the base revision's 1.0 layout) passed with it, each output's slack through the model within the reference register's clock spread of the block's own (base: 8.9 to 21.7 ps worse in func mode at SS, ECN: 8.8 to 16.5 ps, which is the reconvergence credit that the model cannot have, as the run record *Hand-off views read back* explains). Were the figure left out, an output would read some 29 ps better than the block at SS.

*Balingen-MMU integration*, section Timing models, now gives these figures by arc kind. The minimum period that it gave for core_clk at SS, 1,073.2 ps, was not the release model's; the base revision's func and shift models of release 1.0 give 1,083.2 ps, and the ECN revision's 1,077.6 ps.
