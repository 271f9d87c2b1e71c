# ============================================================================
# tumut_column.sdc : column constraints for the func and shift modes
# ============================================================================
# Times in ps, loads in fF. SIGNOFF_MODE selects the mode (func by default).

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

proc block_ports {pattern} {
    set names {}
    foreach block {0 1 2 3} {
        lappend names [string map [list @ $block] $pattern]
    }
    get_ports $names
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set compute_period 10000
    set fabric_period  10000
} else {
    set compute_period 1000
    set fabric_period  2500
}

# Each block has its own clock pins, all driven from one source per clock
create_clock -name clk  -period $compute_period [block_ports clk_@]
create_clock -name hclk -period $fabric_period  [block_ports hclk_@]

# Port budgets count from the mean clock arrival at the blocks' registers,
# which the column sees only through the blocks' timing views. Each view comes
# with that arrival at its corner, and a virtual clock for each domain carries
# it, standing for the fabric's registers that the column's tree is balanced
# to. A session that measures the arrival itself sets column_own_arrival
# first (flat timing, which sees the registers).
set compute_clocks {clk}
set fabric_clocks  {hclk}
set compute_side   {}
set fabric_side    {}
if {![info exists column_own_arrival] || !$column_own_arrival} {
    set corner $::env(SIGNOFF_CORNER)
    set arrival_file $::env(BLOCK_VIEWS)/tumut_cmd_${corner}_arrival.tcl
    if {![file readable $arrival_file]} {
        error "tumut_column.sdc: no clock arrival of the block at $corner ($arrival_file)"
    }
    source $arrival_file
    create_clock -name clk_io  -period $compute_period
    create_clock -name hclk_io -period $fabric_period
    set_clock_latency -source $block_arrival(clk)  [get_clocks clk_io]
    set_clock_latency -source $block_arrival(hclk) [get_clocks hclk_io]
    lappend compute_clocks clk_io
    lappend fabric_clocks  hclk_io
    set compute_side [list -clock clk_io]
    set fabric_side  [list -clock hclk_io]
}

set_clock_uncertainty -setup 30 [get_clocks $compute_clocks]
set_clock_uncertainty -hold  10 [get_clocks $compute_clocks]
set_clock_uncertainty -setup 75 [get_clocks $fabric_clocks]
set_clock_uncertainty -hold  10 [get_clocks $fabric_clocks]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Functional mode holds every block's scan enable and test mode low. Shift
# mode holds both high, with the resets inactive, since test mode takes the
# reset pins straight to each block's reset logic.
if {$mode eq "shift"} {
    set_case_analysis 1 [block_ports scan_en_@]
    set_case_analysis 1 [block_ports test_mode_@]
    set_case_analysis 1 [block_ports rst_n_@]
    set_case_analysis 1 [block_ports hresetn_@]
} else {
    set_case_analysis 0 [block_ports scan_en_@]
    set_case_analysis 0 [block_ports test_mode_@]
}

# ----------------------------------------------------------------------------
# Derates and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid_* res_data_*}]

# ----------------------------------------------------------------------------
# Compute clock interface: jobs in, results out
# ----------------------------------------------------------------------------

if {![llength $compute_side]} {
    set compute_side [at_mean_arrival clk]
}

# Shift mode holds job_ready to the general output budget
if {$mode eq "shift"} {
    set ready_budget 450
} else {
    set ready_budget 400
}

set job_inputs [get_ports {job_valid_* job_data_*}]
set_input_delay  {*}$compute_side -max 400 $job_inputs
set_input_delay  {*}$compute_side -min 0   $job_inputs
set_output_delay {*}$compute_side -max $ready_budget [get_ports job_ready_*]
set_output_delay {*}$compute_side -min 0             [get_ports job_ready_*]

set result_outputs [get_ports {res_valid_* res_data_*}]
set_output_delay {*}$compute_side -max 450 $result_outputs
set_output_delay {*}$compute_side -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Fabric clock interface: AHB-Lite request, responses and feedthrough
# ----------------------------------------------------------------------------

if {![llength $fabric_side]} {
    set fabric_side [at_mean_arrival hclk]
}

# The request enters block 0 at the column's south edge, 1.25 ns into the
# cycle; blocks 1 to 3 see it through one to three feedthroughs
set request_inputs [get_ports {ahb_in_*}]
set_input_delay  {*}$fabric_side -max 1250 $request_inputs
set_input_delay  {*}$fabric_side -min 0    $request_inputs

set response_outputs [get_ports {ahb_rsp_*}]
set_output_delay {*}$fabric_side -max 1250 $response_outputs
set_output_delay {*}$fabric_side -min 0    $response_outputs

set feedthrough_outputs [get_ports {ahb_out_*}]
set_output_delay {*}$fabric_side -max 0 $feedthrough_outputs
set_output_delay {*}$fabric_side -min 0 $feedthrough_outputs

# The request leaves the column through all four blocks, 250 ps each. A max
# delay between ports also counts the port delays, so the bound is the
# south-edge arrival plus the clock's mean arrival plus the four stages.
if {[info exists block_arrival(hclk)]} {
    set fabric_arrival $block_arrival(hclk)
} else {
    set fabric_arrival [mean_clock_arrival hclk]
}
set_max_delay [expr {1250 + $fabric_arrival + 4 * 250}] -from $request_inputs -to $feedthrough_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# In every block chains 0 to 6 shift on clk and chain 7 on hclk
if {$mode eq "shift"} {
    set scan_budget     2000
    set scan_out_budget 2000
} else {
    set scan_budget     400
    set scan_out_budget 450
}

set compute_scan_in  {}
set compute_scan_out {}
foreach block {0 1 2 3} {
    for {set chain 0} {$chain < 7} {incr chain} {
        lappend compute_scan_in  "scan_in_${block}\[$chain\]"
        lappend compute_scan_out "scan_out_${block}\[$chain\]"
    }
}
set compute_scan_in  [get_ports $compute_scan_in]
set compute_scan_out [get_ports $compute_scan_out]
set fabric_scan_in   [block_ports {scan_in_@[7]}]
set fabric_scan_out  [block_ports {scan_out_@[7]}]

set_input_delay  {*}$compute_side -max $scan_budget $compute_scan_in
set_input_delay  {*}$compute_side -min 0            $compute_scan_in
set_input_delay  {*}$fabric_side  -max $scan_budget $fabric_scan_in
set_input_delay  {*}$fabric_side  -min 0            $fabric_scan_in

set_output_delay {*}$compute_side -max $scan_out_budget $compute_scan_out
set_output_delay {*}$compute_side -min 0                $compute_scan_out
set_output_delay {*}$fabric_side  -max $scan_out_budget $fabric_scan_out
set_output_delay {*}$fabric_side  -min 0                $fabric_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets of every block are asynchronous and reach only its reset
# synchronizers
if {$mode ne "shift"} {
    set_max_delay 1000 -from [get_ports {rst_n_* hresetn_*}]
    set_false_path -hold -from [get_ports {rst_n_* hresetn_*}]
}
