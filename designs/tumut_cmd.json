{
  "top": "tumut_cmd",
  "files": [
    "rtl/tumut_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/ahb_response.sv",
    "rtl/cclm_params.sv",
    "rtl/clock_gate.sv",
    "rtl/cost_select.sv",
    "rtl/cost_unit.sv",
    "rtl/engine_control.sv",
    "rtl/hadamard4.sv",
    "rtl/intra_predictor.sv",
    "rtl/job_input.sv",
    "rtl/linear_model_lane.sv",
    "rtl/luma_downsampler.sv",
    "rtl/mean_divider.sv",
    "rtl/pipe_delay.sv",
    "rtl/prediction_lane.sv",
    "rtl/rank_best3.sv",
    "rtl/reference_file.sv",
    "rtl/reset_sync.sv",
    "rtl/result_output.sv",
    "rtl/satd_stream.sv",
    "rtl/slope_divider.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/window_shifter.sv",
    "rtl/tumut_cmd.sv"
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
      "tb/tumut_tb_pkg.sv",
      "tb/tumut_cmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=mix",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=workload",
      "+test=overlap",
      "+test=rst_compute",
      "+test=rst_fabric",
      "+test=config_reset",
      "+test=regs",
      "+test=edge",
      "+test=far_reference"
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
