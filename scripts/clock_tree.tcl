# ============================================================================
# clock_tree.tcl : insertion delay and skew of the clock trees
# ============================================================================

set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "build/tumut_cmd/route.odb"}]
set spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/tumut_cmd/tumut_cmd.spef"}]
set sdc    constraints/tumut_cmd.sdc

set insertion_limit 350.0
set skew_limit      80.0

foreach file [list $layout $spef $sdc] {
    if {![file readable $file]} {
        puts "FAIL clock_tree $check_corner: cannot read $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Layout, parasitics and constraints
# ----------------------------------------------------------------------------

set read_cell_lefs [expr {[file extension $layout] ne ".odb"}]
source [file join [file dirname [info script]] corner_views.tcl]
if {$read_cell_lefs} {
    read_def $layout
} else {
    read_db $layout
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# A SPEF of another layout leaves nets bare, which would time as ideal wires
set bare [bare_drivers]
if {[llength $bare] > 0} {
    puts "FAIL clock_tree $check_corner: [llength $bare] loaded drivers have no parasitics in $spef, first [lindex $bare 0]"
    exit 1
}

puts "note: clock_tree $check_corner: read $layout, $spef and $sdc"

# Derates are taken off, so that the figures are the tree's own delays
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrivals at the register clock pins
# ----------------------------------------------------------------------------

set failed 0
foreach clock {clk hclk} {
    set latest  -1e9
    set earliest 1e9
    set registers 0
    set macro_latest -1e9
    set macros 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "FAIL clock_tree $check_corner $clock: no clock arrival at [get_full_name $pin]"
            exit 1
        }

        # Memories hang on register leaves and are shown, not judged
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            set macro_latest [expr {max($macro_latest, $arrival)}]
            incr macros
            continue
        }
        if {[get_property $cell is_clock_gate]} {
            continue
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        incr registers
    }

    if {$registers == 0} {
        puts "FAIL clock_tree $check_corner $clock: no register clock pins found"
        exit 1
    }
    set skew [expr {$latest - $earliest}]

    set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s clock_tree %s %-4s insertion %6.1f ps (limit %.0f) at %s, over %d register clock pins" \
        $verdict $check_corner $clock $latest $insertion_limit $latest_pin $registers]

    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s clock_tree %s %-4s skew      %6.1f ps (limit %.0f), earliest %.1f ps at %s" \
        $verdict $check_corner $clock $skew $skew_limit $earliest $earliest_pin]

    if {$macros > 0} {
        puts [format "note: clock_tree %s %s: %d memory clock pins not judged, latest %.1f ps" \
            $check_corner $clock $macros $macro_latest]
    }
}

exit $failed
