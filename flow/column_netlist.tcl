# ============================================================================
# column_netlist.tcl : column netlist from its layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_db $build/final.odb
write_verilog $::env(NETLIST_OUT)
