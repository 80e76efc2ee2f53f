# one mode and one corner a session
# With several corners loaded, a generated clock's latency mixes them.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] clock_load.tcl]
puts "session\t$mode\t$corner\t$parasitics"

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

# kind of each pin on a clock net
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc pin_kind { name } {
  if { [dict exists $::register_clock_pins $name] } {
    return register
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    return [expr {[get_ports -quiet $name] eq "" ? "other" : "port"}]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [is_clock_gate $master] } {
    return gate
  }
  foreach { kind pattern } { mux {__mux2} delay {__(dlygate|dlymetal|clkdlybuf)} buffer {__(clk)?(buf|inv)} } {
    if { [regexp $pattern $master] } {
      return $kind
    }
  }
  return other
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
      puts "slew\t$pin\t$limit\t$slew\t[pin_kind $pin]"
    }
  }
}
puts "clock_nets\t$clock_nets"
puts "end"
