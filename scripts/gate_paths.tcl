# ============================================================================
# gate_paths.tcl : enable paths of the memory clock gates
# ============================================================================
# One corner a session, in mode func. At SS the setup of the paths into the
# enable pin (ENA) of each memory's clock gate is reported, at FF their hold;
# each figure fails below zero, or where no such path is found, and the
# session fails unless it finds the eight gates. The test enable (SE) is
# scan_en, which the mode holds at 0, so it must carry no timed path; in
# mode shift both pins are constant (scan_en 1 holds the chip enable low
# and the gate open) and nothing is timed at the gates. Derates and
# uncertainty are the constraints' own.

set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode   [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "build/tumut_cmd_lp/route.odb"}]
set spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/tumut_cmd_lp/tumut_cmd.spef"}]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/tumut_cmd.sdc"}]
set label  "gate_paths $check_corner $mode"
if {$mode ne "func"} {
    puts "FAIL $label: the gates' enable paths are timed in mode func only"
    exit 1
}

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
# The gates: one clock gate in each memory wrapper
# ----------------------------------------------------------------------------

set gates {}
foreach cell [get_cells -hierarchical u_*_ram_?.u_clock_gate.u_icg] {
    if {[get_property $cell is_clock_gate]} {
        lappend gates $cell
    }
}
if {[llength $gates] != 8} {
    puts "FAIL $label: [llength $gates] memory clock gates found, not 8: [join [lmap gate $gates {get_full_name $gate}] {, }]"
    exit 1
}

set failed 0
set judged 0
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
    set name [get_full_name $gate]
    set se [get_pins -quiet $name/SE]
    if {$se eq "" || [llength [find_timing_paths -path_delay $delay -to $se -group_path_count 1]] > 0} {
        puts "FAIL $label $name/SE: missing, or timed although scan_en is held at 0"
        set failed 1
    }
    foreach pin_name {ENA} {
        set pin [get_pins -quiet $name/$pin_name]
        set paths [expr {$pin eq "" ? {} : [find_timing_paths -path_delay $delay -to $pin -sort_by_slack -group_path_count 1]}]
        if {[llength $paths] == 0} {
            puts "FAIL $label $name/$pin_name: no $check path found"
            set failed 1
            continue
        }
        set path  [lindex $paths 0]
        set slack [expr {[get_property $path slack] * 1.0}]
        set from  [get_full_name [get_property $path startpoint]]
        set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        puts [format "%s %s %-36s %s slack %7.1f ps, from %s" $verdict $label $name/$pin_name $check $slack $from]
        set failed [expr {$failed || $verdict eq "FAIL"}]
        incr judged
    }
}
if {$judged != 8} {
    puts "FAIL $label: $judged of 8 figures judged"
    set failed 1
}

exit $failed
