# Tumut-CMD hard macro: the specification's sign-off limits

kind = "block"
kit  = "asap7"

# Planned about 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 0.5           # of the 2% per rail, fed at the M9 pins; the column takes 1.5

[routing]
top_layer        = "M7"     # M8 and M9 carry power
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64  = 2.0
fakeram7_128x64 = 1.5

[timing]
max_delay_ns = 3.0          # the feedthrough bound: 2.0 ns request arrival, clock latency and 250 ps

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

# Throughput

[[goal]]
figure = "bench_job_cycles_16x16"
max    = 760

# Outline, fixed at RTL freeze: 528 rows, 228.096 um by 142.560 um

[[goal]]
figure = "die_area_um2"
min    = 32517.0
max    = 32518.0
