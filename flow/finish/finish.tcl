# Finishing stage, first session: the spare clusters are placed among the
# locked start cells, away from the start's signal met1, and joined to their
# tie nets and to the nearest ungated clk_core leaf nets. Nothing is routed
# here (flow/finish/route.tcl).
read_db $::env(FINISH_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FINISH_SPARES)
source $::env(FINISH_KEEPOUT)

# the start's cells, which stay where they are
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

remove_fillers

# spare clusters
# Every input of a cluster, the flop's reset among them, is held low by its
# tie cell, so the flop stays in reset. Outputs stay open.
set spare_insts {}
set spare_flops {}
set tie_nets {}
foreach cluster $spare_clusters {
  lassign $cluster name x y fence
  set group NULL
  if { $fence ne "" } {
    set group [$block findGroup $fence]
  }
  set tie_net [odb::dbNet_create $block ${name}_tie]
  lappend tie_nets $tie_net
  set count {}
  foreach {role master_name} $spare_cells {
    dict incr count $role
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_${role}[dict get $count $role]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if { $group ne "NULL" } {
      $group addInst $inst
    }
    lappend spare_insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $role eq "tie" && $pin eq "LO" } {
        $iterm connect $tie_net
      } elseif { $role eq "flop" && $pin eq "CLK" } {
        lappend spare_flops $iterm
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
  }
}
utl::report "finish: [llength $spare_clusters] spare clusters, [llength $spare_insts] cells"

# placement of the spares among locked start cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# keep-out: the free sites of a row under the start's signal met1 take
# temporary fill cells while the spares are placed, so that no spare pin lies
# under another net's wire, which the router would otherwise move away
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set blocker_masters [lmap name {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1} {
  $db findMaster $name
}]
set taken {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set blockers {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set foot [$row_box yMin]
  if { ![dict exists $spare_keepout $foot] } {
    continue
  }
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  # free runs of the row
  set free {}
  set x $row_x0
  set occupied [expr {[dict exists $taken $foot] ? [lsort -integer -index 0 [dict get $taken $foot]] : {}}]
  foreach interval $occupied {
    lassign $interval start end
    if { $end <= $row_x0 || $start >= $row_x1 } {
      continue
    }
    if { $start > $x } {
      lappend free [list $x [expr {min($start, $row_x1)}]]
    }
    set x [expr {max($x, $end)}]
  }
  if { $x < $row_x1 } {
    lappend free [list $x $row_x1]
  }
  # their parts under the keep-out, on the site grid
  foreach {a b} [dict get $spare_keepout $foot] {
    set a [expr {$row_x0 + max(0, ($a - $row_x0) / $site_width) * $site_width}]
    set b [expr {$row_x0 + (($b - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    foreach run $free {
      lassign $run start end
      set s [expr {max($start, $a)}]
      set e [expr {min($end, $b)}]
      while { $e - $s >= $site_width } {
        foreach master $blocker_masters {
          if { [$master getWidth] <= $e - $s } {
            break
          }
        }
        set inst [odb::dbInst_create $block $master keepout_[llength $blockers]]
        $inst setOrient [$row getOrient]
        $inst setLocation $s $foot
        $inst setPlacementStatus LOCKED
        lappend blockers $inst
        set s [expr {$s + [$master getWidth]}]
      }
    }
  }
}
utl::report "finish: [llength $blockers] temporary fill cells keep the spares from sites under the start's met1"

detailed_placement
foreach inst $blockers {
  odb::dbInst_destroy $inst
}
check_placement -verbose

# no spare may sit in the keep-out
set inside 0
foreach inst $spare_insts {
  set box [$inst getBBox]
  set foot [$box yMin]
  if { [dict exists $spare_keepout $foot] } {
    foreach {a b} [dict get $spare_keepout $foot] {
      if { [$box xMin] < $b && [$box xMax] > $a } {
        incr inside
        break
      }
    }
  }
}
if { $inside } {
  utl::error FLW 3 "finish: $inside spare cells lie under the start's met1"
}

# ungated clk_core leaf nets: the walk from the clk_core port passes buffers,
# inverters, delay cells and the clock mux, and stops at clock gates and
# flops, so the divided clocks and the gated branches are left out. A leaf
# drives register clock pins only, which leaves out the root net and its
# divider flops, and the nets that feed clock gates: a clock gate is
# sequential to the database and has a CLK pin, but its net lies a whole
# gated branch ahead of the registers.
set clock_buffer {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|mux2)_[0-9]+$}
set clock_gate {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}
set pending [list [[$block findBTerm clk_core] getNet]]
set seen {}
set leaf_pins {}
while { $pending ne {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && (![$master isSequential] || [regexp $clock_gate [$master getName]]) } {
      set leaf 0
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      if { $leaf && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]]
           && ![regexp $clock_gate [$master getName]] } {
        lappend leaf_pins [list $net {*}[$iterm getAvgXY]]
      }
    } elseif { [regexp $clock_buffer [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
utl::report "finish: [llength $leaf_pins] flop clock pins on [llength [lsort -unique [lmap pin $leaf_pins {[lindex $pin 0] getName}]]] ungated clk_core leaf nets"

# each spare flop joins the leaf net of the nearest such clock pin
set clock_nets {}
foreach iterm $spare_flops {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach pin $leaf_pins {
    lassign $pin net ok px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict set clock_nets [$best getName] 1
  utl::report [format "finish: %s/CLK on %s, %.1f um from its nearest sink" [[$iterm getInst] getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}

# The changed nets: the tie nets, which are new, and the leaf nets that
# gained a spare flop, which keep their wires and gain a branch.
# flow/finish/route.tcl routes them in a scratch session in which every other
# net is held as fixed metal.
set changed_nets [dict keys $clock_nets]
foreach net $tie_nets {
  lappend changed_nets [$net getName]
}
utl::report "finish: [llength $changed_nets] nets to route"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed_file [open $::env(FINISH_CHANGED) w]
puts $changed_file [join [lsort $changed_nets] \n]
close $changed_file
set added_file [open $::env(FINISH_ADDED) w]
foreach inst $spare_insts {
  puts $added_file [$inst getName]
}
close $added_file
write_db $::env(FINISH_SPARES_ODB)
write_def $::env(FINISH_SPARES_DEF)
