Loop paths on the frozen outline
================================

The two one-cycle loops were reported on the routed layout of the frozen outline (flow run final-5 in the table of runs, commit 3273f3d), on extracted parasitics at SS with the functional constraints (5% derate, 10% on the SRAMs, 33 ps uncertainty) and propagated clocks, by ``make loop-paths`` (flow/loop_paths.tcl). It answers reviews R9 and R10.

.. list-table::
   :header-rows: 1

   * - Loop
     - Worst path
     - Cells after the launching flop, buffers included
     - Slack at SS
   * - Admission (E2)
     - u_admission.e2_pair[0] to u_admission.current_lossless[13]
     - 21
     - +44.6 ps
   * - Scheduler pick
     - u_scheduler.port_ok[0] to u_scheduler.pick_clears
     - 24
     - +83.4 ps
   * - Clock-gate enables (any)
     - u_desc_store...u_free_list.list_count[0] to a write-queue entry's gate enable, bank 4
     - 
     - +59.1 ps

The admission loop's worst path runs from the registered VC index of the request at E2 through the select of its pair's counters, the carry chain of the lossless sum (six full adders) and the forwarding muxes back into the loop register::

  Startpoint: u_admission.e2_pair[0]$_SDFF_PP0_
  Endpoint: u_admission.current_lossless[13]$_SDFF_PP0_
       1111.0 1111.0   clock core_clk (rise edge)
        228.6 1339.6   clock network delay (propagated)
                44.6   slack (MET)

Both loops stay inside their regions (admission west, pick east), so no loop path crosses the bank row (R9). The worst clock-gate enable lies in the descriptor store's write queues, which no loop writes, and has 59.1 ps to spare: no loop register is gated by its own decision (R10).

Counted with the repair buffers, both paths are slightly over the plan's estimate of about 20 levels, and both meet the period with margin.
