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

# clock gates, by the Liberty attribute or the kit's name
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set gate [regexp {dlclkp} $master]
  foreach cell [get_lib_cells -quiet */$master] {
    if { [get_property $cell is_clock_gate] } {
      set gate 1
    }
  }
  if { $gate } {
    lappend gates $inst
  }
}
if { $gates eq "" } {
  fail "no clock gate in the layout"
}

# worst path to each enable pin, checked against the same gate's clock pin
foreach inst $gates {
  set name [get_full_name [sta::db_to_sta_inst $inst]]
  set enable [$inst findITerm GATE]
  set clock [$inst findITerm CLK]
  if { $enable eq "NULL" || $clock eq "NULL" } {
    fail "$name has no pin GATE or CLK"
    continue
  }
  set enable [sta::db_to_sta_pin $enable]
  set clock_name [get_full_name [sta::db_to_sta_pin $clock]]

  set result PASS
  set missing {}
  foreach pin [list $enable [sta::db_to_sta_pin $clock]] {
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
    set failed 1
  }

  set slacks {}
  foreach delay { max min } {
    set slack none
    foreach path [find_timing_paths -to $enable -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      if { [get_full_name [get_property $path endpoint_clock_pin]] eq $clock_name } {
        set slack [get_property $path slack]
      }
    }
    if { $slack eq "none" } {
      set result FAIL
      set failed 1
    } else {
      if { $slack < 0 } {
        set result FAIL
        set failed 1
      }
      set slack [format %.3f $slack]
    }
    lappend slacks $slack
  }
  set line [format "%s %s %s %s setup %s hold %s" $result $mode $label $name {*}$slacks]
  if { $missing ne "" } {
    append line ", no parasitics at [join [lsort -unique $missing] {, }]"
  }
  puts $line
}

puts [format "gating checks in %s at %s, %d gates: %s" $mode $label [llength $gates] \
  [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
