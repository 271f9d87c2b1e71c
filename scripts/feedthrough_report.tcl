# ============================================================================
# feedthrough_report.tcl : request feedthrough delays and arrivals by corner
# ============================================================================
# COLUMN_NETLIST names the column netlist, BLOCK_LIBS the block's Liberty
# views (one a corner, ending in _SS.lib, _TT.lib or _FF.lib). Exits 1 when a
# feedthrough or an arrival misses its budget.

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

set stage_budget  250.0
set edge_arrival  1250.0
set block_budget  2000.0
set blocks        4

# ----------------------------------------------------------------------------
# Views, one corner each
# ----------------------------------------------------------------------------

set corners {}
foreach view $::env(BLOCK_LIBS) {
    if {![regexp {_(SS|TT|FF)\.lib$} $view -> corner]} {
        error "feedthrough_report: $view names no corner (_SS, _TT or _FF)"
    }
    dict set corners $corner $view
}
define_corners {*}[dict keys $corners]

# The cell library brings the constraints' driving cell
dict for {corner view} $corners {
    read_liberty -corner $corner $library/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $view
}

# The arrivals below count from block 0's pins, so the blocks' register
# arrival that the column's budgets add cancels out, and the constraints count
# from the clock edge here, with every corner loaded at once
read_verilog $::env(COLUMN_NETLIST)
link_design tumut_column
set column_own_arrival 1
read_sdc constraints/tumut_column.sdc

# ----------------------------------------------------------------------------
# Request bits and their outputs
# ----------------------------------------------------------------------------

# The select rotates by one place through each block, so out_sel[i] comes
# from in_sel[i+1] and out_sel[3] from in_sel[0]
set pairs {}
foreach {name width} {haddr 12 htrans 2 hwrite 1 hsize 3 hwdata 32 hready 1 sel 4} {
    if {$width == 1} {
        lappend pairs $name $name
        continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        set from $bit
        if {$name eq "sel"} {
            set from [expr {($bit + 1) % $width}]
        }
        lappend pairs "$name\[$from\]" "$name\[$bit\]"
    }
}

# Late rise and fall arrival of hclk data at a pin, in ps
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(hclk \^\) r [-\d.]+:([-\d.]+) f [-\d.]+:([-\d.]+)} $text -> rise fall]} {
        error "feedthrough_report: no hclk arrival at $pin in $corner"
    }
    list $rise $fall
}

# ----------------------------------------------------------------------------
# Feedthrough arcs
# ----------------------------------------------------------------------------

set faults {}
puts ""
puts "Feedthrough delay of each block, worst bit, late, in ps"
puts [format "%-7s %-7s %-14s %9s %9s  %s" corner block bit delay limit result]
dict for {corner view} $corners {
    for {set index 0} {$index < $blocks} {incr index} {
        set worst -1.0
        set worst_bit ""
        foreach {input output} $pairs {
            set from u_block_$index/ahb_in_$input
            set to   u_block_$index/ahb_out_$output
            if {![llength [get_timing_edges -from [get_pins $from] -to [get_pins $to]]]} {
                lappend faults "$corner: $view has no arc from ahb_in_$input to ahb_out_$output"
                continue
            }
            lassign [arrival $from $corner] rise_in fall_in
            lassign [arrival $to $corner] rise_out fall_out
            set delay [expr {max($rise_out - $rise_in, $fall_out - $fall_in)}]
            if {$delay > $stage_budget} {
                lappend faults [format "%s: u_block_%d ahb_in_%s to ahb_out_%s takes %.1f ps" \
                    $corner $index $input $output $delay]
            }
            if {$delay > $worst} {
                set worst $delay
                set worst_bit $output
            }
        }
        puts [format "%-7s %-7d %-14s %9.1f %9.1f  %s" $corner $index $worst_bit $worst $stage_budget \
            [expr {$worst <= $stage_budget ? "met" : "MISSED"}]]
    }
}

# ----------------------------------------------------------------------------
# Arrival at each block's capture pins
# ----------------------------------------------------------------------------

# The driving cell at the south edge adds its delay on top of the 1.25 ns in
# every analysis, the block's own included, so arrivals count from the
# timer's arrival at block 0's pins, which lie on the edge
puts ""
puts "Request arrival at each block's pins, latest bit, in ps from the hclk edge"
puts [format "%-7s %-7s %-14s %9s %9s %9s  %s" corner block bit arrival budget block result]
dict for {corner view} $corners {
    set edge {}
    foreach {input output} $pairs {
        lassign [arrival u_block_0/ahb_in_$input $corner] rise fall
        dict set edge $input [list [expr {$rise - $edge_arrival}] [expr {$fall - $edge_arrival}]]
    }
    for {set index 0} {$index < $blocks} {incr index} {
        set budget [expr {$edge_arrival + $index * $stage_budget}]
        if {$budget > $block_budget} {
            lappend faults "$corner: u_block_$index is given $budget ps, over the block's own $block_budget ps"
        }
        set latest -1.0
        set latest_bit ""
        foreach {input output} $pairs {
            lassign [arrival u_block_$index/ahb_in_$input $corner] rise fall
            lassign [dict get $edge $input] rise_drive fall_drive
            set at [expr {max($rise - $rise_drive, $fall - $fall_drive)}]
            if {$at > $latest} {
                set latest $at
                set latest_bit $input
            }
        }
        set met [expr {$latest <= $budget && $latest <= $block_budget}]
        if {!$met} {
            lappend faults [format "%s: the request reaches u_block_%d at %.1f ps (%s), budget %.1f ps" \
                $corner $index $latest $latest_bit $budget]
        }
        puts [format "%-7s %-7d %-14s %9.1f %9.1f %9.1f  %s" $corner $index $latest_bit $latest $budget \
            $block_budget [expr {$met ? "met" : "MISSED"}]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
foreach fault $faults {
    puts "feedthrough_report: $fault"
}
if {[llength $faults]} {
    puts "FEEDTHROUGH FAIL: [llength $faults] faults"
    exit 1
}
puts "FEEDTHROUGH PASS: [dict size $corners] corners, $blocks blocks, [expr {[llength $pairs] / 2}] bits"
