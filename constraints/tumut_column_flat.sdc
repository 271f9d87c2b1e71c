# ============================================================================
# tumut_column_flat.sdc : column constraints for flat timing of the blocks
# ============================================================================
# Flat timing sees the blocks' own registers, which the column's sign-off
# sees only through the blocks' timing views. The blocks' clock-domain
# crossings keep the bounds that the block's constraints give them.

# Port budgets count from the registers' mean arrival, measured here
set column_own_arrival 1
source constraints/tumut_column.sdc

# Configuration data from hclk must settle within one clk period, because the
# request toggles one hclk cycle after the data and takes two clk edges to be seen
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Status data towards hclk is bounded by one hclk period for the same reason
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
