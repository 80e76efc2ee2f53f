# enable setup and hold at every clock gate, one mode and one corner a session
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] clock_load.tcl]
set label [dict get {slow ss fast ff typ tt} $corner]
set failed 0

proc fail { message } {
  puts "FAIL $message"
  set ::failed 1
}

# extracted parasitics and a built tree
if { $spef eq "" } {
  fail "no SPEF for $label, the checks need extracted parasitics"
}
if { !$::clock_tree_built } {
  fail "the layout has no clock tree"
}
if { $::env(CLOCK_GATE_PINS) eq "" } {
  fail "no gate pin to time in $mode"
}

# clock gates, exactly those of CLOCK_GATE_CELLS
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [is_clock_gate [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set matched [dict create]
foreach inst $gates {
  set name [get_full_name [sta::db_to_sta_inst $inst]]
  set known 0
  foreach pattern $::env(CLOCK_GATE_CELLS) {
    if { [string match $pattern $name] } {
      dict incr matched $pattern
      set known 1
    }
  }
  if { !$known } {
    fail "clock gate $name ([[$inst getMaster] getName]) is not in CLOCK_GATE_CELLS"
  }
}
foreach pattern $::env(CLOCK_GATE_CELLS) {
  if { ![dict exists $matched $pattern] } {
    fail "no clock gate matches $pattern"
  }
}
if { [llength $gates] != $::env(CLOCK_GATE_COUNT) } {
  fail "[llength $gates] clock gates in the layout, $::env(CLOCK_GATE_COUNT) expected"
}

# port or cell that drives a pin through buffers and inverters
proc pin_source { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return nothing
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      return nothing
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)} $master] } {
      return "[get_full_name [sta::db_to_sta_inst $driver]] ($master)"
    }
    set iterm [$driver findITerm A]
  }
  return "a chain of 64 buffers"
}

# worst path to each enable pin, checked against the same gate's clock pin
foreach inst $gates {
  set name [get_full_name [sta::db_to_sta_inst $inst]]
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    fail "$name has no pin CLK"
    continue
  }
  set clock [sta::db_to_sta_pin $clock]
  set clock_name [get_full_name $clock]

  foreach pin_name $::env(CLOCK_GATE_PINS) {
    set enable [$inst findITerm $pin_name]
    if { $enable eq "NULL" } {
      fail "$name has no pin $pin_name"
      continue
    }
    set enable [sta::db_to_sta_pin $enable]
    set result PASS
    set notes {}

    set missing {}
    foreach pin [list $enable $clock] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || $spef eq "" } {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        if { [dict exists $unannotated [get_full_name $other]] } {
          lappend missing [get_full_name $other]
        }
      }
    }
    if { $missing ne "" } {
      set result FAIL
      lappend notes "no parasitics at [join [lsort -unique $missing] {, }]"
    }

    # the test enable comes from scan_en alone
    if { $pin_name eq "SCE" } {
      set source [pin_source [sta::sta_to_db_pin $enable]]
      if { $source ne "scan_en" } {
        set result FAIL
        lappend notes "driven from $source, not scan_en"
      }
    }

    set slacks {}
    foreach delay { max min } {
      set slack none
      foreach path [find_timing_paths -to $enable -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if { [get_full_name [get_property $path endpoint_clock_pin]] eq $clock_name } {
          set slack [get_property $path slack]
        }
      }
      if { $slack eq "none" || $slack < 0 } {
        set result FAIL
      }
      if { $slack ne "none" } {
        set slack [format %.3f $slack]
      }
      lappend slacks $slack
    }

    set line [format "%s %s %s %s/%s setup %s hold %s" $result $mode $label $name $pin_name {*}$slacks]
    if { $notes ne "" } {
      append line ", [join $notes {, }]"
    }
    puts $line
    if { $result eq "FAIL" } {
      set failed 1
    }
  }
}

puts [format "gating checks in %s at %s, %d gates: %s" $mode $label [llength $gates] \
  [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
