# Metal-only stage, first session: the finished layout without its metal
# fill, and the pin moves of the edit list. No cell is placed, moved or
# sized here, and the nets keep their wires (flow/finish/route.tcl routes the
# changed ones).
read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# the old fill, which must be the fill list of the finished layout
set removed {}
foreach fill [$block getFills] {
  dict incr removed [[$fill getTechLayer] getName]
  odb::dbFill_destroy $fill
}
set listed {}
set handle [open $::env(METAL_OLD_FILL)]
while { [gets $handle line] >= 0 } {
  if { [string index $line 0] ne "#" } {
    dict incr listed [lindex $line 0]
  }
}
close $handle
foreach layer [lsort -unique [concat [dict keys $removed] [dict keys $listed]]] {
  set taken [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
  set expected [expr {[dict exists $listed $layer] ? [dict get $listed $layer] : 0}]
  if { $taken != $expected } {
    utl::error FLW 1 "metal: $taken fill shapes on $layer in the database, $expected in $::env(METAL_OLD_FILL)"
  }
}
utl::report "metal: fill taken out, [join [lmap {layer count} $removed {list $count on $layer}] {, }]"

# spares and their tie nets
# A cluster's cells are named after it (cluster_roleN), and its tie net is
# the net of its tie cell's output.
set handle [open $::env(METAL_SPARES)]
set spares [split [string trim [read $handle]] \n]
close $handle
set cluster_tie {}
set tie_nets {}
foreach name $spares {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 2 "metal: spare $name is not in the layout"
  }
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    set net [[$inst findITerm LO] getNet]
    set cluster [regsub {_[^_]+$} $name {}]
    dict set cluster_tie $cluster [$net getName]
    dict set tie_nets [$net getName] $cluster
  }
}
utl::report "metal: [llength $spares] spares in [dict size $cluster_tie] clusters"

# the edits, one pin each
set problems {}
set changed {}
set touched {}
set moved {}
set created {}
set handle [open $::env(METAL_EDITS)]
set number 0
while { [gets $handle line] >= 0 } {
  incr number
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 3 } {
    lappend problems "line $number of the edit list is not 'instance pin net': $line"
    continue
  }
  lassign $line inst_name pin net_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    lappend problems "line $number: no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK} } {
    lappend problems "line $number: $inst_name has no signal pin $pin"
    continue
  }
  set cluster [regsub {_[^_]+$} $inst_name {}]
  set spare [expr {$inst_name in $spares}]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if { [dict exists $tie_nets $old_name] } {
    if { !$spare || ![dict exists $cluster_tie $cluster] || [dict get $cluster_tie $cluster] ne $old_name } {
      lappend problems "line $number: $inst_name/$pin is taken from $old_name, which is not its own cluster's tie net"
    }
  }
  if { !$spare } {
    utl::report "metal: $inst_name/$pin is no spare pin, moved from [expr {$old_name eq "" ? "no net" : $old_name}] to $net_name"
  } else {
    dict set touched $inst_name $cluster
  }
  if { $old_name eq $net_name } {
    lappend problems "line $number: $inst_name/$pin is on $net_name already"
    continue
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    dict set changed $old_name 1
  }
  $iterm connect $net
  dict set changed $net_name 1
  dict set moved $inst_name/$pin [list $inst_name $pin [expr {$old_name eq "" ? "-" : $old_name}] $net_name]
}
close $handle
if { [dict size $moved] == 0 } {
  lappend problems "the edit list moves no pin"
}

# every input of a touched spare that the list leaves alone stays tied
dict for { inst_name cluster } $touched {
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"
         || [dict exists $moved $inst_name/[[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || ![dict exists $cluster_tie $cluster] || [$net getName] ne [dict get $cluster_tie $cluster] } {
      lappend problems "$inst_name/[[$iterm getMTerm] getName] is an input left by the list, but not on its cluster's tie net"
    }
  }
}

# one driver on every changed net
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 } {
    lappend problems "$name has $drivers drivers"
  }
  if { $loads == 0 } {
    utl::report "metal: $name has no load left"
  }
}
if { [llength [$block getInsts]] != $cells } {
  lappend problems "the cell count went from $cells to [llength [$block getInsts]]"
}
foreach problem $problems {
  utl::report "metal: FAIL $problem"
}
if { $problems ne {} } {
  utl::error FLW 3 "metal: [llength $problems] faults in the edits"
}
utl::report "metal: [dict size $moved] pins moved, [llength $created] nets created ([join $created {, }]),\
  [dict size $changed] nets changed, spare inputs left by the list still tied"

set handle [open $::env(METAL_CHANGED) w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
set handle [open $::env(METAL_MOVES) w]
puts $handle "# instance pin old_net new_net, - for a pin that had no net"
foreach move [dict values $moved] {
  puts $handle [join $move]
}
close $handle
write_db $::env(METAL_EDITED_ODB)
write_def $::env(METAL_EDITED_DEF)
