# ============================================================================
# tumut_cmd_eco1.toml : sign-off configuration of the ECO block
# ============================================================================

include = "signoff/tumut_cmd.limits.toml"
design  = "designs/tumut_cmd_eco1.json"

[files]
synth = "build/tumut_cmd_eco1/synth.v"
def   = "build/tumut_cmd_eco1/final.def"
gds   = "build/tumut_cmd_eco1/final.gds"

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

# The ECO is laid into release 1.0's routed block
[frozen]
start  = "build/tumut_cmd/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Gates of the old cones of the changed endpoints, removed once nothing read
# them (flow/eco.tcl lists each in reports/eco.txt)
except = [
    "_084250_",      # OR2x2
    "_084251_",      # INVx1
    "_084252_",      # NAND2x1
    "_109132_",      # NOR2x1
    "_109134_",      # AND2x2
    "rebuffer961",   # INVx1
]
reason = "functional ECO: gates of the replaced cones are removed, the new cones and fill in their gaps are added"

# Bounds of the ECO plan
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 30

[[goal]]
figure = "nets_rerouted"
max    = 100
