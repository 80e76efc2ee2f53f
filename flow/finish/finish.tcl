read_db $::env(FINISH_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FINISH_SPARES)
source $::env(FINISH_DECAPS)

# the start's cells, which stay where they are
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

foreach entry $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $entry =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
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
detailed_placement
check_placement -verbose

# ungated clk_core leaf nets: the walk from the clk_core port passes buffers,
# inverters, delay cells and the clock mux, and stops at clock gates and
# flops, so the divided clocks and the gated branches are left out. A leaf
# drives register clock pins only, which leaves out the root net and its
# divider flops.
set clock_buffer {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|mux2)_[0-9]+$}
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
    if { [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] } {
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
      if { $leaf && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* [$inst getName]] } {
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
global_route -end_incremental

# routing of the tie nets and of the leaf nets with a new sink only
set changed_nets [dict keys $clock_nets]
foreach net $tie_nets {
  lappend changed_nets [$net getName]
}
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "finish: [llength $changed_nets] nets to route"
# Every other signal net is held untouched, so that the router's antenna
# cure, which judges the global routes drawn anew in this session, cannot
# rewire them (it put jumpers on two hwdata nets and changed the abstract's
# antenna data).
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed_nets [$net getName]] < 0 } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(FINISH_DRC_REPORT)

# antennas of the rerouted nets, on their routed wires
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas $::env(ANTENNA_DIODE)
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(FINISH_DRC_REPORT)
  incr antenna_rounds
}

foreach net $held {
  $net setDoNotTouch 0
}

# decaps by the budget of each tile, then plain fill
# A decap goes into a gap of a row only while its tile has budget for its
# kind. Fences count as taken, so that no decap sits in a region it does not
# belong to, and plain fill covers them.
set budget {}
set spills {}
foreach tile $decap_tiles {
  lassign $tile x0 y0 x1 y1 low high spill
  set key [expr {int(floor($x0 / 70.0))}],[expr {int(floor($y0 / 70.0))}]
  dict set budget $key [list [expr {$low * $dbu * $dbu}] [expr {$high * $dbu * $dbu}]]
  dict set spills $key $spill
}
set decap_kinds [lmap kind $decap_masters {lmap name $kind {$db findMaster $name}}]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set pad 0
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    set pad [[[lindex [$block getRows] 0] getSite] getWidth]
  }
  dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax] } {
        dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set placed_decaps {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  set site_width [[$row getSite] getWidth]
  set intervals {}
  if { [dict exists $occupied $row_y] } {
    foreach interval [dict get $occupied $row_y] {
      lassign $interval start end
      if { $end > $row_x0 && $start < $row_x1 } {
        lappend intervals [list [expr {max($start, $row_x0)}] [expr {min($end, $row_x1)}]]
      }
    }
  }
  lappend intervals [list $row_x1 $row_x1]
  set x $row_x0
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    while { 1 } {
      set tile_key [expr {int(floor(double($x) / $dbu / 70.0))}],[expr {int(floor(double($row_y) / $dbu / 70.0))}]
      if { ![dict exists $budget $tile_key] } {
        break
      }
      set placed ""
      foreach kind {0 1} masters $decap_kinds {
        set left [lindex [dict get $budget $tile_key] $kind]
        if { $left <= 0 } {
          continue
        }
        # a low-li1 budget that the gap is too short for takes the smaller decaps
        set candidates $masters
        if { $kind == 0 && [dict get $spills $tile_key] } {
          lappend candidates {*}[lindex $decap_kinds 1]
        }
        foreach master $candidates {
          if { $x + [$master getWidth] <= $start } {
            set placed $master
            break
          }
        }
        if { $placed ne "" } {
          break
        }
      }
      if { $placed ne "" } {
        set width [$placed getWidth]
        set inst [odb::dbInst_create $block $placed DECAP_[$row getName]_$x]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict set budget $tile_key [lreplace [dict get $budget $tile_key] $kind $kind \
          [expr {$left - $width * [$placed getHeight]}]]
        dict incr placed_decaps [$placed getName]
        set x [expr {$x + $width}]
      }
      if { $placed eq "" } {
        break
      }
    }
    set x [expr {max($x, $end)}]
    if { ($x - $row_x0) % $site_width } {
      set x [expr {$x + $site_width - ($x - $row_x0) % $site_width}]
    }
  }
}
utl::report "finish: decaps [join [lmap {name count} $placed_decaps {list $count $name}] {, }]"
# wells beside the ef decaps
# The sign-off LVS reads the ef decap as a black box, so it sees the n-well of
# a row cut at each one. Every stretch of a row between two of them must hold a
# tap cell, or its well is untied there. An ef decap that closes a stretch
# without a tap becomes the fd decap of the same width, which joins the
# stretch to the next.
set ef_name sky130_ef_sc_hd__decap_12
set fd_master [$db findMaster sky130_fd_sc_hd__decap_12]
set marks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq $ef_name } {
    set kind ef
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set kind tap
  } else {
    continue
  }
  set box [$inst getBBox]
  dict lappend marks [$box yMin] [list [$box xMin] [$box xMax] $kind $inst]
}
set swapped 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { ![dict exists $marks [$row_box yMin]] } {
    continue
  }
  set items {}
  foreach item [dict get $marks [$row_box yMin]] {
    if { [lindex $item 0] >= [$row_box xMin] && [lindex $item 1] <= [$row_box xMax] } {
      lappend items $item
    }
  }
  set items [lsort -integer -index 0 $items]
  lappend items [list [$row_box xMax] [$row_box xMax] end ""]
  set start [$row_box xMin]
  set tied 0
  set opened {}
  foreach item $items {
    lassign $item x0 x1 kind inst
    if { $kind eq "tap" } {
      set tied 1
      set opened {}
      continue
    }
    if { $x0 > $start && !$tied } {
      # An untied stretch: the ef decap that closes it becomes an fd decap,
      # and the stretch runs on to the next tap. At the row's end, the ef
      # decaps since the last tap become fd decaps instead.
      set targets [expr {$kind eq "ef" ? [list $inst] : $opened}]
      foreach target $targets {
        set name [$target getName]
        set location [$target getLocation]
        set orient [$target getOrient]
        odb::dbInst_destroy $target
        set target [odb::dbInst_create $block $fd_master $name]
        $target setOrient $orient
        $target setLocation {*}$location
        $target setPlacementStatus FIRM
        incr swapped
      }
      if { $kind eq "ef" } {
        continue
      }
    }
    set start $x1
    set tied 0
    lappend opened $inst
  }
}
utl::report "finish: $swapped ef decaps made fd decaps, so that every stretch of well between ef decaps holds a tap"
filler_placement $::env(FILL_CELLS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# antennas, with the decaps in place
if { [check_antennas] } {
  utl::report "finish: antenna violations remain"
}

set added_file [open $::env(FINISH_ADDED) w]
foreach inst $spare_insts {
  puts $added_file [$inst getName]
}
close $added_file
write_db $::env(FINISH_PLACED_ODB)
write_def $::env(FINISH_PLACED_DEF)
