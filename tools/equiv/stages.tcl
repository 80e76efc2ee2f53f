# The flow's script runs synthesize itself, so the stages that guide the
# checker are asked for by wrapping that command. They leave the netlist as
# it is, which the make target confirms by comparing it with the flow's.
rename synthesize synthesize_netlist
proc synthesize { args } {
  synthesize_netlist {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
