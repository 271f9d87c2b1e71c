# ============================================================================
# column.tcl : four abutted blocks, pins and supply straps
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)
set blocks   4

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(BLOCK_LEF)
read_verilog $build/synth.v
link_design tumut_column

set db    [ord::get_db]
set chip  [ord::get_db_block]
set tech  [ord::get_db_tech]
set macro [$db findMaster tumut_cmd]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# No standard cells live here, so the die is the four block outlines exactly
# and the core has no rows
set width  [$macro getWidth]
set height [$macro getHeight]
set column_height [expr {$blocks * $height}]
set units [$chip getDbUnitsPerMicron]

initialize_floorplan \
    -die_area  [list 0 0 [expr {double($width) / $units}] [expr {double($column_height) / $units}]] \
    -core_area [list 0 0 [expr {double($width) / $units}] [expr {double($column_height) / $units}]] \
    -site asap7sc7p5t
foreach row [$chip getRows] {
    odb::dbRow_destroy $row
}
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Blocks, south to north
# ----------------------------------------------------------------------------

for {set index 0} {$index < $blocks} {incr index} {
    set inst [$chip findInst u_block_$index]
    if {$inst eq "NULL"} {
        error "column: u_block_$index is missing from the netlist"
    }
    $inst setOrient R0
    $inst setLocation 0 [expr {$index * $height}]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pin shapes of the blocks
# ----------------------------------------------------------------------------

# {layer x0 y0 x1 y1} of a block pin, in column coordinates
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [$box getTechLayer] \
                [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $shapes
}

proc touches {first second} {
    lassign $first layer_a ax0 ay0 ax1 ay1
    lassign $second layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# ----------------------------------------------------------------------------
# Column pins on the blocks' boundary pins
# ----------------------------------------------------------------------------

# Each column port meets exactly one block pin on the column's edge. Its pin
# is that shape, clipped to the die, and run 4 nm further inward along the
# pin's track: a port shape that lies wholly inside the block pin stops
# extraction, which takes a port inside a block pin for an error. The port's
# wire ends in those 4 nm. Where the block's own wire of the net runs on past
# its pin, as on most south pins, the column adds no metal;
# scripts/check_column_pins.py reports where it does.
set die [$chip getDieArea]
set reach 4
set port_pins {}
foreach bterm [$chip getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "column: port [$bterm getName] reaches [llength $iterms] block pins"
    }
    set made 0
    foreach shape [pin_shapes [lindex $iterms 0]] {
        lassign $shape layer x0 y0 x1 y1
        set x0 [expr {max($x0, [$die xMin])}]
        set y0 [expr {max($y0, [$die yMin])}]
        set x1 [expr {min($x1, [$die xMax])}]
        set y1 [expr {min($y1, [$die yMax])}]
        if {[$layer getDirection] eq "VERTICAL"} {
            set half [expr {($x1 - $x0) / 2}]
            set x [expr {($x0 + $x1) / 2}]
            if {$y0 <= [$die yMin]} {
                set y1 [expr {$y1 + $reach}]
                set path [list $x [expr {$y0 + $half}] $x [expr {$y1 - $reach / 2}] [expr {$reach / 2}]]
            } elseif {$y1 >= [$die yMax]} {
                set y0 [expr {$y0 - $reach}]
                set path [list $x [expr {$y1 - $half}] $x [expr {$y0 + $reach / 2}] [expr {$reach / 2}]]
            } else {
                continue
            }
        } else {
            set half [expr {($y1 - $y0) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {$x0 <= [$die xMin]} {
                set x1 [expr {$x1 + $reach}]
                set path [list [expr {$x0 + $half}] $y [expr {$x1 - $reach / 2}] $y [expr {$reach / 2}]]
            } elseif {$x1 >= [$die xMax]} {
                set x0 [expr {$x0 - $reach}]
                set path [list [expr {$x1 - $half}] $y [expr {$x0 + $reach / 2}] $y [expr {$reach / 2}]]
            } else {
                continue
            }
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        lappend port_pins [list $net $layer $path]
        incr made
    }
    if {$made != 1} {
        error "column: port [$bterm getName] meets $made block pins on the column's edge, not one"
    }
}
set pins_made [llength $port_pins]
puts "column: $pins_made signal ports placed on block pins"

# ----------------------------------------------------------------------------
# Seams
# ----------------------------------------------------------------------------

# Each request bit leaves block k at its north edge and must meet block k+1's
# pin at the same place, since the column draws no wire between them
set seams 0
foreach net [$chip getNets] {
    if {[llength [$net getBTerms]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
        error "column: net [$net getName] joins [llength $iterms] block pins, not two"
    }
    lassign $iterms first second
    set joined 0
    foreach a [pin_shapes $first] {
        foreach b [pin_shapes $second] {
            if {[touches $a $b]} {
                set joined 1
            }
        }
    }
    if {!$joined} {
        error "column: [[$first getInst] getName]/[[$first getMTerm] getName] does not meet\
               [[$second getInst] getName]/[[$second getMTerm] getName] at the seam"
    }
    incr seams
}
puts "column: $seams seam nets joined by abutment"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Every signal net gets a short wire of the default width on the pin layer:
# along a column pin, and across each seam from one block's pin into the
# next. The joints are then drawn metal rather than touching pin shapes, and
# the column's nets are routed for extraction and checks.
# An end extension, if given, replaces the usual half width at the far end
proc short_wire {net layer x0 y0 x1 y1 {extension ""}} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    if {$extension eq ""} {
        $encoder addPoint $x1 $y1
    } else {
        $encoder addPoint $x1 $y1 $extension 0
    }
    $encoder end
}

# A port's wire runs along the centre of its pin from the column's edge, and
# ends inside the part of the pin beyond the block pin, with its metal
# reaching exactly the pin's inner end
set wired 0
foreach port_pin $port_pins {
    lassign $port_pin net layer path
    short_wire $net $layer {*}$path
    incr wired
}
foreach net [$chip getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    lassign [$net getITerms] first second
    lassign [lindex [pin_shapes $first] 0] layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set seam [expr {[lindex [[$second getInst] getLocation] 1] > [lindex [[$first getInst] getLocation] 1] ? $y1 : $y0}]
    short_wire $net $layer $x [expr {$seam - 200}] $x [expr {$seam + 200}]
    incr wired
}
puts "column: $wired signal nets wired"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Every block's M9 straps run its full height at the same x. The column draws
# one strap over each, from the south edge to the north edge, and makes it a
# supply pin of the column. The straps must line up in every block.
set top_layer [$tech findLayer M9]
foreach supply {VDD VSS} {
    set net [$chip findNet $supply]
    set straps {}
    for {set index 0} {$index < $blocks} {incr index} {
        set iterm [[$chip findInst u_block_$index] findITerm $supply]
        set xs {}
        set shapes [pin_shapes $iterm]
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getName] eq "M9" && $y0 <= $index * $height && $y1 >= ($index + 1) * $height} {
                lappend xs [list $x0 $x1]
            }
        }
        set xs [lsort -unique $xs]

        # A strap that stops short of either edge would leave its neighbour open
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            set covered 0
            foreach strap $xs {
                if {$x0 >= [lindex $strap 0] && $x1 <= [lindex $strap 1]} {
                    set covered 1
                }
            }
            if {[$layer getName] eq "M9" && !$covered} {
                error "column: the $supply strap of u_block_$index at x = [expr {double($x0) / $units}] um\
                       does not run the block's full height"
            }
        }
        if {$index == 0} {
            set straps $xs
        } elseif {$xs ne $straps} {
            error "column: the $supply straps of u_block_$index do not line up with those of u_block_0"
        }
    }
    if {![llength $straps]} {
        error "column: the block has no full-height M9 strap on $supply"
    }

    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [odb::dbBTerm_create $net $supply]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach strap $straps {
        lassign $strap x0 x1
        odb::dbSBox_create $wire $top_layer $x0 0 $x1 $column_height STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_layer $x0 0 $x1 $column_height
        $bpin setPlacementStatus FIRM
    }
    puts "column: [llength $straps] $supply straps over [expr {double($column_height) / $units}] um"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build/final.odb
write_def $build/final.def
