# ============================================================================
# views.tcl : Liberty timing view of the block at one corner
# ============================================================================
# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output. The constraints are read without the driving cell,
# whose delay would otherwise be counted into every arc.

set corner $::env(VIEW_CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set build    $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {L R} {
    set flavour ${vt}VT
    read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $library/$macro.lib
}

# The routed block's views time the hand-off; views of the placed block, on
# estimated wires, let the column's early checks see paths through it
if {[info exists ::env(VIEW_PLACED)]} {
    read_db $build/place.odb
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    read_sdc constraints/tumut_cmd.sdc
    write_abstract_lef -bloat_occupied_layers $build/tumut_cmd.lef
} else {
    read_db $build/route.odb
    read_spef $build/tumut_cmd.spef
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_sdc constraints/tumut_cmd.sdc
}

write_timing_model -library_name tumut_cmd_$tag -cell_name tumut_cmd $build/tumut_cmd_$tag.lib

# Mean clock arrival at the block's registers, with the clock pins driven as
# in the block's constraints. The column's port budgets count from it, since
# the column sees the registers only through this view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set arrival [open $build/tumut_cmd_${tag}_arrival.tcl w]
puts $arrival "# Mean clock arrival (ps) at the registers of tumut_cmd at $tag, written by flow/views.tcl"
foreach clock {clk hclk} {
    puts $arrival [format "set block_arrival(%s) %.3f" $clock [mean_clock_arrival $clock]]
}
close $arrival
