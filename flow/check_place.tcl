set passed 0
set failed 0

proc rule { name ok {detail ""} } {
  if { $ok } {
    incr ::passed
    set status PASS
  } else {
    incr ::failed
    set status FAIL
  }
  puts [expr {$detail eq "" ? "$status $name" : "$status $name: $detail"}]
}

proc excerpt { items {count 5} } {
  set text [join [lrange $items 0 [expr {$count - 1}]] "; "]
  if { [llength $items] > $count } {
    append text " (and [expr {[llength $items] - $count}] more)"
  }
  return $text
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of { object } {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc in_microns { box } {
  return [join [lmap value $box { format %.3f [expr {$value / $::dbu}] }] " "]
}

# design
set checks $::env(PLACE_CHECKS)
if { $checks eq "constraints" } {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
if { [info exists ::env(CHECK_DEF)] } {
  set lefs $::env(CHECK_LEFS)
  read_lef -tech [lindex $lefs 0]
  foreach lef [lrange $lefs 1 end] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

if { $checks eq "constraints" } {
  # names in the SDC
  # The timer warns of every name that matches nothing, also inside a list
  # where other names match, and of exceptions that are left with nothing.
  utl::teeStringBegin
  set read_error [catch { read_sdc $::env(CHECK_SDC) } message]
  set sdc_log [utl::teeStringEnd]
  rule "SDC reads" [expr {!$read_error}] [expr {$read_error ? $message : ""}]
  set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {^\[WARNING }]
  rule "every SDC name matches an object" [expr {[llength $warnings] == 0}] [excerpt $warnings]

  # endpoints
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set listed {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s+(\S+)\s*$} $line -> name] } {
      lappend listed $name
    }
  }

  # The timer lists an endpoint whose paths all come from a port without a
  # clock, even where set_max_delay times every one of them (the first stage
  # of a reset synchronizer). Such an endpoint passes only if every start of
  # its fan-in reaches it under a set_max_delay.
  set unconstrained {}
  set by_max_delay {}
  foreach name $listed {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      lappend unconstrained "$name (not found)"
      continue
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    set open {}
    foreach start $starts {
      set bounded 0
      foreach path [find_timing_paths -from $start -to $pin -path_delay max -group_path_count 4 -endpoint_path_count 4] {
        if { [$path is_path_delay] } {
          set bounded 1
        }
      }
      if { !$bounded } {
        lappend open [get_full_name $start]
      }
    }
    if { $starts eq "" || $open ne "" } {
      lappend unconstrained "$name from [join $open {, }]"
    } else {
      lappend by_max_delay "$name from [join [lmap start $starts { get_full_name $start }] {, }]"
    }
  }
  foreach entry $by_max_delay {
    puts "NOTE timed by set_max_delay alone: $entry"
  }
  rule "every endpoint is constrained" [expr {[llength $unconstrained] == 0}] [excerpt $unconstrained]

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set report [sta::redirect_string_end]
  set inputs [lmap line [lsearch -all -inline -regexp [split $report "\n"] {^\s+\S}] { string trim $line }]
  if { $inputs ne "" } {
    puts "NOTE inputs without a delay, not judged here: [join $inputs { }]"
  }
} else {
  set core [box_of [$block getCoreArea]]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

  # macros and fixed objects
  set macros {}
  set fixed {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      lappend macros $inst
    } elseif { $status in {FIRM LOCKED COVER} } {
      lappend fixed [list [$inst getName] [box_of [$inst getBBox]]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [$blockage getInstance] eq "NULL" } {
      lappend fixed [list "placement blockage" [box_of [$blockage getBBox]]]
    }
  }

  set unplaced {}
  set outside {}
  set off_grid {}
  set placed {}
  foreach inst $macros {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER} } {
      lappend unplaced "$name [$inst getPlacementStatus]"
      continue
    }
    set box [box_of [$inst getBBox]]
    lappend placed [list $name $box]
    lassign $core cx1 cy1 cx2 cy2
    lassign $box x1 y1 x2 y2
    if { $x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2 } {
      lappend outside "$name at [in_microns $box]"
    }
    if { [lmap value $box { expr {$value % $grid} }] ne {0 0 0 0} } {
      lappend off_grid "$name at [in_microns $box]"
    }
  }
  rule "[llength $macros] macros, every one placed" [expr {[llength $macros] > 0 && [llength $unplaced] == 0}] \
    [excerpt $unplaced]
  rule "macros inside the core" [expr {[llength $outside] == 0}] [excerpt $outside]
  rule "macros on the [format %.3f [expr {$grid / $dbu}]] um manufacturing grid" [expr {[llength $off_grid] == 0}] \
    [excerpt $off_grid]

  set crossed {}
  foreach entry $placed {
    lassign $entry name box
    foreach other $placed {
      lassign $other other_name other_box
      if { $name < $other_name && [overlaps $box $other_box] } {
        lappend crossed "$name and $other_name"
      }
    }
  }
  rule "macros overlap no other macro" [expr {[llength $crossed] == 0}] [excerpt $crossed]

  set covered {}
  foreach entry $placed {
    lassign $entry name box
    set hits {}
    foreach object $fixed {
      if { [overlaps $box [lindex $object 1]] } {
        lappend hits [lindex $object 0]
      }
    }
    if { $hits ne "" } {
      lappend covered "$name over [llength $hits] fixed objects ([excerpt $hits 2])"
    }
  }
  rule "macros overlap no fixed object" [expr {[llength $covered] == 0}] [excerpt $covered]

  # supply pins of every instance
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if { $net eq "NULL" } {
        lappend loose "$pin unconnected"
      } elseif { [$net getSigType] ne $type || ![$net isSpecial] } {
        lappend loose "$pin on [$net getName]"
      }
    }
  }
  rule "every supply pin on a supply net of its own kind" [expr {[llength $loose] == 0}] [excerpt $loose]

  # macro supply pins and the grid
  # A macro pin reaches the grid where a wire or via of its net lands on
  # one of its shapes on the same layer.
  set shapes [dict create]
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL" } {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        dict lappend shapes [$net getName] [list $pin [$layer getName] [box_of $rect]]
      }
    }
  }
  set landed [dict create]
  dict for {net_name pins} $shapes {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getBlockVia]
          if { $via eq "NULL" } {
            set via [$sbox getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        set box [box_of $sbox]
        foreach shape $pins {
          lassign $shape pin layer pin_box
          if { $layer in $layers && [overlaps $box $pin_box] } {
            dict incr landed $pin
          }
        }
      }
    }
  }
  set unfed {}
  set fed {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [dict exists $landed $pin] } {
        lappend fed [dict get $landed $pin]
      } else {
        lappend unfed $pin
      }
    }
  }
  set least [expr {$fed eq "" ? 0 : [tcl::mathfunc::min {*}$fed]}]
  rule "every macro supply pin reaches the grid" [expr {[llength $macros] > 0 && [llength $unfed] == 0}] \
    [expr {$unfed eq "" ? "$least or more contacts a pin" : [excerpt $unfed]}]

  # grid connectivity
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set error [catch { check_power_grid -net [$net getName] } connected]
    rule "grid of [$net getName] connected" [expr {!$error && $connected == 1}] [expr {$error ? $connected : ""}]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
