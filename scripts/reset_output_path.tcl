# ============================================================================
# reset_output_path.tcl : rst_n to job_ready and res_valid, clear arcs timed
# ============================================================================
# The sign-off timing leaves the flops' asynchronous clear arcs untimed, and
# the timing views carry no arc from rst_n. This session times them at one
# corner, longest and shortest, to give how soon and how late job_ready and
# res_valid fall after rst_n does.

set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "build/tumut_cmd_eco3/route.odb"}]
set spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/tumut_cmd_eco3/tumut_cmd.spef"}]
set sdc    constraints/tumut_cmd.sdc
set label  "reset_output_path $check_corner"

foreach file [list $layout $spef $sdc] {
    if {![file readable $file]} {
        puts "FAIL $label: cannot read $file"
        exit 1
    }
}

set read_cell_lefs 0
source [file join [file dirname [info script]] corner_views.tcl]
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set sta_preset_clear_arcs_enabled 1

# The constraints take the reset pins out of hold analysis, which would hide
# the shortest paths; that exception is lifted in this session alone
unset_path_exceptions -hold -from [get_ports rst_n]

set bare [bare_drivers]
if {[llength $bare] > 0} {
    puts "FAIL $label: [llength $bare] loaded drivers have no parasitics in $spef, first [lindex $bare 0]"
    exit 1
}

# Only the fall of rst_n reaches the pins, through the clear arcs; each path
# is printed in full after its figure
foreach port {job_ready res_valid} {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] \
                              -path_delay $delay -unconstrained] 0]
        if {$path eq ""} {
            puts "FAIL $label: no $delay path from rst_n to $port"
            exit 1
        }
        puts [format "PASS %s rst_n to %-9s %s %6.1f ps" $label $port $delay [get_property $path arrival]]
        report_checks -from [get_ports rst_n] -to [get_ports $port] -path_delay $delay -unconstrained \
            -fields {slew cap fanout} -digits 1
    }
}
