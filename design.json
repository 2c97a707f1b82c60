{
  "top": "thurso_crx",
  "files": [
    "rtl/crx_pkg.sv",
    "rtl/crx_clock_gate.sv",
    "rtl/crx_clock_mux.sv",
    "rtl/crx_reset_sync.sv",
    "rtl/crx_sync.sv",
    "rtl/crx_history_ram.sv",
    "rtl/crx_cmul.sv",
    "rtl/crx_mimo_eq.sv",
    "rtl/crx_derotate.sv",
    "rtl/crx_decide.sv",
    "rtl/crx_gradient.sv",
    "rtl/crx_tap_hold.sv",
    "rtl/crx_slice.sv",
    "rtl/crx_clock_gen.sv",
    "rtl/crx_input_dist.sv",
    "rtl/crx_decision_out.sv",
    "rtl/crx_tap_update.sv",
    "rtl/crx_phase_loop.sv",
    "rtl/crx_lock_detect.sv",
    "rtl/crx_config.sv",
    "rtl/crx_tap_history.sv",
    "rtl/thurso_crx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_div2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_div4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thurso_crx_tb",
    "files": [
      "tb/thurso_crx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_i2",
      "+test=gaps",
      "+test=saturation",
      "+test=latency",
      "+test=resets",
      "+test=reset_min",
      "+test=config",
      "+test=history",
      "+test=restore_load",
      "+test=div2_reset",
      "+test=reset_history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crx_model.py",
  "macros": [
    "fakeram_256x64",
    "crx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/thurso_crx_func.sdc",
      "constraints/thurso_crx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_core_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
