{
  "top": "rxe",
  "files": [
    "rtl/rxe_sram_512x64.sv",
    "rtl/rxe_sram_256x32.sv",
    "rtl/rxe_sram_64x64.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sync.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_ingress.sv",
    "rtl/rxe_reorder_ring.sv",
    "rtl/rxe_reorder.sv",
    "rtl/rxe_realign.sv",
    "rtl/rxe_aes_sbox.sv",
    "rtl/rxe_aes_round.sv",
    "rtl/rxe_aes_ctr.sv",
    "rtl/rxe_deagg.sv",
    "rtl/rxe_crc32.sv",
    "rtl/rxe_revision.sv",
    "rtl/rxe_config.sv",
    "rtl/rxe_egress_fifo.sv",
    "rtl/rxe_egress.sv",
    "rtl/rxe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_egr", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_egr_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rxe_tb",
    "files": ["model/rxe_model_pkg.sv", "tb/rxe_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder",
      "+test=loss",
      "+test=late",
      "+test=contexts",
      "+test=unseeded",
      "+test=management",
      "+test=backpressure",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_egr"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rxe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/rxe_func.sdc", "constraints/rxe_shift.sdc"]
  },
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
