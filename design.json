{
  "top": "redonda_eq",
  "files": [
    "rtl/redonda_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/carry_select_add.sv",
    "rtl/reset_sync.sv",
    "rtl/branch_intake.sv",
    "rtl/branch_derotator.sv",
    "rtl/branch_sample_buffer.sv",
    "rtl/branch_estimator.sv",
    "rtl/branch_table_builder.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/branch_metric_generator.sv",
    "rtl/eq_branch.sv",
    "rtl/stream_slice.sv",
    "rtl/burst_sequencer.sv",
    "rtl/modulation_detector.sv",
    "rtl/metric_adder.sv",
    "rtl/acs_unit.sv",
    "rtl/survivor_memory.sv",
    "rtl/traceback_unit.sv",
    "rtl/soft_output.sv",
    "rtl/redonda_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "redonda_eq_tb",
    "files": [
      "tb/redonda_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config +seed=1",
      "+test=markers +next=dropped_ahead,lost_marker_ahead,dropped_fifth_late0",
      "+test=corners +next=dropped_queued,reset_markers",
      "+test=boundaries +next=lost_marker_back,numbers_differ,processed_clears_list",
      "+test=ties +next=dropped_idle,config_behind,dropped_held",
      "+test=psk_bits +next=dropped_renamed,dropped_fifth_late2",
      "+test=reset +seed=3",
      "+test=reset_config",
      "+test=reset_trellis +seed=30",
      "+test=reset_start +seed=5",
      "+test=stalls +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/redonda.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "eq_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/redonda_eq/config.mk",
    "sdc": [
      "constraints/redonda_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_psk_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
