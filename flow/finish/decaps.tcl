# Finishing stage, third session: on the spares' layout with the changed
# nets' routing from the scratch session (flow/finish/hold_nets.py take), decaps by the budget of each tile, plain fill and the supply
# connection.
foreach lef $::env(FINISH_LEFS) {
  read_lef $lef
}
read_def $::env(FINISH_ROUTES_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FINISH_DECAPS)
set unrouted {}
foreach name [split [string trim [read [open $::env(FINISH_CHANGED)]]] \n] {
  if { [[$block findNet $name] getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
if { $unrouted ne {} } {
  utl::error FLW 2 "finish: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 4]"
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
# A database read from DEF holds no supply connection rules: those of the
# floorplan (flow/pdn.tcl) tie the spares, decaps and fillers.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
check_placement -verbose

# antennas, with the decaps in place
if { [check_antennas] } {
  utl::report "finish: antenna violations remain"
}

write_db $::env(FINISH_PLACED_ODB)
write_def $::env(FINISH_PLACED_DEF)
