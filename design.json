{
  "top": "goral_bpr",
  "files": [
    "rtl/bpr_pkg.sv",
    "rtl/bpr_clock_gate.sv",
    "rtl/bpr_cost.sv",
    "rtl/bpr_cost_compress.sv",
    "rtl/bpr_cost_hadamard.sv",
    "rtl/bpr_cost_satd.sv",
    "rtl/bpr_decide.sv",
    "rtl/bpr_fill.sv",
    "rtl/bpr_interp.sv",
    "rtl/bpr_interp_hfilter.sv",
    "rtl/bpr_interp_taps.sv",
    "rtl/bpr_interp_vfilter.sv",
    "rtl/bpr_job.sv",
    "rtl/bpr_regs.sv",
    "rtl/bpr_reset_pipe.sv",
    "rtl/bpr_result.sv",
    "rtl/bpr_scale.sv",
    "rtl/bpr_scale_multiply.sv",
    "rtl/bpr_seq.sv",
    "rtl/bpr_seq_rate.sv",
    "rtl/bpr_seq_support.sv",
    "rtl/bpr_sram_128x64.sv",
    "rtl/bpr_sram_64x256.sv",
    "rtl/bpr_src.sv",
    "rtl/bpr_win.sv",
    "rtl/goral_bpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_ctl",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "goral_bpr_tb",
    "files": [
      "tb/bpr_model_pkg.sv",
      "tb/bpr_stimulus_pkg.sv",
      "tb/goral_bpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fractional",
      "+test=shapes",
      "+test=precision",
      "+test=backpressure",
      "+test=banks",
      "+test=resets",
      "+test=errors",
      "+test=registers",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bpr_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/flow.sdc"
    ]
  },
  "goal": {
    "figure": "block32_cycles_at_row8",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}