# ============================================================================
# memory_paths.tcl : worst paths into and out of the memories
# ============================================================================
# One corner and mode a session. At SS the setup of the paths from registers
# to the memories' input pins and from the memories' outputs to registers is
# reported, at FF their hold, for each memory; each figure fails below zero,
# or where no such path is found. Derates and uncertainty are the
# constraints' own.

set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode   [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "build/tumut_cmd/route.odb"}]
set spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/tumut_cmd/tumut_cmd.spef"}]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/tumut_cmd.sdc"}]
set label  "memory_paths $check_corner $mode"

set delay [dict get {SS max FF min} $check_corner]
set check [dict get {max setup min hold} $delay]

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

set bare [bare_drivers]
if {[llength $bare] > 0} {
    puts "FAIL $label: [llength $bare] loaded drivers have no parasitics in $spef, first [lindex $bare 0]"
    exit 1
}
puts "note: $label: read $layout, $spef and $sdc"

# ----------------------------------------------------------------------------
# The memories and their pins
# ----------------------------------------------------------------------------

set memories {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend memories $cell
    }
}
if {[llength $memories] != 8} {
    puts "FAIL $label: [llength $memories] memories found, not 8"
    exit 1
}

proc worst {paths} {
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [expr {[get_property $path slack] * 1.0}] \
                [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Worst path each way at each memory, and the worst of the block's registers
# ----------------------------------------------------------------------------

set failed 0
set judged 0
foreach memory [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories] {
    set name    [get_full_name $memory]
    set inputs  [get_pins -of_objects $memory -filter "direction == input"]
    set outputs [get_pins -of_objects $memory -filter "direction == output"]
    foreach {way paths} [list \
            into   [find_timing_paths -path_delay $delay -to $inputs -sort_by_slack -group_path_count 1] \
            out_of [find_timing_paths -path_delay $delay -through $outputs -sort_by_slack -group_path_count 1]] {
        set figure [worst $paths]
        if {$figure eq ""} {
            puts "FAIL $label $name $way: no $check path found"
            set failed 1
            continue
        }
        lassign $figure slack from to
        set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        puts [format "%s %s %-22s %-6s %s slack %7.1f ps, %s to %s" $verdict $label $name $way $check $slack $from $to]
        set failed [expr {$failed || $verdict eq "FAIL"}]
        incr judged
    }
}
if {$judged != 16} {
    puts "FAIL $label: $judged of 16 figures judged"
    set failed 1
}

set figure [worst [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -to [all_registers -data_pins] \
                       -sort_by_slack -group_path_count 1]]
if {$figure ne ""} {
    lassign $figure slack from to
    puts [format "memory_paths %s %s registers %s slack %7.1f ps, %s to %s (report only)" $check_corner $mode $check $slack $from $to]
}

exit $failed
