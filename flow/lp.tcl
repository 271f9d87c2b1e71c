# ============================================================================
# lp.tcl : memory clock gates on the routed block of release 1.2
# ============================================================================
# Each memory clock pin hangs on a buffer of its own (flow/cts.tcl, resized
# in part by flow/eco2.tcl). This stage replaces each of the eight buffers by
# a clock gate that the memory's chip enable opens, as the RTL's memory
# wrappers now have it, and changes nothing else:
#
# - a gate takes its buffer's place where its footprint covers only fill, and
#   else moves to the nearest gap, with every other cell locked
# - a gate hangs on the branch net that feeds the leaf buffers around its
#   memory, so that its delay stands in for a leaf buffer's
# - the nets on the gates' pins lose their wires and are routed again, with
#   the routing rule and layers that the tree stage gave them
#
# plan: doc/plan.rst, section "Power recovery"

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

# Memory wrappers and the branch net that feeds each gate. Three buffers
# hung on clknet_leaf_33_clk, one level below the branches, whose far end
# reaches them 35 to 40 ps after the branch nets around them at SS; their
# gates move up to the nearest branch net.
set gates {
    u_orig_ram_0      clknet_5_6__f_clk
    u_orig_ram_1      clknet_5_12__f_clk
    u_dsy_ram_0       clknet_5_2__f_clk
    u_dsy_ram_1       clknet_5_24__f_clk
    u_nbr_line_ram_0  clknet_5_23__f_clk
    u_nbr_line_ram_1  clknet_5_23__f_clk
    u_nbr_cclm_ram_0  clknet_5_16__f_clk
    u_nbr_cclm_ram_1  clknet_5_16__f_clk
}
set gate_master_name ICGx4_ASAP7_75t_L

set fill_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
file mkdir $build/reports
set report [open $build/reports/lp.txt w]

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

proc add_net {net} {
    if {[lsearch -exact $::changed_nets $net] < 0} {
        lappend ::changed_nets $net
    }
}

# ----------------------------------------------------------------------------
# Nets of each gate, as release 1.2 has them
# ----------------------------------------------------------------------------

set gate_master [$db findMaster $gate_master_name]
if {$gate_master eq "NULL"} {
    error "lp: no master $gate_master_name"
}

# Scan enable for the gates' test pins: the net on the test pin of the
# nearest clock gate that the tree stage found, which carries scan_en
set scan_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend scan_gates $inst
    }
}

set changed_nets {}
set edits {}
foreach {wrapper feed_name} $gates {
    set buffer [$block findInst $wrapper.clock_buffer]
    set macro  [$block findInst $wrapper.u_macro]
    if {$buffer eq "NULL" || $macro eq "NULL"} {
        error "lp: no clock buffer or memory in $wrapper"
    }
    set old_feed     [[$buffer findITerm A] getNet]
    set memory_clock [[$buffer findITerm Y] getNet]
    set enable       [[$macro findITerm ce_in] getNet]
    set feed         [$block findNet $feed_name]
    if {$feed eq "NULL" || [$feed getSigType] ne "CLOCK"} {
        error "lp: $feed_name is no clock net"
    }
    if {$memory_clock ne [[$macro findITerm clk] getNet]} {
        error "lp: $wrapper.clock_buffer does not drive the memory clock pin"
    }

    lassign [$buffer getLocation] x y
    set nearest ""
    set best 1e12
    foreach candidate $scan_gates {
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $candidate
        }
    }
    set scan_enable [[$nearest findITerm SE] getNet]

    lappend edits [list $wrapper $buffer $old_feed $feed $memory_clock $enable $scan_enable]
    foreach net [list $old_feed $feed $memory_clock $enable $scan_enable] {
        add_net $net
    }
}

# The router follows every edit from here on
global_route -start_incremental

# ----------------------------------------------------------------------------
# Gates in the buffers' places
# ----------------------------------------------------------------------------

set cells {}
foreach edit $edits {
    lassign $edit wrapper buffer old_feed feed memory_clock enable scan_enable
    set name "$wrapper.u_clock_gate.u_icg"
    set location [$buffer getLocation]
    set orient [$buffer getOrient]
    set old_master [[$buffer getMaster] getName]
    odb::dbInst_destroy $buffer

    set gate [odb::dbInst_create $block $gate_master $name]
    $gate setOrient $orient
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK]  connect $feed
    [$gate findITerm GCLK] connect $memory_clock
    [$gate findITerm ENA]  connect $enable
    [$gate findITerm SE]   connect $scan_enable
    lappend cells $gate
    dict set start_location $name $location
    puts $report "replaced $wrapper.clock_buffer ($old_master) by $name ($gate_master_name): CLK on [$feed getName] (was [$old_feed getName]), ENA on [$enable getName], SE on [$scan_enable getName]"
}

# The channels beside the memories are full of logic, so a gate rarely fits
# where its buffer stood. Every fill cell is taken out, so that the legalizer
# finds the nearest gap that fill alone held, and fill comes back wherever no
# gate landed.
set taken_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        lappend taken_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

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
    set verdict "in the buffer's place"
    if {$x != $x0 || $y != $y0} {
        set verdict "moved [microns [expr {abs($x - $x0) + abs($y - $y0)}]] um from [microns $x0] [microns $y0]"
        incr moved
    }
    puts $report "placed $name at [microns $x] [microns $y] [$inst getOrient], $verdict"
}

# ----------------------------------------------------------------------------
# Fill that a gate does not cover is put back as it was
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
# Routing of the nets on the gates' pins
# ----------------------------------------------------------------------------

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
    -output_drc $build/reports/lp_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 0

# Gaps that a moved gate left take fill of their own
filler_placement $fill_masters
global_connect
check_placement

puts $report "gates [llength $cells], moved from their buffers' places $moved, nets rerouted [llength $changed_nets], fill put back $restored, fill removed [llength $dropped_fill]"
close $report

write_db $build/route.odb
write_def $build/route.def
