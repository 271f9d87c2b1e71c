# ============================================================================
# tumut_column_eco3.toml : sign-off configuration of the ECO 3 column
# ============================================================================

include = "signoff/tumut_column.limits.toml"
design  = "designs/tumut_column_eco3.json"

# The block's hand-off views; -D block_views=FOLDER times against another set
[vars]
block_views = "build/tumut_cmd_eco3"

[files]
synth = "build/tumut_column_eco3/synth.v"
def   = "build/tumut_column_eco3/final.def"
gds   = "build/tumut_column_eco3/final.gds"

# Modes; the constraints read the block's clock arrival beside its views
[[mode]]
name = "func"
sdc  = ["constraints/tumut_column.sdc"]
vars = { BLOCK_VIEWS = "$block_views" }

[[mode]]
name = "shift"
sdc  = ["constraints/tumut_column.sdc"]
vars = { BLOCK_VIEWS = "$block_views" }

# The virtual clocks that carry the blocks' register arrival keep the limits
# of the clocks that they stand beside
[[timing.clock]]
name           = "clk_io"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk_io"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "clk_io"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "hclk_io"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# Hardened block
[[macro]]
name = "tumut_cmd"
lef  = "$block_views/tumut_cmd.lef"
gds  = "$block_views/final.gds"
lib  = { slow = "$block_views/tumut_cmd_SS.lib", typical = "$block_views/tumut_cmd_TT.lib", fast = "$block_views/tumut_cmd_FF.lib" }

# Memories inside the block, simulated with the block's RTL
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco3/sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco3/sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco3/sim/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en_0 = 0, scan_en_1 = 0, scan_en_2 = 0, scan_en_3 = 0 }
ports  = ["scan_in_*", "scan_out_*"]
stage  = "layout"
reason = "scan flops replace plain ones inside each block after its floorplan and are stitched after its first placement"

# Crossings
[[crossing]]
scheme = "other"
from   = ["rst_n_*", "hresetn_*"]
modes  = ["func"]
reason = "the reset pins go straight to the blocks' own reset pins; each block synchronizes them into both of its clock domains, which the block's sign-off checks"

# Supply feed from the bump array: each rail's bumps lie 50 um apart, and each
# 16 um pad feeds the M9 straps of its net under it (scripts/bump_sources.py)
[power]
sources.VDD = [
    ["M9", 6.540, 10.120], ["M9", 14.540, 10.120], ["M9", 62.540, 10.120],
    ["M9", 70.540, 10.120], ["M9", 110.540, 10.120], ["M9", 118.540, 10.120],
    ["M9", 158.540, 10.120], ["M9", 166.540, 10.120], ["M9", 206.540, 10.120],
    ["M9", 214.540, 10.120], ["M9", 6.540, 60.120], ["M9", 14.540, 60.120],
    ["M9", 62.540, 60.120], ["M9", 70.540, 60.120], ["M9", 110.540, 60.120],
    ["M9", 118.540, 60.120], ["M9", 158.540, 60.120], ["M9", 166.540, 60.120],
    ["M9", 206.540, 60.120], ["M9", 214.540, 60.120], ["M9", 6.540, 110.120],
    ["M9", 14.540, 110.120], ["M9", 62.540, 110.120], ["M9", 70.540, 110.120],
    ["M9", 110.540, 110.120], ["M9", 118.540, 110.120], ["M9", 158.540, 110.120],
    ["M9", 166.540, 110.120], ["M9", 206.540, 110.120], ["M9", 214.540, 110.120],
    ["M9", 6.540, 160.120], ["M9", 14.540, 160.120], ["M9", 62.540, 160.120],
    ["M9", 70.540, 160.120], ["M9", 110.540, 160.120], ["M9", 118.540, 160.120],
    ["M9", 158.540, 160.120], ["M9", 166.540, 160.120], ["M9", 206.540, 160.120],
    ["M9", 214.540, 160.120], ["M9", 6.540, 210.120], ["M9", 14.540, 210.120],
    ["M9", 62.540, 210.120], ["M9", 70.540, 210.120], ["M9", 110.540, 210.120],
    ["M9", 118.540, 210.120], ["M9", 158.540, 210.120], ["M9", 166.540, 210.120],
    ["M9", 206.540, 210.120], ["M9", 214.540, 210.120], ["M9", 6.540, 260.120],
    ["M9", 14.540, 260.120], ["M9", 62.540, 260.120], ["M9", 70.540, 260.120],
    ["M9", 110.540, 260.120], ["M9", 118.540, 260.120], ["M9", 158.540, 260.120],
    ["M9", 166.540, 260.120], ["M9", 206.540, 260.120], ["M9", 214.540, 260.120],
    ["M9", 6.540, 310.120], ["M9", 14.540, 310.120], ["M9", 62.540, 310.120],
    ["M9", 70.540, 310.120], ["M9", 110.540, 310.120], ["M9", 118.540, 310.120],
    ["M9", 158.540, 310.120], ["M9", 166.540, 310.120], ["M9", 206.540, 310.120],
    ["M9", 214.540, 310.120], ["M9", 6.540, 360.120], ["M9", 14.540, 360.120],
    ["M9", 62.540, 360.120], ["M9", 70.540, 360.120], ["M9", 110.540, 360.120],
    ["M9", 118.540, 360.120], ["M9", 158.540, 360.120], ["M9", 166.540, 360.120],
    ["M9", 206.540, 360.120], ["M9", 214.540, 360.120], ["M9", 6.540, 410.120],
    ["M9", 14.540, 410.120], ["M9", 62.540, 410.120], ["M9", 70.540, 410.120],
    ["M9", 110.540, 410.120], ["M9", 118.540, 410.120], ["M9", 158.540, 410.120],
    ["M9", 166.540, 410.120], ["M9", 206.540, 410.120], ["M9", 214.540, 410.120],
    ["M9", 6.540, 460.120], ["M9", 14.540, 460.120], ["M9", 62.540, 460.120],
    ["M9", 70.540, 460.120], ["M9", 110.540, 460.120], ["M9", 118.540, 460.120],
    ["M9", 158.540, 460.120], ["M9", 166.540, 460.120], ["M9", 206.540, 460.120],
    ["M9", 214.540, 460.120], ["M9", 6.540, 510.120], ["M9", 14.540, 510.120],
    ["M9", 62.540, 510.120], ["M9", 70.540, 510.120], ["M9", 110.540, 510.120],
    ["M9", 118.540, 510.120], ["M9", 158.540, 510.120], ["M9", 166.540, 510.120],
    ["M9", 206.540, 510.120], ["M9", 214.540, 510.120], ["M9", 6.540, 560.120],
    ["M9", 14.540, 560.120], ["M9", 62.540, 560.120], ["M9", 70.540, 560.120],
    ["M9", 110.540, 560.120], ["M9", 118.540, 560.120], ["M9", 158.540, 560.120],
    ["M9", 166.540, 560.120], ["M9", 206.540, 560.120], ["M9", 214.540, 560.120],
]
sources.VSS = [
    ["M9", 10.540, 35.120], ["M9", 18.540, 35.120], ["M9", 58.540, 35.120],
    ["M9", 66.540, 35.120], ["M9", 106.540, 35.120], ["M9", 114.540, 35.120],
    ["M9", 162.540, 35.120], ["M9", 170.540, 35.120], ["M9", 210.540, 35.120],
    ["M9", 218.540, 35.120], ["M9", 10.540, 85.120], ["M9", 18.540, 85.120],
    ["M9", 58.540, 85.120], ["M9", 66.540, 85.120], ["M9", 106.540, 85.120],
    ["M9", 114.540, 85.120], ["M9", 162.540, 85.120], ["M9", 170.540, 85.120],
    ["M9", 210.540, 85.120], ["M9", 218.540, 85.120], ["M9", 10.540, 135.120],
    ["M9", 18.540, 135.120], ["M9", 58.540, 135.120], ["M9", 66.540, 135.120],
    ["M9", 106.540, 135.120], ["M9", 114.540, 135.120], ["M9", 162.540, 135.120],
    ["M9", 170.540, 135.120], ["M9", 210.540, 135.120], ["M9", 218.540, 135.120],
    ["M9", 10.540, 185.120], ["M9", 18.540, 185.120], ["M9", 58.540, 185.120],
    ["M9", 66.540, 185.120], ["M9", 106.540, 185.120], ["M9", 114.540, 185.120],
    ["M9", 162.540, 185.120], ["M9", 170.540, 185.120], ["M9", 210.540, 185.120],
    ["M9", 218.540, 185.120], ["M9", 10.540, 235.120], ["M9", 18.540, 235.120],
    ["M9", 58.540, 235.120], ["M9", 66.540, 235.120], ["M9", 106.540, 235.120],
    ["M9", 114.540, 235.120], ["M9", 162.540, 235.120], ["M9", 170.540, 235.120],
    ["M9", 210.540, 235.120], ["M9", 218.540, 235.120], ["M9", 10.540, 285.120],
    ["M9", 18.540, 285.120], ["M9", 58.540, 285.120], ["M9", 66.540, 285.120],
    ["M9", 106.540, 285.120], ["M9", 114.540, 285.120], ["M9", 162.540, 285.120],
    ["M9", 170.540, 285.120], ["M9", 210.540, 285.120], ["M9", 218.540, 285.120],
    ["M9", 10.540, 335.120], ["M9", 18.540, 335.120], ["M9", 58.540, 335.120],
    ["M9", 66.540, 335.120], ["M9", 106.540, 335.120], ["M9", 114.540, 335.120],
    ["M9", 162.540, 335.120], ["M9", 170.540, 335.120], ["M9", 210.540, 335.120],
    ["M9", 218.540, 335.120], ["M9", 10.540, 385.120], ["M9", 18.540, 385.120],
    ["M9", 58.540, 385.120], ["M9", 66.540, 385.120], ["M9", 106.540, 385.120],
    ["M9", 114.540, 385.120], ["M9", 162.540, 385.120], ["M9", 170.540, 385.120],
    ["M9", 210.540, 385.120], ["M9", 218.540, 385.120], ["M9", 10.540, 435.120],
    ["M9", 18.540, 435.120], ["M9", 58.540, 435.120], ["M9", 66.540, 435.120],
    ["M9", 106.540, 435.120], ["M9", 114.540, 435.120], ["M9", 162.540, 435.120],
    ["M9", 170.540, 435.120], ["M9", 210.540, 435.120], ["M9", 218.540, 435.120],
    ["M9", 10.540, 485.120], ["M9", 18.540, 485.120], ["M9", 58.540, 485.120],
    ["M9", 66.540, 485.120], ["M9", 106.540, 485.120], ["M9", 114.540, 485.120],
    ["M9", 162.540, 485.120], ["M9", 170.540, 485.120], ["M9", 210.540, 485.120],
    ["M9", 218.540, 485.120], ["M9", 10.540, 535.120], ["M9", 18.540, 535.120],
    ["M9", 58.540, 535.120], ["M9", 66.540, 535.120], ["M9", 106.540, 535.120],
    ["M9", 114.540, 535.120], ["M9", 162.540, 535.120], ["M9", 170.540, 535.120],
    ["M9", 210.540, 535.120], ["M9", 218.540, 535.120],
]

# The column of ECO 3 blocks keeps release 1.3's column as it stands. The
# start is release 1.3's column DEF written as a database (make
# eco3_column_start), as for the earlier ECOs.
[frozen]
start  = "build/tumut_column_eco3/frozen_start.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO inside the blocks; the column places the same four blocks"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Power of the four blocks on their own workload stays within release 1.3's
# goal
[[goal]]
figure = "power_mw"
max    = 236.5
