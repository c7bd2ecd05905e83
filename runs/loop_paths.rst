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

ECN revision
------------

``make REVISION=ecn loop-paths`` reports, on the ECN revision's final layout (flow run ecn-1 in the table of runs, RTL and flow of commit 491bfe2), the same loops with the ECN ramp and mark paths added, and checks that no ECN register reaches a loop register. The base revision's figures beside them come from ``make loop-paths`` on the base revision's final layout of the same commit (flow run final-6). Both are at SS on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst path, ECN revision
     - Slack, ECN
     - Slack, base
   * - Admission loop (E2)
     - u_admission.rel_pair_q[1] to u_admission.current_lossless[12]
     - +67.3 ps
     - +31.5 ps
   * - Scheduler pick loop
     - u_scheduler.gen_queue[12].u_queue_head.pending[7] to u_scheduler.pick_clears
     - +116.4 ps
     - +36.5 ps
   * - ECN ramp (E1 class select and multiply)
     - u_ingress.e1_class[2] to u_ecn.e2_ramp[9]
     - +33.5 ps
     -
   * - ECN mark (E2 compare to the post register)
     - u_admission.current_depth[0] to u_admission.enq_post_descriptor[63]
     - +164.5 ps
     -

The check of the ECN registers printed::

  loop paths: 0 paths from 446 registers (u_ecn.*/CLK) into 70 loop register inputs

so the mark and ramp stay outside both loops. ``make REVISION=ecn loop-paths-fails`` starts the same check from the admission unit's E2 registers, which do feed the loop, and it fails as it should (``1 paths from 90 registers``).

The ramp is the ECN revision's longest path: after the launching flop come five levels of class select and about twenty of the multiply's full-adder chain, as the design review found (E3). It meets the period with 33.5 ps at SS, so it keeps its one-cycle form. The mark path reads current_depth and has 164.5 ps to spare. The loops differ between the two layouts by placement alone, since the ECN logic writes no loop register.
