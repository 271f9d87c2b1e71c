# ============================================================================
# output_arrival.tcl : worst paths to block outputs, each edge, at SS
# ============================================================================
# Reports, for each port of OUTPUT_PORTS, the latest rising and falling path
# from the clock with its slack against the block's constraints, and the
# start register's output load. make eco_output_arrival runs it on release
# 1.0's routed block and on the ECO's, to show what the ECO moved.

# One corner in the session, as for the timing views, so that no delay of
# another corner mixes in
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
foreach vt {L R} {
    foreach file [list INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                      AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
        read_liberty $library/asap7sc7p5t_$file
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $library/$macro.lib
}

set build $::env(BUILD_DIR)
read_db $build/route.odb
read_spef $build/tumut_cmd.spef
set ::clock_tree_built 1
read_sdc constraints/tumut_cmd.sdc
set_propagated_clock [all_clocks]

foreach port $::env(OUTPUT_PORTS) {
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -to [get_ports $port] -${edge}_to [get_ports $port] -path_delay max] 0]
        if {$path eq ""} {
            puts "FAIL output_arrival $build $port $edge: no timed path"
            exit 1
        }
        set instance [get_property [get_property $path startpoint] full_name]
        regsub {/[^/]+$} $instance {} instance
        set load_pins 0
        set load_cap 0.0
        foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == output"] {
            set net [get_nets -of_objects $pin]
            if {$net ne ""} {
                incr load_pins [llength [get_pins -of_objects $net -filter "direction == input"]]
                set load_cap [expr {$load_cap + [get_property $net capacitance]}]
            }
        }
        report_checks -to [get_ports $port] -${edge}_to [get_ports $port] -path_delay max \
            -format full_clock_expanded -fields {cap slew fanout} -digits 1
        puts [format "output_arrival %-22s %-10s %-4s slack %7.1f ps  from %s (%d loads, %.2f fF)" \
                  $build $port $edge [get_property $path slack] $instance $load_pins $load_cap]
    }
}
