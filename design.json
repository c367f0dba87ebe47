{
  "top": "alewife_rdc",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_sync.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_table_ram.sv",
    "rtl/rdc_afe_if.sv",
    "rtl/rdc_interp.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_fir_lms.sv",
    "rtl/rdc_slicer.sv",
    "rtl/rdc_vtable.sv",
    "rtl/rdc_out.sv",
    "rtl/rdc_timing_loop.sv",
    "rtl/rdc_gain_loop.sv",
    "rtl/rdc_ahb_slave.sv",
    "rtl/rdc_regs.sv",
    "rtl/alewife_rdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "alewife_rdc_tb",
    "files": [
      "tb/alewife_rdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers,linear_reset",
      "+test=table_preload,forwarding",
      "+test=target_inverted,loop_saturation,integrator_limit",
      "+test=slip,slow_clock",
      "+test=gain_offset,main_tap_clamp",
      "+test=longrun",
      "+test=ahb",
      "+test=saturation",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
