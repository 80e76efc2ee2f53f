set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set core_lx [expr {[$core xMin] / $dbu}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]

set channel $::env(MACRO_EDGE_CHANNEL)
set spacing $::env(MACRO_SPACING)
set mouth $::env(MACRO_MOUTH_DEPTH)
lassign $::env(MACRO_TOP_GRID) top_pitch top_offset

# rows by instance name
# Bank 1 and the odd usage table face lane 1 from the north; bank 0 and the
# even usage table face lane 0 from the south. West to east: usage, sla,
# grant, history.
set order {usage sla grant history}
set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {u_(usage|sla|grant|history)_(bank0|bank1|even|odd)\.u_ram$} $name -> table part] } {
    utl::error FLW 920 "macro $name is not one of the eight tables"
  }
  set side [expr {$part in {bank1 odd} ? "north" : "south"}]
  dict lappend rows $side [list [lsearch $order $table] $name $inst]
}

proc to_site { value origin pitch } {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Tops sit a fixed step above a multiple of the grid pitch, where the router
# was seen to reach every SRAM pin; other offsets overflowed.
proc to_top_grid { top pitch offset } {
  return [expr {round(($top - $offset) / $pitch) * $pitch + $offset}]
}

foreach side {north south} {
  set row [lsort -integer -index 0 [dict get $rows $side]]
  if { [llength $row] != 4 } {
    utl::error FLW 921 "$side row holds [llength $row] macros, not four"
  }

  # the spare width goes to the gap nearest the middle of the die
  set widths {}
  foreach entry $row {
    set master [[lindex $entry 2] getMaster]
    lappend widths [expr {[$master getWidth] / $dbu}]
  }
  set free [expr {$die_ux - $die_lx - 2 * $channel - [tcl::mathop::+ {*}$widths] - 3 * $spacing}]
  if { $free < 0 } {
    utl::error FLW 922 [format "$side row is %.1f um too wide for the die" [expr {-$free}]]
  }
  set x [expr {$die_lx + $channel}]
  set wide 0
  set best 1e9
  for { set i 0 } { $i < 3 } { incr i } {
    set x [expr {$x + [lindex $widths $i]}]
    set middle [expr {abs($x + $spacing / 2.0 - ($die_lx + $die_ux) / 2.0)}]
    if { $middle < $best } {
      set best $middle
      set wide $i
    }
    set x [expr {$x + $spacing}]
  }

  set x [expr {$die_lx + $channel}]
  set i 0
  foreach entry $row width $widths {
    set name [lindex $entry 1]
    set master [[lindex $entry 2] getMaster]
    set height [expr {[$master getHeight] / $dbu}]
    if { $side eq "north" } {
      set top [to_top_grid [expr {$die_uy - $channel}] $top_pitch $top_offset]
      set orient R0
    } else {
      set top [to_top_grid [expr {$die_ly + $channel + $height}] $top_pitch $top_offset]
      set orient MX
    }
    set y [expr {$top - $height}]
    set x_site [to_site $x $core_lx $site_width]
    place_macro -macro_name $name -location [list $x_site $y] -orientation $orient -exact
    utl::report [format "macro %-28s %-2s at %9.3f %9.3f" $name $orient $x_site $y]
    set x [expr {$x + $width + $spacing}]
    if { $i == $wide } {
      set x [expr {$x + $free}]
    }
    incr i
  }
}

# halos
# This file runs in the scope of the flow's macro step, whose halo_x and
# halo_y must stay in microns, so the halo here has other names.
lassign $::env(MACRO_PLACE_HALO) keep_x keep_y
set keep_x [expr {round($keep_x * $dbu)}]
set keep_y [expr {round($keep_y * $dbu)}]
foreach side {north south} {
  set boxes {}
  foreach entry [dict get $rows $side] {
    set inst [lindex $entry 2]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $keep_x $keep_y $keep_x $keep_y
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Soft blockages at the logic-band end of each gap keep the placer from
  # filling the mouths, where global routing overflowed.
  set boxes [lsort -integer -index 0 $boxes]
  for { set i 0 } { $i < 3 } { incr i } {
    lassign [lindex $boxes $i] -> left_ly left_ux left_uy
    lassign [lindex $boxes [expr {$i + 1}]] right_lx right_ly -> right_uy
    if { $side eq "north" } {
      set y1 [expr {min($left_ly, $right_ly) / $dbu}]
      set y2 [expr {$y1 + $mouth}]
    } else {
      set y2 [expr {max($left_uy, $right_uy) / $dbu}]
      set y1 [expr {$y2 - $mouth}]
    }
    create_blockage -soft -region [list [expr {$left_ux / $dbu}] $y1 [expr {$right_lx / $dbu}] $y2]
  }
}
