# ============================================================================
# cts.tcl : clock trees, memory clock pins and timing repair
# ============================================================================

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/place.odb
read_sdc constraints/tumut_cmd.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.3

# Clock wires go on M5 and above, where the resistance is a third of the
# platform's default estimate
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the memories on a macro tree of their own, far
# ahead of the registers. Their clock pins are taken off here and joined to
# the leaf that clocks their own read registers once the tree is built.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend memory_clocks $inst [$pin getNet]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 50 \
    -apply_ndr half

# Each memory gets a buffer of its own, fed from the net that feeds the leaf
# buffer of its read register, so that the memory and its read register sit
# on the same level of the tree. Hanging the memory on that leaf directly
# loaded it past the clock slew limit.
set memory_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {inst old_net} $memory_clocks {
    set name [$inst getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set leaf ""
    foreach candidate [$block getInsts] {
        if {[string match "$wrapper.read_data*" [$candidate getName]] && [$candidate findITerm CLK] ne "NULL"} {
            set leaf [[$candidate findITerm CLK] getNet]
            break
        }
    }
    if {$leaf eq "" || $leaf eq "NULL"} {
        error "no read register clock found for $name"
    }

    set parent ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    if {$parent eq "" || $parent eq "NULL"} {
        error "no clock buffer drives the read registers of $name"
    }

    set buffer [odb::dbInst_create $block $memory_buffer "${wrapper}.clock_buffer"]
    set net [odb::dbNet_create $block "${wrapper}.memory_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net

    set pin_box [[$inst findITerm clk] getBBox]
    $buffer setLocation [expr {[$pin_box xMax] + 2500}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, which needs the
# parasitics, so the constraints are read again once these are estimated
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc constraints/tumut_cmd.sdc

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_skew
report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/cts_hold.txt

write_db $build/cts.odb
write_def $build/cts.def
