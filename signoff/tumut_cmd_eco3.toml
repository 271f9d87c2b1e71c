# ============================================================================
# tumut_cmd_eco3.toml : sign-off configuration of the ECO 3 block
# ============================================================================

include = "signoff/tumut_cmd.limits.toml"
design  = "designs/tumut_cmd_eco3.json"

[files]
synth = "build/tumut_cmd_eco3/synth.v"
def   = "build/tumut_cmd_eco3/final.def"
gds   = "build/tumut_cmd_eco3/final.gds"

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
files    = ["build/eco3/tb/tumut_tb_pkg.sv", "build/eco3/tb/tumut_cmd_tb.sv"]
plusargs = ["+test=stalls +seed=2"]

# The runs that ECO 3 adds: each fails on release 1.3's RTL
[[extra_bench]]
top      = "tumut_cmd_tb"
files    = ["build/eco3/tb/tumut_tb_pkg.sv", "build/eco3/tb/tumut_cmd_tb.sv"]
plusargs = ["+test=orig_pause"]

[[extra_bench]]
top      = "tumut_cmd_tb"
files    = ["build/eco3/tb/tumut_tb_pkg.sv", "build/eco3/tb/tumut_cmd_tb.sv"]
plusargs = ["+test=count_snapshot"]

[[extra_bench]]
top      = "tumut_cmd_tb"
files    = ["build/eco3/tb/tumut_tb_pkg.sv", "build/eco3/tb/tumut_cmd_tb.sv"]
plusargs = ["+test=status_retime"]

# Memories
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

# ECO 3 is laid into release 1.3's routed block
[frozen]
start  = "build/tumut_cmd_lp/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Gates of the replaced cones, removed once nothing read them, and the new
# flops, which add sinks to the clock tree (written by scripts/frozen_except.py
# from the ECO's reports/eco3.txt)
except = [
    "_121366_",                                     # INVx1, removed
    "_108809_",                                     # AND2x4, removed
    "_098140_",                                     # OA211x2, removed
    "_093935_",                                     # OA211x2, removed
    "_098141_",                                     # OA211x2, removed
    "_093936_",                                     # OA211x2, removed
    "_098142_",                                     # OA211x2, removed
    "_093937_",                                     # AO33x2, removed
    "_098143_",                                     # OA211x2, removed
    "_093940_",                                     # OA211x2, removed
    "_098144_",                                     # OA211x2, removed
    "_093941_",                                     # AO33x2, removed
    "_098145_",                                     # OA211x2, removed
    "_093945_",                                     # OA211x2, removed
    "_098146_",                                     # AO33x2, removed
    "_093946_",                                     # AO33x2, removed
    "_098147_",                                     # OA211x2, removed
    "_093950_",                                     # OA211x2, removed
    "_098148_",                                     # AO33x2, removed
    "_093953_",                                     # OA211x2, removed
    "_108728_",                                     # OA211x2, removed
    "_093954_",                                     # AO33x2, removed
    "_121682_",                                     # OA211x2, removed
    "_093958_",                                     # OA211x2, removed
    "_116123_",                                     # OA211x2, removed
    "_093961_",                                     # OA211x2, removed
    "_116124_",                                     # AO33x2, removed
    "_093964_",                                     # OA211x2, removed
    "_116128_",                                     # AO332x1, removed
    "_093965_",                                     # AO33x2, removed
    "_116131_",                                     # AO332x1, removed
    "_093968_",                                     # AO32x1, removed
    "_116125_",                                     # AO33x2, removed
    "_093971_",                                     # XOR2x1, removed
    "_121365_",                                     # AO32x1, removed
    "_108808_",                                     # OR4x1, removed
    "_097869_",                                     # INVx1, removed
    "_081375_",                                     # INVx1, removed
    "_097871_",                                     # INVx1, removed
    "_081377_",                                     # INVx1, removed
    "_097873_",                                     # INVx1, removed
    "_097875_",                                     # INVx1, removed
    "_093939_",                                     # INVx1, removed
    "_097877_",                                     # INVx1, removed
    "_097879_",                                     # INVx1, removed
    "_093944_",                                     # INVx1, removed
    "_108723_",                                     # INVx1, removed
    "_108725_",                                     # INVx1, removed
    "_116120_",                                     # INVx1, removed
    "_116122_",                                     # INVx1, removed
    "_093960_",                                     # INVx1, removed
    "_116127_",                                     # INVx1, removed
    "_093963_",                                     # INVx1, removed
    "_116130_",                                     # INVx1, removed
    "_116129_",                                     # OR2x2, removed
    "_093967_",                                     # INVx1, removed
    "_108727_",                                     # INVx1, removed
    "_093969_",                                     # OR2x2, removed
    "_093970_",                                     # OR2x2, removed
    "_116640_",                                     # OR5x1, removed
    "_121364_",                                     # AO33x2, removed
    "_121361_",                                     # AO331x1, removed
    "_108807_",                                     # AO32x1, removed
    "_108804_",                                     # AO32x1, removed
    "_108740_",                                     # AO332x1, removed
    "_097853_",                                     # AND5x1, removed
    "_108724_",                                     # OR2x2, removed
    "_116121_",                                     # OR2x2, removed
    "_116126_",                                     # OR4x1, removed
    "_093966_",                                     # OR3x1, removed
    "_108726_",                                     # OR5x1, removed
    "rebuffer8046",                                 # INVx1, removed
    "rebuffer951",                                  # INVx1, removed
    "_116641_",                                     # AO332x1, removed
    "_121360_",                                     # AO221x1, removed
    "_116119_",                                     # OR2x2, removed
    "_108721_",                                     # OR3x1, removed
    "_093962_",                                     # OR2x2, removed
    "_097882_",                                     # INVx1, removed
    "_081373_",                                     # OR4x1, removed
    "rebuffer8045",                                 # INVx1, removed
    "_095919_",                                     # AND4x1, removed
    "_107706_",                                     # AND3x1, removed
    "_095917_",                                     # INVx1, removed
    "_108722_",                                     # OR2x2, removed
    "_097806_",                                     # OR5x1, removed
    "_093959_",                                     # OR2x2, removed
    "_097881_",                                     # AND2x2, removed
    "_084254_",                                     # OR5x1, removed
    "_093957_",                                     # INVx1, removed
    "_097880_",                                     # AND2x2, removed
    "_093956_",                                     # AND2x2, removed
    "_097878_",                                     # AND2x2, removed
    "_093955_",                                     # AND2x2, removed
    "_097876_",                                     # AND2x2, removed
    "_093952_",                                     # INVx1, removed
    "_097874_",                                     # AND2x2, removed
    "_093951_",                                     # OR2x2, removed
    "_097872_",                                     # AND2x2, removed
    "_093949_",                                     # INVx1, removed
    "_097870_",                                     # AND2x2, removed
    "_093948_",                                     # AND2x2, removed
    "_097868_",                                     # AND2x2, removed
    "_093947_",                                     # AND2x2, removed
    "_093943_",                                     # AND2x2, removed
    "_093942_",                                     # AND2x2, removed
    "_093938_",                                     # AND2x2, removed
    "_093728_",                                     # AND2x2, removed
    "_081376_",                                     # AND2x2, removed
    "_081374_",                                     # AND2x2, removed
    "u_job_input.header_waiting$_SDFF_PP0_",        # SDFHx1, added
    "u_engine.result_counted$_SDFF_PP0_",           # SDFHx1, added
    "u_ahb_regs.compute_reset_status\\[0\\]$_DFF_P_", # SDFHx1, added
    "u_ahb_regs.compute_reset_status\\[1\\]$_DFF_P_", # SDFHx1, added
]
reason = "functional ECO: gates of the replaced cones are removed, the new cones, four scan flops and fill in their gaps are added, and the new flops join the clock leaves and scan chains of their nearest flops"

# Power stays within release 1.3's goal
[[goal]]
figure = "power_mw"
max    = 59.1

# Bounds of the ECO plan: the 249 cells of the edits, no other cell moved,
# and the 363 nets on the changed pins with as many again for neighbours
# that the router takes up (release 1.3's gates rerouted 2.8 times their
# own nets)
[[goal]]
figure = "cells_added"
max    = 249

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 726
