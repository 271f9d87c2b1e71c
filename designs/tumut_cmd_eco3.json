{
  "top": "tumut_cmd",
  "files": [
    "build/eco3/rtl/tumut_pkg.sv",
    "build/eco3/rtl/ahb_regs.sv",
    "build/eco3/rtl/ahb_response.sv",
    "build/eco3/rtl/cclm_params.sv",
    "build/eco3/rtl/clock_gate.sv",
    "build/eco3/rtl/cost_select.sv",
    "build/eco3/rtl/cost_unit.sv",
    "build/eco3/rtl/engine_control.sv",
    "build/eco3/rtl/hadamard4.sv",
    "build/eco3/rtl/intra_predictor.sv",
    "build/eco3/rtl/job_input.sv",
    "build/eco3/rtl/linear_model_lane.sv",
    "build/eco3/rtl/luma_downsampler.sv",
    "build/eco3/rtl/mean_divider.sv",
    "build/eco3/rtl/pipe_delay.sv",
    "build/eco3/rtl/prediction_lane.sv",
    "build/eco3/rtl/rank_best3.sv",
    "build/eco3/rtl/reference_file.sv",
    "build/eco3/rtl/reset_sync.sv",
    "build/eco3/rtl/result_output.sv",
    "build/eco3/rtl/satd_stream.sv",
    "build/eco3/rtl/slope_divider.sv",
    "build/eco3/rtl/sram_128x64.sv",
    "build/eco3/rtl/sram_256x128.sv",
    "build/eco3/rtl/sram_256x64.sv",
    "build/eco3/rtl/sync_2ff.sv",
    "build/eco3/rtl/window_shifter.sv",
    "build/eco3/rtl/tumut_cmd.sv"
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
      "build/eco3/tb/tumut_tb_pkg.sv",
      "build/eco3/tb/tumut_cmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/tests/cases"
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
