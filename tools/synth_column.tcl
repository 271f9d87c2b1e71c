# ============================================================================
# synth_column.tcl : gatesyn netlist of the column around black boxes
# ============================================================================
# Arguments: top, block, block file list, column RTL, SDC, netlist out,
# report folder, threads

lassign $argv top block file_list column_rtl sdc_file netlist report_dir threads

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

read_liberty $library/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $library/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $handle
lappend sources $column_rtl

# The block is a hard macro here: its sources are read only to declare its
# ports, and the seams are plain nets, so no port may get a buffer
read_rtl -top $top -blackbox $block {*}$sources
set_port_buffer -none
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort low

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $netlist

file mkdir $report_dir
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_results
