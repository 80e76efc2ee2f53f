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

# buffers of the test controls' fanout, drive 4 at least
# Sign-off's extraction at the maximum RC read 0.49 ns on a scan_en branch
# where a buf_1 drove 125 um, which the flow's estimate put at 0.31 ns. The
# controls are constant in every mode, so a stronger cell costs no timing.
proc size_test_buffers { } {
  set pending {}
  foreach port $::env(TEST_PORTS) {
    lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
  }
  set resized 0
  while { $pending ne {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^sky130_fd_sc_hd__(buf|inv)_([0-9]+)$} $master -> kind drive] } {
        continue
      }
      if { $drive < 4 } {
        replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__${kind}_4
        incr resized
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
  utl::report "test controls: $resized buffers and inverters sized up to drive 4"
}

# design repair of the test controls' fanout
# Every mode holds scan_en and test_mode constant, so the timer sees no slew on
# their nets and timing repair may size their buffers down. Design repair runs
# with them free in every mode, and each mode then gets its level back.
proc repair_test_nets { } {
  set main [get_name [lindex [get_modes] 0]]
  foreach entry $::env(TEST_PORT_LEVELS) {
    lassign [split $entry =] mode level
    set_mode $mode
    unset_case_analysis [get_ports $::env(TEST_PORTS)]
  }
  set_mode $main
  repair_design
  size_test_buffers
  foreach entry $::env(TEST_PORT_LEVELS) {
    lassign [split $entry =] mode level
    set_mode $mode
    set_case_analysis $level [get_ports $::env(TEST_PORTS)]
  }
  set_mode $main
}
