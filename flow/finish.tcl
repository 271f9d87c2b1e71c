# ============================================================================
# finish.tcl : final DEF, netlist, abstract and parasitics
# ============================================================================

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/route.odb
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

write_def $build/final.def
write_verilog $build/final.v
write_abstract_lef -bloat_occupied_layers $build/tumut_cmd.lef

# ----------------------------------------------------------------------------
# Parasitics and timing on them
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/tumut_cmd.spef
read_spef $build/tumut_cmd.spef
read_sdc constraints/tumut_cmd.sdc

file mkdir $build/reports
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/final_hold.txt
write_sdc $build/tumut_cmd.sdc
