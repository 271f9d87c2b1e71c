# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Arguments: top, file list, SDC, netlist out, report folder, threads

lassign $argv top file_list sdc_file netlist report_dir threads

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
set vt       LVT

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

read_liberty $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
read_liberty $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
read_liberty $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
read_liberty $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
read_liberty $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $library/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Scan flops replace the plain ones after the floorplan, so only flops with a
# scan twin may be used; fractional drives break the placer's site grid.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_R}
unset_dont_use -quiet {ICGx1_ASAP7_75t_R ASYNC_DFFHx1_ASAP7_75t_R}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their RTL names so that equivalence and sign-off can pair them
set_register_policy keep
set_keep_registers

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $handle

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $netlist

file mkdir $report_dir
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $report_dir/paths.txt
report_results
