{
  "top": "mvem",
  "files": [
    "rtl/mvem_sync.sv",
    "rtl/mvem_reset_sync.sv",
    "rtl/mvem_reset_copy.sv",
    "rtl/mvem_clock_gate.sv",
    "rtl/mvem_sram_256x32.sv",
    "rtl/mvem_sram_256x64.sv",
    "rtl/mvem_seq.sv",
    "rtl/mvem_mapidx.sv",
    "rtl/mvem_interp.sv",
    "rtl/mvem_solve.sv",
    "rtl/mvem_integ.sv",
    "rtl/mvem_result.sv",
    "rtl/mvem_ring.sv",
    "rtl/mvem_mbist.sv",
    "rtl/mvem.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mvem_tb",
    "files": ["tb/mvem_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges,cap",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=overrun,act_room",
      "+test=bist,bist_tick,map_after_update",
      "+test=ring,copy_boundary,tick_before_load",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=3",
      "+test=capture_reload",
      "+test=capture_step"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvem_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mvem_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
