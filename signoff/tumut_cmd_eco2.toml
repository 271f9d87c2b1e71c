# ============================================================================
# tumut_cmd_eco2.toml : sign-off configuration of the ECO 2 block
# ============================================================================

include = "signoff/tumut_cmd.limits.toml"
design  = "designs/tumut_cmd_eco1.json"

# ECO 2 changes no source: the design, its bench and the synthesized netlist
# that equivalence compares with are ECO 1's
[files]
synth = "build/tumut_cmd_eco1/synth.v"
def   = "build/tumut_cmd_eco2/final.def"
gds   = "build/tumut_cmd_eco2/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tumut_cmd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tumut_cmd.sdc"]

# The command takes twelve bench runs at most, and the ECO adds two, so the
# second stall seed runs as an extra bench: it counts for coverage and mutants
[[extra_bench]]
top      = "tumut_cmd_tb"
files    = ["build/eco1/tb/tumut_tb_pkg.sv", "build/eco1/tb/tumut_cmd_tb.sv"]
plusargs = ["+test=stalls +seed=2"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco1/sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco1/sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco1/sim/macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after the first placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each synchronized into both clock domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.config_request", "u_ahb_regs.config_ack", "u_ahb_regs.status_request", "u_ahb_regs.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status crossings"

# The clk side holds the request synchronizer in reset until the status
# crossing's hold-off count ends, so that count gates both stages
[[crossing]]
scheme   = "synchroniser"
from     = ["u_ahb_regs.config_request"]
gated_by = ["u_ahb_regs.status_settle_count"]
reason   = "the request synchronizer stays in reset for 15 clk cycles after its side leaves reset, so that a request raised before a reset is never taken"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.config_hold", "u_ahb_regs.status_hold"]
reason = "holding registers that change only while no transfer is outstanding; loaded on the synchronized request"

# ECO 2 is laid into release 1.1's routed block
[frozen]
start  = "build/tumut_cmd_eco1/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The three memory clock buffers that ECO 2 resizes (flow/eco2.tcl lists each
# in reports/eco2.txt): each moves to the nearest gap that its BUFx12f
# footprint finds, since logic fills the channel where it stood
except = [
    "u_orig_ram_0.clock_buffer",   # BUFx4 to BUFx12f, 5.3 um away
    "u_orig_ram_1.clock_buffer",   # BUFx4 to BUFx12f, 8.2 um away
    "u_dsy_ram_0.clock_buffer",    # BUFx4 to BUFx12f, 23.3 um away
]
reason = "clock ECO: three memory clock buffers are resized and moved to the nearest gap, and the fill under their new footprints is removed"

# Bounds of the ECO 2 plan: no cell added, the three resized cells moved,
# and the four nets on their pins rerouted with room for neighbours that
# the router rips up
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 3

[[goal]]
figure = "nets_rerouted"
max    = 12
