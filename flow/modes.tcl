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
# walk passes delay cells, which hold repair puts on scan_en in capture, and
# leaves their size alone.
proc size_test_buffers { } {
  set pending {}
  foreach port $::env(TEST_PORTS) {
    lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
  }
  set resized 0
  set passed 0
  while { $pending ne {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sky130_fd_sc_hd__(buf|inv)_([0-9]+)$} $master -> kind drive] } {
        if { $drive < 4 } {
          replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__${kind}_4
          incr resized
        }
      } elseif { [regexp {^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)} $master] } {
        incr passed
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
  utl::report "test controls: $resized buffers and inverters sized up to drive 4, $passed delay cells passed"
}

# case analysis of the test controls in each mode
# TEST_PORT_LEVELS gives each mode the ports that it holds, as
# mode=port:level,port:level. A port that a mode leaves out is timed there.
proc apply_test_levels { action } {
  set main [get_name [lindex [get_modes] 0]]
  set loaded [lmap mode [get_modes] { get_name $mode }]
  foreach entry $::env(TEST_PORT_LEVELS) {
    lassign [split $entry =] mode levels
    if { $mode ni $loaded } {
      continue
    }
    set_mode $mode
    foreach level [split $levels ,] {
      lassign [split $level :] port value
      if { $action eq "set" } {
        set_case_analysis $value [get_ports $port]
      } else {
        unset_case_analysis [get_ports $port]
      }
    }
  }
  set_mode $main
}

# design repair of the test controls' fanout
# test_mode is constant in every mode and scan_en in all but capture, so the
# timer sees no slew on their nets where they are held, and timing repair may
# size their buffers down. Design repair runs with both free in every mode
# and comes before each stage's timing repair, so that hold repair in
# capture sees the final buffers on scan_en. Each mode then gets its levels
# back.
proc repair_test_nets { } {
  apply_test_levels unset
  repair_design
  size_test_buffers
  apply_test_levels set
}
