{
  "top": "tumut_column",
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
    "build/eco3/rtl/tumut_cmd.sv",
    "build/eco3/rtl/tumut_column.sv"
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
      "build/eco3/tb/tumut_tb_pkg.sv",
      "build/eco3/tb/tumut_column_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/tests/cases"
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
