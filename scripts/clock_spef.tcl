if { [info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne "" } {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
} else {
  read_db $::env(CLOCK_ODB)
}
source [file join [file dirname [info script]] .. flow well_pins.tcl]
extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
write_spef $::env(CLOCK_SPEF)
