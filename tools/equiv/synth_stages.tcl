# the flow's own synthesis script, with -stages added to its synthesize
# because a script takes no flags; the stages leave the netlist as it is
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow -stages $::env(EQUIV_STAGES) {*}$args
}

source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
