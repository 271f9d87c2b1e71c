# ============================================================================
# reset_response_path.tcl : hresetn to the AHB-Lite response, clear arcs timed
# ============================================================================
# The sign-off timing leaves the flops' asynchronous clear arcs untimed. This
# session times them, to measure how soon after hresetn falls the response
# pins answer a write that the reset cuts off.

source flow/platform.tcl
set build $::env(BUILD_DIR)
read_db $build/route.odb
read_spef -corner slow $build/tumut_cmd.spef
read_spef -corner fast $build/tumut_cmd.spef
set ::clock_tree_built 1
read_sdc constraints/tumut_cmd.sdc
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

foreach corner {slow fast} {
    foreach port {ahb_rsp_hreadyout ahb_rsp_hresp} {
        set path [lindex [find_timing_paths -from [get_ports hresetn] -to [get_ports $port] \
                              -path_delay max -unconstrained -corner $corner] 0]
        if {$path eq ""} {
            puts "FAIL reset_response_path $corner $port: no path from hresetn"
            exit 1
        }
        puts [format "PASS reset_response_path %-4s hresetn to %-18s %6.1f ps" \
                  $corner $port [get_property $path arrival]]
    }
}
