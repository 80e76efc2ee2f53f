# one mode and one corner a session, as in clock_tree.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] clock_load.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc rise_arrival { pin } {
  with_output_to_variable text [list report_arrival [get_pins $pin]]
  if { ![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late] } {
    return "-"
  }
  return [format %.3f [expr {($early + $late) / 2}]]
}

# cells, levels and the farthest sink below a gate, down to the register pins
proc below { iterm depth } {
  global levels cells sinks reach origin
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return
  }
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master] } {
      incr cells
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] } {
          below $out [expr {$depth + 1}]
        }
      }
    } else {
      incr sinks
      lappend levels $depth
      lassign [$load getAvgXY] -> x y
      set reach [expr {max($reach, abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]))}]
    }
  }
}

foreach inst [$block getInsts] {
  if { ![regexp {dlclkp} [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set levels {}
  set cells 0
  set sinks 0
  set reach 0
  lassign [$inst getLocation] x y
  set origin [list $x $y]
  below [$inst findITerm GCLK] 0
  puts [format "gate\t%s\t%s\t%.1f\t%.1f\t%s\t%s\t%d\t%d\t%d\t%d\t%.0f" [string map {\\ {}} $name] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [rise_arrival $name/CLK] [rise_arrival $name/GCLK] $sinks $cells \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [expr {$reach / $dbu}]]
}
puts "end"
