# ============================================================================
# tumut_cmd.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/tumut_cmd.limits.toml"
design  = "designs/tumut_cmd.json"

[files]
synth = "build/tumut_cmd/synth.v"
def   = "build/tumut_cmd/final.def"
gds   = "build/tumut_cmd/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tumut_cmd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tumut_cmd.sdc"]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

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

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.config_hold", "u_ahb_regs.status_hold"]
reason = "holding registers that change only while no transfer is outstanding; loaded on the synchronized request"
