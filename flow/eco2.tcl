# ============================================================================
# eco2.tcl : clock ECO on the routed block of release 1.1
# ============================================================================
# Each memory clock pin hangs on a buffer of its own, which the tree stage
# (flow/cts.tcl) builds as BUFx4 beside the pin. At SS the pins of the two
# orig memories arrive up to 86 ps after the earliest register, past the clk
# skew target. This stage builds the three memory clock buffers on the net
# clknet_leaf_33_clk (both orig memories and dsy memory 0, whose pin is next
# latest) as BUFx12f, and changes nothing else:
#
# - a resized buffer keeps its place where its wider footprint covers only
#   fill, and else moves to the nearest gap, with every other cell locked
# - fill that the new footprints cover is removed, and no other
# - the nets on the buffers' pins lose their wires and are routed again, with
#   the routing rule and layers that the tree stage gave them
#
# plan: doc/plan.rst, section "ECO 2: memory clock buffers"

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
set dbu   [$block getDbUnitsPerMicron]

# The cells that the plan names, and their masters before and after
set eco_cells {
    u_orig_ram_0.clock_buffer
    u_orig_ram_1.clock_buffer
    u_dsy_ram_0.clock_buffer
}
set old_master_name BUFx4_ASAP7_75t_L
set new_master_name BUFx12f_ASAP7_75t_L

set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
file mkdir $build/reports
set report [open $build/reports/eco2.txt w]

proc is_fill {inst} {
    return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}

proc overlaps {box_a box_b} {
    return [expr {[$box_a xMax] > [$box_b xMin] && [$box_a xMin] < [$box_b xMax]
                  && [$box_a yMax] > [$box_b yMin] && [$box_a yMin] < [$box_b yMax]}]
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# The named cells, as release 1.1 has them
# ----------------------------------------------------------------------------

set new_master [$db findMaster $new_master_name]
if {$new_master eq "NULL"} {
    error "eco2: no master $new_master_name"
}
set cells {}
set changed_nets {}
foreach name $eco_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $old_master_name} {
        error "eco2: $name is [[$inst getMaster] getName], not $old_master_name"
    }
    lappend cells $inst
    dict set start_location $name [$inst getLocation]
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            error "eco2: $name/$pin is on no clock net"
        }
        if {[lsearch -exact $changed_nets $net] < 0} {
            lappend changed_nets $net
        }
    }
}

# The router follows every edit from here on
global_route -start_incremental

# ----------------------------------------------------------------------------
# Resize in place
# ----------------------------------------------------------------------------

foreach inst $cells {
    $inst swapMaster $new_master
}

# The channels beside the memories are full of logic, so a wider buffer
# rarely fits where it stands. Every fill cell is taken out, so that the
# legalizer finds the nearest gap that fill alone held, and fill comes back
# wherever no resized cell landed.
set taken_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend taken_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# Only the resized cells may move, and only where their footprint meets a
# logic cell
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $cells {
    set name [$inst getName]
    lassign [dict get $start_location $name] x0 y0
    lassign [$inst getLocation] x y
    set verdict "in place"
    if {$x != $x0 || $y != $y0} {
        set verdict "moved from [microns $x0] [microns $y0]"
        incr moved
    }
    puts $report "resized $name $old_master_name to $new_master_name at [microns $x] [microns $y] [$inst getOrient], $verdict"
}

# ----------------------------------------------------------------------------
# Fill that a resized cell does not cover is put back as it was
# ----------------------------------------------------------------------------

set restored 0
set dropped_fill {}
foreach fill $taken_fill {
    lassign $fill name master_name location orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set covered 0
    foreach cell $cells {
        if {[overlaps [$inst getBBox] [$cell getBBox]]} {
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
# Routing of the nets on the resized cells' pins
# ----------------------------------------------------------------------------

# The nets keep their non-default rule (the tree stage's), and the clock
# layers are those of the tree stage's routing
foreach net $changed_nets {
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default rule" : "rule [$rule getName]"}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $report "rerouted [$net getName] ([$net getSigType], $rule_name)"
}
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/reports/eco2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 0

# Gaps that a moved cell left take fill of their own
filler_placement $fill_masters
global_connect
check_placement

puts $report "cells resized [llength $cells], moved $moved, nets rerouted [llength $changed_nets], fill put back $restored, fill removed [llength $dropped_fill]"
close $report

write_db $build/route.odb
write_def $build/route.def
