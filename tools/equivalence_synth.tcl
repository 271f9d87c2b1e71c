# ============================================================================
# equivalence_synth.tcl : synthesis that also writes the stages for eqcheck
# ============================================================================
# Arguments: stage folder, then those of synth.tcl

set stage_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# The stages guide the proof and leave the netlist as it is
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stage_dir
}

source tools/synth.tcl
