# ============================================================================
# scan_stitch.tcl : stitch the scan chains by placement
# ============================================================================
# Chains 0 to 6 take the clk flops and chain 7 the hclk flops. Each chain
# covers a band of the die, runs east along its lower half and back west
# along its upper half, so both ends lie near the scan pins on the west edge.

set block [ord::get_db_block]
set compute_clock [[$block findBTerm clk] getNet]
set fabric_clock  [[$block findBTerm hclk] getNet]

proc clock_root {net} {
    set seen 0
    while {$net ne "NULL" && $seen < 16} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return $net
        }
        set net [$input getNet]
        incr seen
    }
    return $net
}

set compute_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set entry [list $inst [$box xCenter] [$box yCenter]]
    if {$root eq $compute_clock} {
        lappend compute_flops $entry
    } elseif {$root eq $fabric_clock} {
        lappend fabric_flops $entry
    } else {
        error "scan_stitch: [$inst getName] has no clock from a clock port"
    }
}

# Split by y into bands, then order each band as a loop from the west edge
proc chain_order {flops} {
    set count [llength $flops]
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {$count / 2}]
    set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    set order [concat $outward $back]

    # A chain must not end on the first stage of a synchronizer
    set last [lindex $order end 0]
    if {[string match *first_stage* [$last getName]] && $count > 1} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    return $order
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc stitch {block chain flops} {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set out [[$inst findITerm QN] getNet]
        if {$out eq "NULL"} {
            set out [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $out
        }
        set previous $out
    }

    # The RTL ties the scan outputs low; the tie cell goes once it drives nothing
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        set loads [llength [$tied getBTerms]]
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous
    puts "scan_stitch: chain $chain holds [llength $flops] flops"
}

set compute_ordered [lsort -integer -index 2 $compute_flops]
set chains 7
set per_chain [expr {([llength $compute_ordered] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $compute_ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    stitch $block $chain [chain_order $band]
}
stitch $block 7 [chain_order $fabric_flops]
