# STAGES AND HINTS
# The flow's own script runs unchanged, with synthesize also writing its inner
# stages. Stages and hints guide the proof and leave the netlist as it is, so
# the netlist of this run must match the flow's byte for byte.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]

write_hints $::env(EQUIV_HINTS)
