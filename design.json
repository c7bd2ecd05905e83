{
  "top": "balingen_mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_sram_sp_256x64.sv",
    "rtl/mmu_sram_2p_32x46.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_revision_bit.sv",
    "rtl/mmu_sync.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/mmu_write_queue.sv",
    "rtl/mmu_free_list.sv",
    "rtl/mmu_bank_ctrl.sv",
    "rtl/mmu_post_queue.sv",
    "rtl/mmu_desc_store.sv",
    "rtl/mmu_port_picker.sv",
    "rtl/mmu_divide_row.sv",
    "rtl/mmu_deficit.sv",
    "rtl/mmu_queue_head.sv",
    "rtl/mmu_scheduler.sv",
    "rtl/mmu_egress.sv",
    "rtl/mmu_fifo_write.sv",
    "rtl/mmu_fifo_read.sv",
    "rtl/mmu_credit_mac.sv",
    "rtl/mmu_credit.sv",
    "rtl/mmu_ingress.sv",
    "rtl/mmu_admission.sv",
    "rtl/mmu_config_register.sv",
    "rtl/mmu_config.sv",
    "rtl/mmu_statistics.sv",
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
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=admission",
      "+test=store",
      "+test=scheduler",
      "+test=credit",
      "+test=statistics",
      "+test=core_reset",
      "+test=mac_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mmu_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/balingen_mmu_func.sdc"]},
  "goal": {"figure": "bench_dequeue_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
