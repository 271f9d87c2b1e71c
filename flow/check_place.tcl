# ============================================================================
# check_place.tcl : constraint, placement and supply checks
# ============================================================================

set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
}
foreach line [split [string trim $setup_report] "\n"] {
    lappend faults "constraints: [string trim $line]"
}

# A pattern that matches nothing is only a warning while the file is read,
# so the file is read once more here with its messages caught. It sets the
# same constraints again.
if {[catch {with_output_to_variable sdc_report { read_sdc constraints/tumut_cmd.sdc }} message]} {
    lappend faults "constraints: $message"
} else {
    foreach line [split $sdc_report "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            lappend faults "constraints: [string trim $line]"
        }
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# Memories: placed, inside the core and apart from one another
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend faults "memory: $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "memory: $name lies outside the core"
    }
    foreach {other other_box} $placed_macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "memory: $name overlaps $other"
        }
    }
    lappend placed_macros $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply: $net $message"
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault [lrange $faults 0 39] {
    puts "check_place: $fault"
}
if {[llength $faults] > 0} {
    error "check_place: [llength $faults] faults, the first 40 listed above"
}
puts "check_place: constraints, placement, memories and supplies pass"
