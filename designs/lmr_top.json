{
  "top": "lmr_top",
  "files": [
    "rtl/lmr_sync.sv",
    "rtl/lmr_reset_sync.sv",
    "rtl/lmr_clock_gate.sv",
    "rtl/lmr_handshake_receiver.sv",
    "rtl/lmr_ring_station.sv",
    "rtl/lmr_mbist.sv",
    "rtl/lmr_sram_bank.sv",
    "rtl/lmr_bank_pipe.sv",
    "rtl/lmr_weight.sv",
    "rtl/lmr_voxel_gen.sv",
    "rtl/lmr_desc_rx.sv",
    "rtl/lmr_part_drain.sv",
    "rtl/lmr_part_ctrl.sv",
    "rtl/lmr_part.sv",
    "rtl/lmr_mul.sv",
    "rtl/lmr_cordic.sv",
    "rtl/lmr_lor.sv",
    "rtl/lmr_tof.sv",
    "rtl/lmr_kernel.sv",
    "rtl/lmr_descriptor.sv",
    "rtl/lmr_sram_fifo.sv",
    "rtl/lmr_evt_fifo.sv",
    "rtl/lmr_sram_table.sv",
    "rtl/lmr_crystal_table.sv",
    "rtl/lmr_broadcast.sv",
    "rtl/lmr_drain_merge.sv",
    "rtl/lmr_top_ctrl.sv",
    "rtl/lmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lmr_tb",
    "files": ["tb/lmr_tb_pkg.sv", "tb/lmr_ring_host.sv", "tb/lmr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=credits",
      "+test=resets",
      "+test=reset_sweep",
      "+test=bist",
      "+test=table",
      "+test=overlap",
      "+test=bist_order",
      "+test=kernel_write",
      "+test=ring_after_reset",
      "+test=drop_count +limit_us=15000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lmr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "lmr_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lmr_top/config.mk", "sdc": ["constraints/lmr_top/flow.sdc"]},
  "goal": {"figure": "bench_cycles_per_event", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Resolver Data Processing for the Wire Scanner (Expos)"]}
}
