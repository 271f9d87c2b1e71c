# ============================================================================
# corner_views.tcl : views of one corner, and a parasitics count
# ============================================================================
# Sourced with check_corner set to SS, TT or FF, and read_cell_lefs set to 0
# where a database brings the LEFs.

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

if {![dict exists {SS 1 TT 1 FF 1} $check_corner]} {
    error "corner '$check_corner' is none of SS, TT and FF"
}
if {![info exists read_cell_lefs]} {
    set read_cell_lefs 1
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

if {$read_cell_lefs} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
        read_lef $platform/lef/$macro.lef
    }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# SLVT is read too, so that a netlist holding it still links
foreach flavour {LVT RVT SLVT} {
    read_liberty $library/asap7sc7p5t_INVBUF_${flavour}_${check_corner}_nldm_220122.lib.gz
    read_liberty $library/asap7sc7p5t_SIMPLE_${flavour}_${check_corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_AO_${flavour}_${check_corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_OA_${flavour}_${check_corner}_nldm_211120.lib.gz
    read_liberty $library/asap7sc7p5t_SEQ_${flavour}_${check_corner}_nldm_220123.lib
}

# The memories have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $library/$macro.lib
}

# ----------------------------------------------------------------------------
# Parasitics coverage
# ----------------------------------------------------------------------------

# Drivers without parasitics whose net has a load. An unloaded output (a full
# adder's CON, an unused memory bit) carries none.
proc bare_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "report_parasitic_annotation names '$name', which is no pin or port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads > 0} {
            lappend bare $name
        }
    }
    return $bare
}
