# ============================================================================
# clock_tree.tcl : insertion delay and skew of the clock trees
# ============================================================================

set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "build/tumut_cmd/route.odb"}]
set spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/tumut_cmd/tumut_cmd.spef"}]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/tumut_cmd.sdc"}]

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
# Sinks on the layout's clock nets
# ----------------------------------------------------------------------------

# Buffers, inverters and clock gates are followed to the pins they drive, and
# every other pin on a clock net is a sink. The timer's own list of clock pins
# is held against this one, so that a pin it leaves out (a missing clock pin
# in a Liberty view, an arc disabled in the constraints) fails the check.
proc drives_tree_cell {cell} {
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            if {[get_property $load_cell is_buffer] || [get_property $load_cell is_inverter] \
                    || [get_property $load_cell is_clock_gate]} {
                return 1
            }
        }
    }
    return 0
}

proc tree_sinks {clock} {
    set sinks {}
    set nets [get_nets -of_objects [get_property [get_clocks $clock] sources]]
    while {[llength $nets] > 0} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter] \
                    || [get_property $cell is_clock_gate]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                if {[get_property $cell is_clock_gate]} {
                    if {[drives_tree_cell $cell]} {
                        lappend ::branch_gate_pins [get_full_name $pin]
                    } else {
                        lappend ::gate_pins [get_full_name $pin]
                    }
                }
            } else {
                lappend sinks [get_full_name $pin]
            }
        }
        foreach port [get_ports -quiet -of_objects $nets -filter "direction == output"] {
            lappend sinks [get_full_name $port]
        }
        set nets $next
    }
    return [lsort -unique $sinks]
}

# ----------------------------------------------------------------------------
# Arrivals at every sink, memory clock pins included
# ----------------------------------------------------------------------------

set failed 0
set verdicts 0
foreach clock {clk hclk} {
    if {[get_clocks -quiet $clock] eq ""} {
        puts "FAIL clock_tree $check_corner $clock: no such clock in $sdc"
        set failed 1
        continue
    }

    set timed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend timed [get_full_name $pin]
    }
    set timed [lsort -unique $timed]
    set ::gate_pins {}
    set ::branch_gate_pins {}
    set sinks [tree_sinks $clock]
    set gates [lsort -unique $::gate_pins]
    set branch_gates [lsort -unique $::branch_gate_pins]

    set untimed {}
    foreach name $sinks {
        if {[lsearch -sorted -exact $timed $name] < 0} {
            lappend untimed $name
        }
    }
    set off_tree {}
    foreach name $timed {
        if {[lsearch -sorted -exact $sinks $name] < 0} {
            lappend off_tree $name
        }
    }
    if {[llength $untimed] > 0} {
        puts "FAIL clock_tree $check_corner $clock: [llength $untimed] sinks of the tree are no clock pins to the timer, first [lindex $untimed 0]"
        set failed 1
    }
    if {[llength $off_tree] > 0} {
        puts "FAIL clock_tree $check_corner $clock: [llength $off_tree] clock pins lie off the tree, first [lindex $off_tree 0]"
        set failed 1
    }

    # The rising edge is read at every sink. A clock gate's clock pin counts
    # as a sink too, beside the pins behind the gate: it ends the gating
    # check, so the same bounds hold for it.
    set latest   -1e9
    set earliest  1e9
    set unread   {}
    set memories 0
    set registers_latest   -1e9
    set registers_earliest  1e9
    set gates_latest   -1e9
    set gates_earliest  1e9
    set gate_notes {}
    foreach name [concat $sinks $gates] {
        set pin [get_pins -quiet $name]
        set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unread $name
            continue
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $name
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin $name
        }
        set cell [get_cells -of_objects $pin]
        if {[lsearch -sorted -exact $gates $name] >= 0} {
            set gates_latest   [expr {max($gates_latest, $arrival)}]
            set gates_earliest [expr {min($gates_earliest, $arrival)}]
            # A gate that clocks a memory is named with the memory pins behind it
            set behind {}
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[get_property $load_cell is_macro] || [get_property $load_cell is_memory]} {
                    lappend behind [format "%s %.1f ps" [get_full_name $load] [get_property $load arrival_max_rise]]
                }
            }
            if {[llength $behind] > 0} {
                lappend gate_notes [format "%s %.1f ps, drives %s" $name $arrival [join $behind ", "]]
            }
        } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            incr memories
        } else {
            set registers_latest   [expr {max($registers_latest, $arrival)}]
            set registers_earliest [expr {min($registers_earliest, $arrival)}]
        }
    }
    if {[llength $unread] > 0} {
        puts "FAIL clock_tree $check_corner $clock: no clock arrival at [llength $unread] sinks, first [lindex $unread 0]"
        set failed 1
    }
    if {[llength $sinks] == [llength $unread]} {
        puts "FAIL clock_tree $check_corner $clock: no sink with a clock arrival"
        set failed 1
        continue
    }

    # A sink that was not read leaves the figures short, so they cannot pass
    set complete [expr {[llength $unread] == 0 && [llength $untimed] == 0 && [llength $off_tree] == 0}]
    set judged [expr {[llength $sinks] + [llength $gates] - [llength $unread]}]
    set skew [expr {$latest - $earliest}]

    set verdict [expr {$complete && $latest <= $insertion_limit ? "PASS" : "FAIL"}]
    puts [format "%s clock_tree %s %-4s insertion %6.1f ps (limit %.0f), %s to %s, over %d sinks" \
        $verdict $check_corner $clock $latest $insertion_limit $clock $latest_pin $judged]
    set failed [expr {$failed || $verdict eq "FAIL"}]

    set verdict [expr {$complete && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    puts [format "%s clock_tree %s %-4s skew      %6.1f ps (limit %.0f), %.1f ps at %s to %.1f ps at %s" \
        $verdict $check_corner $clock $skew $skew_limit $earliest $earliest_pin $latest $latest_pin]
    set failed [expr {$failed || $verdict eq "FAIL"}]
    incr verdicts 2

    if {[llength $branch_gates] > 0} {
        set branch_arrivals {}
        foreach name $branch_gates {
            lappend branch_arrivals [get_property [get_pins $name] arrival_max_rise]
        }
        set branch_arrivals [lsort -real $branch_arrivals]
        puts [format "note: clock_tree %s %s: %d clock gates drive buffers or gates and count as tree cells, their clock pins at %.1f to %.1f ps" \
            $check_corner $clock [llength $branch_gates] [lindex $branch_arrivals 0] [lindex $branch_arrivals end]]
    }
    if {[llength $gates] > 0} {
        puts [format "note: clock_tree %s %s: %d of the sinks are clock gates' clock pins, spanning %.1f to %.1f ps" \
            $check_corner $clock [llength $gates] $gates_earliest $gates_latest]
    }
    foreach note $gate_notes {
        puts "note: clock_tree $check_corner $clock: memory clock gate $note"
    }
    if {$memories > 0} {
        puts [format "note: clock_tree %s %s: %d of the sinks are memory clock pins, the registers alone span %.1f to %.1f ps (%.1f ps)" \
            $check_corner $clock $memories $registers_earliest $registers_latest [expr {$registers_latest - $registers_earliest}]]
    }
}

if {$verdicts != 4} {
    puts "FAIL clock_tree $check_corner: $verdicts of 4 figures judged"
    set failed 1
}

exit $failed
