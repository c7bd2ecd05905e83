First whole sign-off run
========================

The first routed layout (flow run final-1 in the table of runs, RTL of commit a8d741a, built by the first version of the clock-tree and routing scripts, which were committed later) went through one whole ``signoff run signoff/balingen_mmu.toml`` in both modes and at the SS, TT and FF corners. It took 50 minutes on eight cores, with the layout flow running beside it, and peaked at about 23 GB.

Verdict and the lines of the report that failed::

  SIGNOFF FAIL balingen_mmu (not signed off): 24 passed; failed: mutants, structure, crossings, slack, record
  FAIL  structure    4 of 6 items passed
          fail constant_output: 9 constant outputs not listed ... crd_out_data[16] ...
          fail unread_input: 42 unread inputs not listed ... crd_in_data[16] ...
  FAIL  crossings    2 of 4 items passed
          fail unlisted/func: 394 crossings with no [[crossing]] entry
  FAIL  slack        42 of 45 items passed
          fail removal/shift/SS: -0.024163 ns (at least 0), core_rst_n to u_core_reset_sync.stage1_q$_DFF_PN0_/RESETN
  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  ERROR record       runs/signoff.csv has no row for balingen_mmu

Everything else passed: lock, design, bench, coverage (99.3% of lines, 98.9% of branches), gatesim, size, equiv, rtl, placement, macros, grid, routing (0 router violations), power, ir, drc (0 violations outside the stock rules), lvs, corners, parasitics, electrical, sdc, constrained, exceptions, clocks and goals.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +38.6 ps
   * - hold slack, func, FF
     - +9.0 ps
   * - hold slack, shift, SS (removal of core_rst_n)
     - -24.2 ps
   * - clock skew / latency / clock slew
     - 29.4 ps / 242 ps / 32 ps
   * - port skew
     - 21.0 ps
   * - power (workload, TT)
     - 48.1 mW, of which macros 35.1 mW
   * - static IR drop
     - 1.34% (9.4 mV), limit 2%
   * - cells in the synthesized netlist
     - 48,506
   * - core, die
     - 189.6 x 129.6 um, 193.97 x 133.92 um
   * - utilization, sign-off's (macros counted)
     - 62.5%
   * - utilization, plan's (cells and taps over core less macros)
     - 9,444 / 18,756 um2 = 50.4%

Diagnosis and fixes:

* structure: the unread inputs and constant outputs are the fields that the interface specification reserves or ignores (enq_data bits 23:0 and 43:40, rel_data bits 4:0, crd_in_data and crd_out_data bits 24:16). They are now listed under [[allow]] with that reason.
* crossings: the Gray pointers and the reset handshake states go through two-stage synchronizers, the FIFO words are read behind the synchronized pointers, and the raw resets reach only reset synchronizers. The entries are now listed, reset entries by mode.
* slack: in shift mode the reset ports are timed as synchronous inputs with the 40% budget and a minimum delay of 0, so the removal check at the reset synchronizers' first stage missed by 20 to 24 ps at every corner. The flow did not see it because it repaired only the functional constraints. It now also repairs removal on the reset inputs (flow run final-2); sign-off's timing group then passed 45 of 45 items on that layout.
* mutants: 25 of 30 caught against 26 required. Two of the five survivors are not visible at the ports (a clock-gate enable forced open during reset, and the order in which pending counts drain), and the testbench got directed cases for the posted write and post queues.
* record: the figures are recorded with ``--record`` once a run on the committed layout exists.

The power check counts each fakeram_256x64 at 4 mW and each fakeregfile_32x46 at 1.5 mW: the macros' timing views are rebuilt at run time with their own power set to zero, and power.macro_mw adds the assumed figure. The macro total is 35.11 mW against the 35.0 mW assumed; where the other 0.11 mW is booked was not traced.
