Sign-off on the frozen outline
==============================

The base revision was rebuilt from synthesis to GDS on the frozen core of 191.376 x 127.44 um (RTL of commit af998eb, flow of commit 0f1ebf6, eight threads, 4 minutes 11 seconds for every stage), and ``signoff run signoff/balingen_mmu.toml --record`` was run on it whole: both modes, SS, TT and FF. It took 41 minutes with ten cores and gave::

  PASS  crossings    11 of 11 items passed
  PASS  slack        45 of 45 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_rsp_latency_max=3 synth_cells=48818
    die_area_um2=25785 core_area_um2=24389 cell_area_um2=9489.8 wire_length_um=4.322e+05 power_mw=48.609
    period_ns=1.111 setup_slack_ns=0.045146 hold_slack_ns=0.008681
  SIGNOFF PASS balingen_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well (lock, placement, size, structure, grid, design, bench, macros, coverage, parasitics, electrical, corners, equiv, routing, rtl, power, gatesim, exceptions, clocks, constrained, sdc, goals). record was not applicable because this run wrote runs/signoff.csv.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First sign-off (final-1)
     - Frozen outline (final-5)
   * - verdict
     - FAIL (5 checks)
     - PASS
   * - setup slack, func SS
     - +38.6 ps
     - +45.1 ps
   * - hold slack, worst (mode, corner)
     - -24.2 ps (shift SS, reset removal)
     - +8.7 ps (func and shift FF)
   * - mutants caught
     - 25 of 30
     - 27 of 30 (20 of 20 in control logic)
   * - lines / branches covered
     - 99.3% / 98.9%
     - 99.3% / 99.3%
   * - clock skew / latency / clock slew
     - 29.4 / 242 ps / 32 ps
     - 28.3 / 252 ps / 33 ps
   * - power (workload at TT), of it macros
     - 48.1 mW, 35.1 mW
     - 48.6 mW, 35.1 mW
   * - static IR drop
     - 1.34%
     - 1.21% (8.5 mV)
   * - core
     - 189.6 x 129.6 um
     - 191.376 x 127.44 um
   * - utilization, plan's / sign-off's
     - 50.4% / 62.5%
     - 51.7% / 63.2%

The project's own checks on the same layout: ``make check-clock-tree`` gives core_clk skew 37.9 ps at SS and 20.3 ps at FF over 13,219 sinks with the twelve SRAM clock pins (PASS against 40 ps); ``make scan-shift`` shifts all 13,481 scan flops on twelve chains (eleven of 1,200 or 1,201 on core_clk, 276 on mac_clk); ``tests/check_slvt_share.py`` counts 5.5% SLVT cells; ``tests/check_floorplan.py`` passes on the routed DEF; ``make loop-paths`` is in the run record "Loop paths on the frozen outline".

Two of the project's scripts failed on this layout before they passed, and were fixed in the scripts, not in the layout: the scan shift test stopped its trace at a CKINVDCx20 that repair had put on chain 0, though the simulation itself shifted the chain correctly, and the floorplan check read the routing points of a routed DEF as connections and crashed. The first fix is in commit 0f1ebf6, the second later.

Left open or estimated: the SRAM figures rest on typical-only Liberty derated by 10%, so every path through the macros and their power and IR share are estimates. Three mutants survive (the transmit counters' drain pointer, the E1 clock gate forced open during reset, and queue 15's blocked-bank test); the first two change nothing at the ports, and the third only changes which cycle a refill read is retried. The fast-corner Liberty of the flow warns that the XOR2 and XNOR2 arcs of one RVT file are skipped (STA-1122); sign-off's own timing passed hold at FF, but the flow's hold repair may have seen those paths optimistically. Hold at FF has 8.7 ps of margin.
