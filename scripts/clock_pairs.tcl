# one mode and one corner a session
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] clock_load.tcl]
puts "session\t$mode\t$corner\t$parasitics\t$::clock_tree_built"

set clocks {}
foreach clock $::env(CLOCK_PAIR_CLOCKS) {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    puts "missing\t$clock"
  } else {
    lappend clocks $clock
  }
}

# functional trees by their test mux
set tree_of_root [dict create]
foreach entry $::env(CLOCK_PAIR_TREES) {
  lassign [split $entry =] tree root
  dict set tree_of_root $root $tree
}

# Each register joins the group of its clock, or with trees given, the
# group of the tree that clocks it. A register on no such tree is reported
# and left out.
set group_clock [dict create]
set registers [dict create]
set starts [dict create]
set ends [dict create]
foreach clock $clocks {
  set group_of_cell [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set group $clock
    if { [dict size $tree_of_root] > 0 } {
      lassign [trace_clock [sta::sta_to_db_pin $pin]] passed root reason
      if { ![dict exists $tree_of_root $root] } {
        if { $reason eq "" } {
          set reason "ends at $root"
        }
        puts "ungrouped\t[get_full_name $pin]\t$reason"
        continue
      }
      set group [dict get $tree_of_root $root]
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { [dict exists $group_of_cell $cell] && [dict get $group_of_cell $cell] ne $group } {
      puts "ungrouped\t[get_full_name $pin]\tits register is also on [dict get $group_of_cell $cell]"
      continue
    }
    if { ![dict exists $group_of_cell $cell] } {
      dict set group_of_cell $cell $group
      dict incr registers $group
    }
    dict lappend starts $group $pin
    dict set group_clock $group $clock
  }

  # asynchronous set and clear pins are left out, so the checks are setup and hold alone
  set async [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -async_pins] {
    dict set async $pin 1
  }
  foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { ![dict exists $async $pin] && [dict exists $group_of_cell $cell] } {
      dict lappend ends [dict get $group_of_cell $cell] $pin
    }
  }
}
if { [dict size $tree_of_root] > 0 } {
  set groups [dict values $tree_of_root]
} else {
  set groups $clocks
}
foreach group $groups {
  puts "group\t$group\t[expr {[dict exists $registers $group] ? [dict get $registers $group] : 0}]"
}

# worst register-to-register slack of each ordered pair
foreach launch $groups {
  foreach capture $groups {
    if { ![dict exists $starts $launch] || ![dict exists $ends $capture] } {
      foreach check { setup hold } {
        puts "pair\t$launch\t$capture\t$check\tnone"
      }
      continue
    }
    set launch_clock [dict get $group_clock $launch]
    set capture_clock [dict get $group_clock $capture]
    foreach { check delay } { setup max hold min } {
      set worst ""
      foreach end [find_timing_paths -from [dict get $starts $launch] -to [dict get $ends $capture] \
                     -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if { [get_name [get_property $end startpoint_clock]] ne $launch_clock
             || [get_name [get_property $end endpoint_clock]] ne $capture_clock } {
          continue
        }
        set slack [get_property $end slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
      if { $worst eq "" } {
        puts "pair\t$launch\t$capture\t$check\tnone"
      } else {
        puts [format "pair\t%s\t%s\t%s\t%.4f\t%s\t%s" $launch $capture $check {*}$worst]
      }
    }
  }
}
puts "end"
