Hand-off views read back
========================

``make handoff`` wrote the views of both revisions from their final layouts (the ECO stage's output in ``build/flow/results/asap7/balingen_mmu/base_final`` and ``build/ecn/flow/results/asap7/balingen_mmu/ecn_final``, both rebuilt with the slow corner's Liberty link copy) and read each back at a one-instance top, with four threads a run. It passed for both revisions and found their pins identical. The ECN revision's views and both read-backs took 2 minutes 17 seconds, and the base revision's views, written in the run before from the same layout, about a minute and a half. The scripts were developed on the earlier base layout in a scratch build folder, and the figures in the section on the model's match come from there.

Read-back
---------

The read-back loads the netlist on the kit's cells, then for each mode and corner the abstract and the model in a top that instantiates the block once, with ports named as the RTL's. It times the top by the constraints of the same mode and corner and compares each port's slack with the block's own under the project's constraints. For each revision it printed::

  PASS views load
  PASS ports (317 signal port bits in RTL, netlist, LEF and the four models; LEF supplies VDD (power), VSS (ground))
  PASS netlist without fill, tap and decap cells
  PASS func mode: clocked port slack through the model within 7 ps of the block's at inputs, at outputs no more
       than the reference register's clock spread below it, none negative
  PASS shift mode: (the same)
  readback: PASS

and at the end::

  PASS pins: the 319 pins of build/handoff/balingen_mmu_pins.txt and build/ecn/handoff/balingen_mmu_pins.txt are identical

.. list-table:: Base revision, func mode: worst arcs of the models and worst port slack, in ps
   :header-rows: 1

   * - Ports and budget
     - Setup arc, SS
     - Hold arc, FF
     - Clock to output, SS
     - Setup slack SS, model / block
     - Hold slack FF, model / block
   * - enq_*, rsp_*, 445 ps
     - 49.8
     - 103.4
     - 566.9
     - 297.4 / 305.5
     - 15.1 / 14.9
   * - deq_*, rel_*, 500 ps
     - 150.6
     - 106.2
     - 685.1
     - 124.2 / 132.6
     - 16.2 / 15.4
   * - crd_*, 680 ps
     - -11.3
     - 71.6
     - 397.3
     - 297.9 / 307.2
     - 6.4 / 6.0
   * - scan_*, 40%
     - -4.4
     - 107.7
     - 575.7
     - 289.2 / 297.7
     - 11.0 / 11.1

Port by port on the base revision, the slack through the model less the block's own came to:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold FF
     - Hold SS
     - Setup FF
   * - inputs
     - -3.5 to +0.2 ps
     - -0.2 to +3.7 ps
     - -0.2 to +4.4 ps
     - -3.0 to +0.1 ps
   * - outputs
     - -23.8 to -8.1 ps
     - -9.4 to -3.7 ps
     - -23.8 to -8.2 ps
     - -9.5 to -3.7 ps

The shift mode gave the same for the functional ports, and scan_en's setup arc is 847.9 ps at SS. The mean clock arrival at the registers was 251.7 ps (core_clk) and 178.7 ps (mac_clk) at SS, 140.5 and 97.2 ps at FF, on the base revision, and 284.7, 190.5, 156.9 and 101.6 ps on the ECN revision. The ECN revision's inputs read -3.4 to +3.0 ps off the block and its outputs up to 33.4 ps worse, within core_clk's spread of 45.4 ps at SS.

The exceptions warning
----------------------

The model writer warned, in every mode and corner, that it leaves out exceptions given with -to or -through. The cause is the four bounds between core_clk and mac_clk in each mode (set_max_delay and set_false_path -hold, each -from one clock -to the other). The writer starts every port path unclocked, so no bound between two clocks can reach a port arc. Written without them, the models of both modes at SS and FF came out identical to the byte, and the warning was gone; this held on the earlier and on the current base layout. The hand-off now writes the models from constraints without those four bounds, and it stops on any other exception with -to or -through, which ``make handoff-sdc-fails`` shows. None of the exceptions can be rewritten by -from alone: a clock-to-clock bound given -from one clock would also cover that clock's own paths, and the reset exceptions are -from only already. The constraints are unchanged.

.. list-table:: Exceptions of both modes and the model's port arcs that each touches
   :header-rows: 1
   :widths: 30 10 32 28

   * - Exception
     - Mode
     - Port arcs
     - In the model
   * - set_case_analysis 0 on scan_en
     - func
     - scan_en has no arcs. scan_in keeps its arcs, as the scan flop's SI checks hold whatever SE is.
     - carried, as arcs left out
   * - set_max_delay 1.111 ns -ignore_clock_latency and set_false_path -hold, core_clk to mac_clk and back
     - func
     - none: every port's arcs run to its own clock
     - left out, model identical
   * - set_max_delay 1.111 ns -ignore_clock_latency -from core_rst_n and mac_rst_n
     - func
     - recovery (setup) arcs of core_rst_n to core_clk and mac_clk and of mac_rst_n to mac_clk, and core_rst_n to enq_ready and rsp_valid
     - no effect, model identical: the recovery arcs count clock latency (137 ps more slack at the top on mac_rst_n), the hand-off constraints keep the bound to the outputs exactly
   * - set_false_path -hold -from core_rst_n and mac_rst_n
     - func
     - the resets' removal (hold) arcs
     - carried: three hold arcs appear when it is taken out
   * - set_max_delay 10 ns -ignore_clock_latency and set_false_path -hold, core_clk to mac_clk and back
     - shift
     - core_rst_n to mac_clk (the MAC side's core reset synchronizer), and scan_en's launch on one clock to the other's flops and gates
     - left out, model identical; the hand-off constraints keep the four lines for the top

No mode has set_multicycle_path, set_disable_timing or clock groups. The shift mode has its own models, because its port arcs differ from the func ones at scan_en and at both resets.

Finding the model's match with the block
-----------------------------------------

The first read-back, on the earlier base layout, wrote one file of constraints for each mode, with each budget against the mean clock arrival as a number, SS for the -max budgets and FF for the -min ones, and it took the model's instance out of the global derates. Through the model the worst port of each group then read 7 to 38 ps better than in the block. Two causes showed in the path reports. Sign-off counts each budget from a reference register's arrival with the 5% derate on that register's clock path (late at 272.6 ps for an input at SS, against a mean of 251.2 ps). The model writer leaves the derate out of the clock-to-output arcs while it keeps it in the setup and hold arcs: models written with and without set_timing_derate had identical clock-to-output tables and different check tables. The constraints now give the reference register's early and late arrival, and the read-back derates the model's instance like any cell.

.. list-table:: Earlier base layout, worst port slack, model / block, in ps
   :header-rows: 1

   * - Ports
     - Setup SS, first read-back
     - Setup SS, after the fix
     - Hold FF, first read-back
     - Hold FF, after the fix
   * - enq_*, rsp_*
     - 338.7 / 317.2
     - 282.2 / 295.2
     - 20.2 / 8.2
     - 8.6 / 8.2
   * - deq_*, rel_*
     - 184.2 / 146.4
     - 133.5 / 146.4
     - 24.6 / 12.7
     - 13.0 / 12.7
   * - crd_*
     - 331.8 / 309.4
     - 300.1 / 309.4
     - 15.3 / 8.0
     - 8.5 / 8.0
   * - scan_*
     - 331.7 / 297.3
     - 284.2 / 297.3
     - 20.4 / 8.8
     - 8.8 / 8.8

Once the read-back compared hold at SS and setup at FF as well, scan_en showed -40.7 ps of hold at SS through the model against +60.0 ps in the block: the -min budget counted from the FF arrival, 101 ps early at SS. Each mode's constraints are now written once for each corner, with that corner's arrivals, beside the model of the same corner.

What remains is a known shortfall in each direction. An output reads worse through the model by the clock reconvergence credit that sign-off gives it against the reference register, since a number shares no clock path with the output's register. The credit is at most the reference register's late less early arrival (41.0 ps for core_clk and 23.5 ps for mac_clk at SS on the base revision), and the read-back holds outputs to it. An input reads a few ps off, most often better in hold, because the model's lumped pin capacitance loads the driver without the resistance of the wire inside the block (rel_data[10]: 40.6 ps of hold at FF through the model, 36.2 ps in the block, on the earlier layout). The read-back holds inputs to 7 ps either way.

Reset assertion through the synchronizers
-----------------------------------------

deq_valid and crd_out_valid fall at a reset's assertion through the asynchronous clear of their domain's reset synchronizer, which the timer does not pass, so neither the block's own timing nor the models hold these paths. A separate session on each final layout, func mode at SS, with the timer's preset and clear arcs enabled, gave::

  base  deq_valid (output)       required 611.00  actual 578.13  slack  32.87 (MET)   from core_rst_n
  base  crd_out_valid (output)   required 431.00  actual 279.86  slack 151.14 (MET)   from mac_rst_n
  ECN   deq_valid (output)       required 611.00  actual 537.74  slack  73.26 (MET)   from core_rst_n
  ECN   crd_out_valid (output)   required 431.00  actual 303.22  slack 127.78 (MET)   from mac_rst_n

Both meet the func bound of one core_clk period less the output budget. No project check holds them.

Checks seen to fail
-------------------

``make handoff-readback-fails`` read back the base revision's views with deq_data[63] left out of the abstract, scan_en left out of the shift model at FF and a decap cell added to the netlist. The read-back failed on all three::

  FAIL ports (...): deq_data[63] missing from LEF; scan_en missing from Liberty shift_fast
  FAIL netlist without fill, tap and decap cells: 1 x DECAPx2_ASAP7_75t_R

``make handoff-pins-fails`` moved deq_data[63] by 0.768 um along the east edge in a copy of the final DEF::

  FAIL pins: 1 of 319 pins differ
    deq_data[63] is output east M4 195.654 85.308 0.084 0.024 in build/handoff/balingen_mmu_pins.txt and
    output east M4 195.654 86.076 0.084 0.024 in build/cases/handoff/moved_pins.txt

``make handoff-sdc-fails`` gave the constraint writer an SDC with a set_false_path -to and one that sources a file, and it refused both::

  standalone_sdc: FAIL build/cases/handoff/to_exception.sdc: the model would leave out this exception, so the model
    could be too tight: set_false_path -hold -to [get_ports {scan_out[0]}]
  standalone_sdc: FAIL build/cases/handoff/sourcing.sdc sources a file that integration lacks: source /work/local/extra.tcl

Without its final layout a revision's hand-off stops before any view is written, and a session that cannot read a Liberty file or the final database stops it too: one ``make handoff`` stopped so while a layout was being rebuilt under it.

Not checked
-----------

The hand-off constraints were read by OpenROAD's timer alone, and the models and the abstract by the same tool that wrote them. The GDS is copied from the final layout and was not checked again, and the pin shapes of the abstract were not compared with the DEF's. The chain lengths and the reset assertion paths above came from separate runs of the scan shift script and of the timer, not from ``make handoff``.
