# ============================================================================
# place.tcl : global placement, scan stitching and repair
# ============================================================================

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/pdn.odb
read_sdc constraints/tumut_cmd.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.3

# ----------------------------------------------------------------------------
# First placement, for the scan order
# ----------------------------------------------------------------------------

set density 0.62
global_placement -density $density
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement with the chains in
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density -skip_initial_place
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Unconstrained ends, constraints that match nothing, illegal memories and
# unconnected supplies stop the flow here, before the database is written
source flow/check_place.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $build/reports
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

write_db $build/place.odb
write_def $build/place.def
