{
  "top": "balingen_mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_sram_sp_256x64.sv",
    "rtl/mmu_sram_2p_32x46.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_sync.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/balingen_mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "mac_clk", "period_ns": 1.2412, "target_ns": 1.2412}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mac_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "balingen_mmu_tb",
    "files": ["model/mmu_model_pkg.sv", "tb/balingen_mmu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mmu_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/balingen_mmu_func.sdc"]},
  "goal": {"figure": "bench_dequeue_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
