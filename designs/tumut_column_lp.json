{
  "top": "tumut_column",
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
    "build/lp/rtl/tumut_cmd.sv",
    "build/lp/rtl/tumut_column.sv"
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
      "build/lp/tb/tumut_tb_pkg.sv",
      "build/lp/tb/tumut_column_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=column",
      "+test=workload",
      "+test=resets",
      "+test=far_reference",
      "+test=reset_pulses",
      "+test=errors",
      "+test=ready_holdoff",
      "+test=ready_holdoff +period_ns=2.0"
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
