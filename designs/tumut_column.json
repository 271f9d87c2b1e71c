{
  "top": "tumut_column",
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
    "rtl/tumut_cmd.sv",
    "rtl/tumut_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk_0",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "hclk_1",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "hclk_2",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "hclk_3",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n_0",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tumut_column_tb",
    "files": [
      "tb/tumut_tb_pkg.sv",
      "tb/tumut_column_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=column",
      "+test=workload",
      "+test=resets",
      "+test=far_reference",
      "+test=reset_pulses"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "tumut_cmd",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tumut_column.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
