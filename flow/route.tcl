# ============================================================================
# route.tcl : global and detailed routing on M2 to M7, and fill
# ============================================================================

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/tumut_cmd.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Signals stay on M7 and below; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.3

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------

global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
read_sdc constraints/tumut_cmd.sdc
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $build/grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 0

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

write_db $build/route.odb
write_def $build/route.def
