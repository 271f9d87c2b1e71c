# ============================================================================
# eco3.tcl : functional ECO with new scan flops on the routed block
# ============================================================================

source flow/platform.tcl
set start $::env(ECO_START)
set build $::env(BUILD_DIR)
read_db $start
set ::clock_tree_built 1
read_sdc constraints/tumut_cmd.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDITS)

set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
file mkdir $build/reports
set report [open $build/reports/eco3.txt w]

# The router follows every edit from here on
global_route -start_incremental

# ----------------------------------------------------------------------------
# Signals at the cones' inputs
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# New registers, as scan flops under their synthesized names
# ----------------------------------------------------------------------------

set synth_file [open $::env(ECO_SYNTH)]
set synth_masters [dict create]
while {[gets $synth_file line] >= 0} {
    if {[regexp {^\s*DFFHQNx(\d)_ASAP7_75t_([LR])\s+\\?(\S+)\s+\($} $line -> drive flavour name]} {
        set dollar [string first {$} $name]
        if {$dollar > 0} {
            dict set synth_masters [string range $name 0 [expr {$dollar - 1}]] [list SDFHx${drive}_ASAP7_75t_$flavour $name]
        }
    }
}
close $synth_file

set new_flops {}
foreach name $::env(ECO_NEW_REGISTERS) {
    if {![dict exists $synth_masters $name]} {
        error "eco3: new register $name is not a flop of $::env(ECO_SYNTH)"
    }
    lassign [dict get $synth_masters $name] master_name synth_name
    set inst_name [string map {\[ \\\[ \] \\\]} $synth_name]
    if {[$block findInst $inst_name] ne "NULL"} {
        error "eco3: new register $name is already in the layout"
    }
    lappend new_flops [odb::dbInst_create $block [$db findMaster $master_name] $inst_name]
}

# Registers go by their RTL name; synthesis appends a suffix of its own, and
# the database escapes the brackets of a bus bit
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first {$} $name]
    if {$dollar > 0} {
        dict lappend registers [string range $name 0 [expr {$dollar - 1}]] $inst
    }
}

proc register_inst {name} {
    set matches [dict get $::registers $name]
    if {[llength $matches] != 1} {
        error "eco: register $name matches [llength $matches] cells"
    }
    return [lindex $matches 0]
}

# An input port is read behind its buffer, which the port rule asks for
proc port_signal {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

set signal [dict create]
foreach boundary $eco_boundaries {
    lassign $boundary token kind name pin
    if {$kind eq "register"} {
        set iterm [[register_inst $name] findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco3_${token}"]
            $iterm connect $net
        }
    } else {
        set net [port_signal $name]
    }
    dict set signal $token $net
}

# ----------------------------------------------------------------------------
# New cells and their nets
# ----------------------------------------------------------------------------

set new_cells {}
foreach cell $eco_cells {
    lassign $cell index master_name connections synth_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "eco3_cell_$index"]
    lappend new_cells $inst
    foreach {pin token} $connections {
        if {![dict exists $signal $token]} {
            dict set signal $token [odb::dbNet_create $block "eco3_net_$token"]
        }
        [$inst findITerm $pin] connect [dict get $signal $token]
    }
}

# ----------------------------------------------------------------------------
# Endpoints take the new cones
# ----------------------------------------------------------------------------

set old_nets {}
set old_net_names {}
foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin token
    if {$kind eq "register"} {
        set iterm [[register_inst $name] findITerm $pin]
    } else {
        # An output port is driven by its buffer, whose input is rewired
        set port_net [[$block findBTerm $name] getNet]
        set driver ""
        foreach candidate [$port_net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "eco: port $name has no buffer"
        }
        set iterm [$driver findITerm A]
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        lappend old_net_names [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect [dict get $signal $token]
    puts $report "endpoint $name: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[dict get $signal $token] getName]"
}

# ----------------------------------------------------------------------------
# Sweep the gates that fed only the old cones
# ----------------------------------------------------------------------------

proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells {}
set pending $old_net_names
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    # A cell with two outputs (a full adder) stays while either output is read
    set read_elsewhere 0
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net && [has_loads $other]} {
                set read_elsewhere 1
            }
        }
    }
    if {$driver ne "" && !$read_elsewhere && ![[$driver getMaster] isSequential]
        && [string match CORE* [[$driver getMaster] getType]]} {
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL"} {
                lappend pending [$input_net getName]
            }
        }
        lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach cell $removed_cells {
    puts $report "removed $cell"
}

# ----------------------------------------------------------------------------
# Placement of the new cells, every other cell locked
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins that it connects to;
# a cell that meets only new cells waits for them to be placed
set unplaced [concat $new_cells $new_flops]
set new_cells [concat $new_cells $new_flops]
set placed_new {}
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set is_new [expr {[lsearch -exact $new_cells $other_inst] >= 0}]
                if {(!$is_new && [$other_inst isPlaced]) || [lsearch -exact $placed_new $other_inst] >= 0} {
                    lassign [$other_inst getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        lappend placed_new $inst
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "eco: [llength $waiting] new cells connect to no placed cell"
    }
    set unplaced $waiting
}

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of each new flop
# ----------------------------------------------------------------------------

# Each new flop takes the clock leaf and scan enable of the nearest flop of its
# domain whose output drives the next scan input directly, and follows it on
# its chain. The chain grows by one flop, so its inversion changes.
proc clock_root {net} {
    for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

proc next_scan_input {inst} {
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
        return ""
    }
    set found {}
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set fabric_clock [[$block findBTerm hclk] getNet]
set compute_clock [[$block findBTerm clk] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend scan_flops [list $inst [clock_root [[$inst findITerm CLK] getNet]]]
    }
}

foreach flop $new_flops {
    set name [string map {\\ {}} [$flop getName]]
    set domain [expr {[string match u_ahb_regs.* $name] ? $fabric_clock : $compute_clock}]
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach entry $scan_flops {
        lassign $entry inst root
        if {$root ne $domain || [next_scan_input $inst] eq ""} {
            continue
        }
        lassign [$inst getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco3: no flop of the domain of $name to follow on a chain"
    }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set successor [next_scan_input $best]
    set out [[$flop findITerm QN] getNet]
    if {$out eq "NULL"} {
        set out [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $out
    }
    [$flop findITerm SI] connect [[$best findITerm QN] getNet]
    $successor disconnect
    $successor connect $out
    lappend scan_flops [list $flop $domain]
    puts $report "scan [$flop getName] after [$best getName] ([expr {$best_distance / 1000.0}] um), before [[$successor getInst] getName]"
}

# Fill within a few microns of a new cell makes room, and comes back where
# no new cell landed
set reach [expr {5 * [$block getDbUnitsPerMicron]}]
set taken_fill {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    foreach new $new_cells {
        lassign [$new getLocation] x y
        if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach
            && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
            lappend taken_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $report "added [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# ----------------------------------------------------------------------------
# Fill that a new cell does not cover is put back as it was
# ----------------------------------------------------------------------------

proc overlaps {box_a box_b} {
    return [expr {[$box_a xMax] > [$box_b xMin] && [$box_a xMin] < [$box_b xMax]
                  && [$box_a yMax] > [$box_b yMin] && [$box_a yMin] < [$box_b yMax]}]
}

set restored 0
set dropped_fill {}
foreach fill $taken_fill {
    lassign $fill name master_name location orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set covered 0
    foreach new $new_cells {
        if {[overlaps [$inst getBBox] [$new getBBox]]} {
            set covered 1
        }
    }
    if {$covered} {
        lappend dropped_fill "$name $master_name"
        odb::dbInst_destroy $inst
    } else {
        incr restored
    }
}
foreach fill $dropped_fill {
    puts $report "removed fill $fill"
}
global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
set changed_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $changed_nets $net] < 0} {
            lappend changed_nets $net
        }
    }
}
foreach name $old_net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $changed_nets $net] < 0} {
        lappend changed_nets $net
    }
}

foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $report "rerouted [$net getName] ([$net getSigType])"
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/reports/eco3_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 0

# The gaps that new cells left take fill of their own
filler_placement $fill_masters
global_connect
check_placement

puts $report "cells added [llength $new_cells], removed [llength $removed_cells], fill put back $restored, fill removed [llength $dropped_fill]"
close $report

write_db $build/route.odb
write_def $build/route.def
