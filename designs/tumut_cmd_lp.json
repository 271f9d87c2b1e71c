{
  "top": "tumut_cmd",
  "files": [
    "build/lp/rtl/tumut_pkg.sv",
    "build/lp/rtl/ahb_regs.sv",
    "build/lp/rtl/ahb_response.sv",
    "build/lp/rtl/cclm_params.sv",
    "build/lp/rtl/clock_gate.sv",
    "build/lp/rtl/cost_select.sv",
    "build/lp/rtl/cost_unit.sv",
    "build/lp/rtl/engine_control.sv",
    "build/lp/rtl/hadamard4.sv",
    "build/lp/rtl/intra_predictor.sv",
    "build/lp/rtl/job_input.sv",
    "build/lp/rtl/linear_model_lane.sv",
    "build/lp/rtl/luma_downsampler.sv",
    "build/lp/rtl/mean_divider.sv",
    "build/lp/rtl/pipe_delay.sv",
    "build/lp/rtl/prediction_lane.sv",
    "build/lp/rtl/rank_best3.sv",
    "build/lp/rtl/reference_file.sv",
    "build/lp/rtl/reset_sync.sv",
    "build/lp/rtl/result_output.sv",
    "build/lp/rtl/satd_stream.sv",
    "build/lp/rtl/slope_divider.sv",
    "build/lp/rtl/sram_128x64.sv",
    "build/lp/rtl/sram_256x128.sv",
    "build/lp/rtl/sram_256x64.sv",
    "build/lp/rtl/sync_2ff.sv",
    "build/lp/rtl/window_shifter.sv",
    "build/lp/rtl/tumut_cmd.sv"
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
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": false
    }
  ],
  "bench": {
    "top": "tumut_cmd_tb",
    "files": [
      "build/lp/tb/tumut_tb_pkg.sv",
      "build/lp/tb/tumut_cmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=mix",
      "+test=stalls +seed=1",
      "+test=workload",
      "+test=overlap",
      "+test=rst_compute",
      "+test=rst_fabric",
      "+test=config_reset",
      "+test=regs",
      "+test=edge",
      "+test=far_reference",
      "+test=rst_copy_pulse",
      "+test=write_fabric_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tumut_cmd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_job_cycles_16x16",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
