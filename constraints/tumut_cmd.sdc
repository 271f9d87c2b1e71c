# ============================================================================
# tumut_cmd.sdc : block constraints for the func and shift modes
# ============================================================================
# Times in ps, loads in fF. SIGNOFF_MODE selects the mode (func by default).
# The layout flow reads this file with FLOW_FREE_TEST set, so that scan_en and
# test_mode stay free and shift paths get hold repair along with func paths.

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set free_test [info exists ::env(FLOW_FREE_TEST)]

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

create_clock -name clk  -period $compute_period [get_ports clk]
create_clock -name hclk -period $fabric_period  [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low. Shift mode holds
# both high, with the reset pins inactive, so that nothing but the shifted
# pattern moves the registers. The layout flow leaves scan_en free, so that
# shift paths get hold repair along with func paths.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports hresetn]
} elseif {$free_test} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# Timing views are written without the driver, which would otherwise be
# counted into every arc of the view
if {![info exists ::env(VIEW_CORNER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data[*]}]

# ----------------------------------------------------------------------------
# Compute clock interface: jobs in, results out
# ----------------------------------------------------------------------------

set compute_side [at_mean_arrival clk]

set job_inputs [get_ports {job_valid job_data[*]}]
set_input_delay  {*}$compute_side -max 400 $job_inputs
set_input_delay  {*}$compute_side -min 0   $job_inputs
# The job stream's 400 ps holds in the functional mode; in shift mode the
# ready output falls under the block's general 450 ps output budget
if {$mode eq "shift"} {
    set ready_budget 450
} else {
    set ready_budget 400
}
set_output_delay {*}$compute_side -max $ready_budget [get_ports job_ready]
set_output_delay {*}$compute_side -min 0             [get_ports job_ready]

set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$compute_side -max 450 $result_outputs
set_output_delay {*}$compute_side -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Fabric clock interface: AHB-Lite request, response and feedthrough
# ----------------------------------------------------------------------------

set fabric_side [at_mean_arrival hclk]

# The request reaches the top block of a column through three feedthroughs,
# so the block allows 2.0 ns of the 2.5 ns cycle before its capture registers
set request_inputs [get_ports {ahb_in_*}]
set_input_delay  {*}$fabric_side -max 2000 $request_inputs
set_input_delay  {*}$fabric_side -min 0    $request_inputs

set response_outputs [get_ports {ahb_rsp_*}]
set_output_delay {*}$fabric_side -max 1250 $response_outputs
set_output_delay {*}$fabric_side -min 0    $response_outputs

set feedthrough_outputs [get_ports {ahb_out_*}]
set_output_delay {*}$fabric_side -max 0 $feedthrough_outputs
set_output_delay {*}$fabric_side -min 0 $feedthrough_outputs

# Feedthrough bound of 250 ps. A max delay between ports also counts the port
# delays, so it is the 2.0 ns input budget plus the clock's mean arrival.
set fabric_arrival 0.0
if {[info exists ::env(FLOW_CORNER)]} {
    set fabric_arrival [mean_clock_arrival hclk $::env(FLOW_CORNER)]
} else {
    set fabric_arrival [mean_clock_arrival hclk]
}
set_max_delay [expr {2000 + $fabric_arrival + 250}] -from $request_inputs -to $feedthrough_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on hclk
if {$mode eq "shift"} {
    set scan_budget 2000
} else {
    set scan_budget 400
}
set compute_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$compute_side -max $scan_budget $compute_scan_in
set_input_delay  {*}$compute_side -min 0            $compute_scan_in
set_input_delay  {*}$fabric_side  -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_side  -min 0            [get_ports {scan_in[7]}]

if {$mode eq "shift"} {
    set scan_out_budget 2000
} else {
    set scan_out_budget 450
}
set_output_delay {*}$compute_side -max $scan_out_budget $compute_scan_out
set_output_delay {*}$compute_side -min 0                $compute_scan_out
set_output_delay {*}$fabric_side  -max $scan_out_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_side  -min 0                [get_ports {scan_out[7]}]

if {$free_test} {
    set_input_delay {*}$compute_side -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$compute_side -min 0            [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and reach only the reset synchronizers
if {$mode ne "shift"} {
    set_max_delay 1000 -from [get_ports {rst_n hresetn}]
    set_false_path -hold -from [get_ports {rst_n hresetn}]
}

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Configuration data from hclk must settle within one clk period, because the
# request toggles one hclk cycle after the data and takes two clk edges to be seen
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Status data towards hclk is bounded by one hclk period for the same reason
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
