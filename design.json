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
      "+test=registers,linear_reset,fir_adapt,startup_nonlinear_a,startup_nonlinear_b",
      "+test=table_preload,forwarding,coefficient_write,offset_small_step",
      "+test=target_inverted,target_scaled,lms_error_limits,loop_saturation,integrator_limit,startup_nonlinear_c,fir_open_post121",
      "+test=slip,slow_clock,lock_mild,lock_mild_frozen",
      "+test=gain_offset,main_tap_clamp,startup_nonlinear_d,fir_open",
      "+test=longrun,lock_post121,lock_post121_frozen",
      "+test=signal_free,startup_errors,fir_drift,startup_tanh",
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
