# ============================================================================
# tumut_cmd_lp.toml : sign-off configuration of the gated block
# ============================================================================

include = "signoff/tumut_cmd.limits.toml"
design  = "designs/tumut_cmd_lp.json"

[files]
synth = "build/tumut_cmd_lp/synth.v"
def   = "build/tumut_cmd_lp/final.def"
gds   = "build/tumut_cmd_lp/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tumut_cmd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tumut_cmd.sdc"]

# The command takes twelve bench runs at most, and ECO 1 added two, so the
# second stall seed runs as an extra bench: it counts for coverage and mutants
[[extra_bench]]
top      = "tumut_cmd_tb"
files    = ["build/lp/tb/tumut_tb_pkg.sv", "build/lp/tb/tumut_cmd_tb.sv"]
plusargs = ["+test=stalls +seed=2"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["build/lp/sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/lp/sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/lp/sim/macros/fakeram7_128x64.sv"]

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

# The gates are laid into release 1.2's routed block
[frozen]
start  = "build/tumut_cmd_eco2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The eight memory clock buffers that the gates replace, and the gates
# (flow/lp.tcl lists each in reports/lp.txt)
except = [
    "u_orig_ram_0.clock_buffer",              # BUFx12f, removed
    "u_orig_ram_1.clock_buffer",              # BUFx12f, removed
    "u_dsy_ram_0.clock_buffer",               # BUFx12f, removed
    "u_dsy_ram_1.clock_buffer",               # BUFx4, removed
    "u_nbr_line_ram_0.clock_buffer",          # BUFx4, removed
    "u_nbr_line_ram_1.clock_buffer",          # BUFx4, removed
    "u_nbr_cclm_ram_0.clock_buffer",          # BUFx4, removed
    "u_nbr_cclm_ram_1.clock_buffer",          # BUFx4, removed
    "u_orig_ram_0.u_clock_gate.u_icg",        # ICGx4, added
    "u_orig_ram_1.u_clock_gate.u_icg",        # ICGx4, added
    "u_dsy_ram_0.u_clock_gate.u_icg",         # ICGx4, added
    "u_dsy_ram_1.u_clock_gate.u_icg",         # ICGx4, added
    "u_nbr_line_ram_0.u_clock_gate.u_icg",    # ICGx4, added
    "u_nbr_line_ram_1.u_clock_gate.u_icg",    # ICGx4, added
    "u_nbr_cclm_ram_0.u_clock_gate.u_icg",    # ICGx4, added
    "u_nbr_cclm_ram_1.u_clock_gate.u_icg",    # ICGx4, added
    # The memories' clock pins, which now hang on the gates; the own
    # floorplan check holds the memories where release 1.0 placed them
    "u_orig_ram_0.u_macro",
    "u_orig_ram_1.u_macro",
    "u_dsy_ram_0.u_macro",
    "u_dsy_ram_1.u_macro",
    "u_nbr_line_ram_0.u_macro",
    "u_nbr_line_ram_1.u_macro",
    "u_nbr_cclm_ram_0.u_macro",
    "u_nbr_cclm_ram_1.u_macro",
]
reason = "power ECO: each memory clock buffer is replaced by a clock gate that the memory's chip enable opens, placed in the buffer's place or the nearest gap, with the fill under the gates removed"

# Power on the sustained workload, 10% below release 1.2's 65.71 mW
[[goal]]
figure = "power_mw"
max    = 59.1

# Bounds of the plan: eight gates in, eight buffers out, no other cell moved,
# and the 28 nets on the gates' pins rerouted with room for neighbours that
# the router rips up, as in ECO 1's bound
[[goal]]
figure = "cells_added"
max    = 8

[[goal]]
figure = "cells_removed"
max    = 8

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 100
