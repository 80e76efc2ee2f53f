# parasitics of the final layout at one RC corner
read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] well_pins.tcl]
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
