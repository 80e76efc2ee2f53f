set mode [expr {[info exists ::env(SPEF_MODE)] ? $::env(SPEF_MODE) : "func"}]
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] .. .. scripts clock_load.tcl]
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
