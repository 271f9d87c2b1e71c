# ============================================================================
# flat_timing.tcl : flat setup and hold of the column
# ============================================================================

set check_corner $::env(CHECK_CORNER)
set mode    [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set column  $::env(CHECK_COLUMN)
set block   $::env(CHECK_BLOCK)
set spef    $::env(CHECK_BLOCK_SPEF)
set sdc     [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/tumut_column.sdc"}]
set reports $::env(CHECK_REPORTS)
set label   "flat_timing $check_corner $mode"

foreach file [list $column $block $spef $sdc] {
    if {![file readable $file]} {
        puts "FAIL $label: cannot read $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Column with every block flat in it
# ----------------------------------------------------------------------------

set read_cell_lefs 1
source [file join [file dirname [info script]] corner_views.tcl]

# The block's definition is read after the column, so that it replaces any
# empty one the column netlist may carry
read_verilog $column
read_verilog $block
link_design -hier tumut_column

# Linking keeps the hierarchy and may give each copy a module name of its own
set instances {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match tumut_cmd* [get_property $cell ref_name]]} {
        lappend instances [get_full_name $cell]
    }
}
if {[llength $instances] == 0} {
    puts "FAIL $label: $column holds no tumut_cmd instance"
    exit 1
}
foreach instance [lsort $instances] {
    read_spef -path $instance $spef
}
puts "note: $label: read $column, $block for [llength $instances] instances ([join [lsort $instances] {, }]) and $spef for each"

# Drivers inside the blocks must all be covered. The column's own nets join
# abutted pins and have no wire, so their drivers (the column's input ports)
# carry none.
set bare_inside 0
set bare_top 0
foreach name [bare_drivers] {
    if {[string first / $name] >= 0} {
        incr bare_inside
        set first_bare $name
    } else {
        incr bare_top
    }
}
if {$bare_inside > 0} {
    puts "FAIL $label: $bare_inside loaded drivers inside the blocks have no parasitics, first $first_bare"
    exit 1
}
puts "note: $label: $bare_top column ports drive abutted pins and are timed without wire"

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

file mkdir $reports
set failed 0
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL $label $check: no constrained path found"
        set failed 1
        continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set worst_end [get_full_name [get_property [lindex $ends 0] endpoint]]
    foreach end $ends {
        if {[get_property $end slack] < $worst} {
            set worst [get_property $end slack]
            set worst_end [get_full_name [get_property $end endpoint]]
        }
    }

    # Negative ends by launching and capturing clock
    set negative 0
    set by_clocks {}
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
        set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
        dict incr by_clocks "$launch to $capture"
        incr negative
    }
    set groups [join [lmap {clocks count} $by_clocks {format "%d %s" $count $clocks}] ", "]

    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s %s %-5s worst slack %7.1f ps at %s, %d endpoints negative%s" \
        $verdict $label $check $worst $worst_end $negative [expr {$negative ? " ($groups)" : ""}]]
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $reports/${check_corner}_${mode}_$check.txt
}

exit $failed
