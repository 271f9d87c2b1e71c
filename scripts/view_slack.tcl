# ============================================================================
# view_slack.tcl : port slacks of the flat block or of its view
# ============================================================================

set check_corner $::env(CHECK_CORNER)
set side         $::env(CHECK_SIDE)
set table        $::env(CHECK_TABLE)
set sdc          constraints/tumut_cmd.sdc

if {$side eq "flat"} {
    set inputs [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc]
} elseif {$side eq "view"} {
    set inputs [list $::env(CHECK_WRAPPER) $::env(CHECK_VIEW) $::env(CHECK_ABSTRACT) $sdc]
} else {
    error "side '$side' is neither flat nor view"
}
foreach file $inputs {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set read_cell_lefs 1
source [file join [file dirname [info script]] corner_views.tcl]

if {$side eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design tumut_cmd
    read_spef $::env(CHECK_SPEF)
    set bare [bare_drivers]
    if {[llength $bare] > 0} {
        error "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
    }
} else {
    read_lef $::env(CHECK_ABSTRACT)
    read_liberty $::env(CHECK_VIEW)
    read_verilog $::env(CHECK_WRAPPER)
    link_design tumut_cmd_view
}

# The view holds no registers to average, so the port budgets would count
# from the mean tree arrival on the flat side only. Both sides therefore
# read the constraints before the clocks are propagated, and count from the
# clock edge at the port.
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# A -from exception also ends paths at the inner pins where a constant stops
# them (the reset gates while test_mode is held low). No view arc stands for
# these, so only register checks and outputs count as path ends.
set ends [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]

set out [open $table w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "output"} {
        set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    } else {
        set slacks {}
        foreach delay {max min} {
            set worst INF
            foreach end [find_timing_paths -from $port -to $ends -path_delay $delay -sort_by_slack \
                             -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "INF" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend slacks $worst
        }
    }
    puts $out [format "%s %s %s %s" $name $direction {*}$slacks]
}

# The flat side also gives the mean arrivals that the block's budgets use
if {$side eq "flat"} {
    set ::clock_tree_built 1
    foreach clock {clk hclk} {
        puts $out [format "mean_arrival %s %.1f" $clock [mean_clock_arrival $clock]]
    }
}
close $out
