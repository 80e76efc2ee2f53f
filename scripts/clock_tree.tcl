# one mode and one corner a session
# With several corners loaded, a generated clock's latency mixes them.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] clock_load.tcl]
puts "session\t$mode\t$corner\t$parasitics"

# tree roots: the test muxes and the divider flops
set roots {}
foreach entry $::env(SCAN_DOMAINS) {
  lappend roots [lindex [split $entry =] 1]
}
lappend roots {*}$::env(CLOCK_ROOT_LOADS)

proc is_root { name } {
  foreach pattern $::roots {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# A cell is a clock gate when its Liberty says so, or by the kit's name for
# cells that the Liberty of the corner leaves out.
set gate_masters [dict create]
proc is_clock_gate { master } {
  if { ![dict exists $::gate_masters $master] } {
    set gate [regexp {dlclkp} $master]
    foreach cell [get_lib_cells -quiet */$master] {
      if { [get_property $cell is_clock_gate] } {
        set gate 1
      }
    }
    dict set ::gate_masters $master $gate
  }
  return [dict get $::gate_masters $master]
}

# The walk goes back from a clock pin through buffers, inverters, delay
# cells and clock gates. It gives the gates passed, nearest first, the root
# it ends at, and why it stopped when it meets no root.
proc trace_clock { iterm } {
  set gates {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return [list $gates "" "[$iterm getName] unconnected"]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      if { [llength [$net getBTerms]] > 0 } {
        return [list $gates "" "net [$net getName] is driven by a port"]
      }
      return [list $gates "" "net [$net getName] has no driver"]
    }
    set name [get_full_name [sta::db_to_sta_inst $driver]]
    if { [is_root [$driver getName]] } {
      return [list $gates $name ""]
    }
    set master [[$driver getMaster] getName]
    if { [is_clock_gate $master] } {
      lappend gates $name
      set iterm [$driver findITerm CLK]
      if { $iterm eq "NULL" } {
        return [list $gates "" "$name ($master) has no pin CLK"]
      }
    } elseif { [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] } {
      set iterm [$driver findITerm A]
    } else {
      return [list $gates "" "$name ($master) is no tree cell"]
    }
  }
  return [list $gates "" "no root within 64 stages"]
}

# empty fields are written as -
proc trace_fields { trace } {
  set fields {}
  foreach field [list [join [lindex $trace 0] ,] [lindex $trace 1] [lindex $trace 2]] {
    lappend fields [expr {$field eq "" ? "-" : $field}]
  }
  return [join $fields \t]
}

# clock gates, each with its output net and the clocks at its clock pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![is_clock_gate $master] } {
    continue
  }
  set output -
  set tree 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set output [[$iterm getNet] getName]
      set tree [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
    }
  }
  set clocks {}
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" } {
    set trace [list {} "" "no pin CLK"]
  } else {
    foreach clock [get_property [sta::db_to_sta_pin $clock_pin] clocks] {
      lappend clocks [get_name $clock]
    }
    set trace [trace_clock $clock_pin]
  }
  if { $clocks eq "" } {
    set clocks -
  }
  set name [get_full_name [sta::db_to_sta_inst $inst]]
  puts [join [list gate $name $master $output $tree [join $clocks ,] [trace_fields $trace]] \t]
}

# every register and macro clock pin back to its root, clocked or not
foreach pin [all_registers -clock_pins] {
  puts "trace\t[get_full_name $pin]\t[trace_fields [trace_clock [sta::sta_to_db_pin $pin]]]"
}

# sinks
# Every register clock pin gets the arrival of the rising source edge,
# early, late and midway. The midway figure is the tree's own delay, since
# the early and late derates are equal and opposite.
set sink_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set kind flop
    if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      set kind macro
    }
    foreach pattern $::env(CLOCK_ROOT_LOADS) {
      if { [string match $pattern $inst_name] } {
        set kind root
      }
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} [string map {. \\.} $name]]
    if { ![regexp $pattern $text -> rise_early rise_late fall_early fall_late] } {
      puts "unclocked\t$name\t[get_full_name $pin]"
      continue
    }
    if { $rise_early ne "---" } {
      set early $rise_early
      set late $rise_late
    } else {
      set early $fall_early
      set late $fall_late
    }
    set net [get_nets -quiet -of_objects $pin]
    set tree [expr {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
    puts [format "sink\t%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $name $kind [get_full_name $pin] $tree \
      [expr {$early - $edge}] [expr {$late - $edge}] [expr {($early + $late) / 2 - $edge}]]
    dict set sink_pins $name [get_full_name $pin] 1
  }
  puts "clock\t$name\t[get_property $clock is_propagated]"
}

# crossing registers
# Each endpoint that a path from the other clock reaches is walked back to
# its start points, and every register start of that clock makes a pair.
foreach { launch capture } $::env(CROSSING_CLOCKS) {
  if { ![dict exists $sink_pins $launch] || ![dict exists $sink_pins $capture] } {
    continue
  }
  foreach { from to } [list $launch $capture $capture $launch] {
    set starts [dict get $sink_pins $from]
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    set pairs 0
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      if { [$endpoint is_top_level_port] } {
        continue
      }
      set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
      foreach start [get_fanin -to $endpoint -startpoints_only] {
        set start_name [get_full_name $start]
        if { [dict exists $starts $start_name] } {
          puts "pair\t$from\t$to\t$start_name\t$capture_pin"
          incr pairs
        }
      }
    }
    puts "crossing\t$from\t$to\t[llength $ends]\t$pairs"
  }
}

# slew at every pin of the clock nets, against the timer's own limit
# The timer takes the tightest of the Liberty limit, the design limit and a
# clock-path limit of the SDC at each pin.
set clock_nets 0
foreach net [clock_nets] {
  incr clock_nets
  with_output_to_variable text \
    [list report_check_types -max_slew -net $net -max_count 1000000 -digits 4 -no_line_splits]
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] } {
      puts "slew\t$pin\t$limit\t$slew"
    }
  }
}
puts "clock_nets\t$clock_nets"
puts "end"
