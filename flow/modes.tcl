# both sign-off modes in one session
# The first mode keeps the scenes that the flow made from CORNERS, and every
# other mode gets one scene for each corner. A mode's scenes must exist before
# its SDC is read, or its port budgets cannot follow the tree. Reading a
# second mode drops what the stage loaded into the default one.
proc load_modes { } {
  set scenes [lmap scene [get_scenes] { get_name $scene }]
  set main ""
  foreach entry $::env(MODE_SDCS) {
    lassign [split $entry =] mode sdc
    set_mode $mode
    if { $main eq "" } {
      set main $mode
    } else {
      foreach corner $::env(CORNERS) {
        if { "${mode}_$corner" ni $scenes } {
          define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
        }
      }
    }
    read_sdc $sdc
  }
  set_mode $main
  set modes [lmap mode [get_modes] { get_name $mode }]
  utl::report "modes: $modes, scenes [lmap scene [get_scenes] { get_name $scene }]"
}

# worst slacks over all scenes, one line for the log
proc report_modes { label } {
  utl::report [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $label \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
}
