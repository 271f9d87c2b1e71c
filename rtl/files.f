# Design sources of tumut_cmd, package first
rtl/tumut_pkg.sv
rtl/ahb_regs.sv
rtl/ahb_response.sv
rtl/cclm_params.sv
rtl/clock_gate.sv
rtl/cost_select.sv
rtl/cost_unit.sv
rtl/engine_control.sv
rtl/hadamard4.sv
rtl/intra_predictor.sv
rtl/job_input.sv
rtl/linear_model_lane.sv
rtl/luma_downsampler.sv
rtl/mean_divider.sv
rtl/pipe_delay.sv
rtl/prediction_lane.sv
rtl/rank_best3.sv
rtl/reference_file.sv
rtl/reset_sync.sv
rtl/result_output.sv
rtl/satd_stream.sv
rtl/slope_divider.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sync_2ff.sv
rtl/window_shifter.sv
rtl/tumut_cmd.sv
