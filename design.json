{
  "top": "cloncurry_sova",
  "files": [
    "rtl/cloncurry_sova_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_single_port_256x64.sv",
    "rtl/sram_two_port_256x32.sv",
    "rtl/minimum_tree.sv",
    "rtl/branch_metric.sv",
    "rtl/add_compare_select.sv",
    "rtl/early_decision.sv",
    "rtl/block_framing.sv",
    "rtl/trace_forward.sv",
    "rtl/trellis_back_step.sv",
    "rtl/survivor_memory.sv",
    "rtl/tracer_array.sv",
    "rtl/reliability_update.sv",
    "rtl/block_analyzer.sv",
    "rtl/flip_set_search.sv",
    "rtl/reorder_buffer.sv",
    "rtl/parity_postprocessor.sv",
    "rtl/register_ring.sv",
    "rtl/cloncurry_sova.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cloncurry_sova_tb",
    "files": ["tb/cloncurry_sova_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=sync_faults",
      "+test=failed_blocks",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_counters",
      "+test=competitors_final",
      "+test=single_predecessor",
      "+test=configured_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cloncurry_sova_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/cloncurry_sova_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
