# ============================================================================
# write_netlist.tcl : Verilog netlist of the placed design
# ============================================================================

set build $::env(BUILD_DIR)
read_db $build/place.odb

# Taps hold no logic and have no timing view
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/place.v
