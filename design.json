{
  "top": "peq_solver",
  "files": [
    "rtl/reset_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/booth_multiplier.sv",
    "rtl/probe_accumulator.sv",
    "rtl/butterfly.sv",
    "rtl/window_denoise.sv",
    "rtl/transform_engine.sv",
    "rtl/reciprocal_unit.sv",
    "rtl/regularized_inverse.sv",
    "rtl/compounder.sv",
    "rtl/scheduler.sv",
    "rtl/csr_block.sv",
    "rtl/peq_solver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "peq_solver_tb",
    "files": [
      "tb/peq_solver_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=backpressure +seed=1",
      "+test=registers",
      "+test=abort",
      "+test=sets",
      "+test=coef_reset",
      "+test=resets",
      "+test=reset_cuts",
      "+test=power_up +order=cfg_first",
      "+test=power_up +order=core_first",
      "+test=reset_alone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/peq_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
