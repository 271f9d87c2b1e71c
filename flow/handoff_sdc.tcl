# ============================================================================
# handoff_sdc.tcl : block constraints of one mode, written out
# ============================================================================

set mode     $::env(SIGNOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set build    $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Slow corner only, which the setup budgets and mean arrivals refer to
foreach vt {L R} {
    set flavour ${vt}VT
    read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $library/$macro.lib
}

# Routed block
read_db $build/route.odb
read_spef $build/tumut_cmd.spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Constraints with every computed value written as a number
read_sdc constraints/tumut_cmd.sdc
write_sdc -digits 3 $::env(SDC_OUT)
report_checks -path_delay max -digits 3 -format end -group_path_count 1
