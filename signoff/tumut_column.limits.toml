# Four-high Tumut-CMD column: the specification's sign-off limits

kind = "block"
kit  = "asap7"

# Abutted copies of the hardened block, with no standard cells planned here
cells = 100

[limits]
ir_drop_pct = 1.5           # of the 2% per rail, fed from the bumps; each block takes 0.5

[routing]
top_layer        = "M7"     # M8 and M9 carry power
top_supply_layer = "M9"

[timing]
max_delay_ns = 3.0          # the feedthrough chain: 1.25 ns request arrival, clock latency and four 250 ps stages

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# Ports

[[timing.port]]
name      = ["job_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 0.45]
load_ff   = 10.0            # across a channel

# Feedthrough outputs are timed port to port, with no register behind them
[[timing.port]]
name      = ["ahb_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Outline: four blocks of 228.096 um by 142.560 um, abutted north to south

[[goal]]
figure = "die_area_um2"
min    = 130069.0
max    = 130070.0
