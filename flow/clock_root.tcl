set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]

# logic band and the clock gap of the north row
set north {}
set south {}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] > $middle_y } {
    lappend north [list [$box xMin] [$box yMin] [$box xMax]]
  } else {
    lappend south [$box yMax]
  }
}
set band_ly [tcl::mathfunc::max {*}$south]
set band_uy [tcl::mathfunc::min {*}[lmap entry $north { lindex $entry 1 }]]
set north [lsort -integer -index 0 $north]
set gap_width -1
for { set i 0 } { $i < [llength $north] - 1 } { incr i } {
  set from [lindex $north $i 2]
  set to [lindex $north [expr {$i + 1}] 0]
  if { $to - $from > $gap_width } {
    set gap_width [expr {$to - $from}]
    set root_x [expr {($from + $to) / 2}]
  }
}
set root_y [expr {($band_ly + $band_uy) / 2}]

# The test muxes, the divider with its buffers and the delay lines share a
# small fence at the root, so that the divided clocks start where clk_core
# does and both modes see the same wire up to each tree.
set members {}
foreach inst [$block getInsts] {
  foreach pattern $::env(CLOCK_ROOT_CELLS) {
    if { [string match $pattern [$inst getName]] } {
      lappend members $inst
      break
    }
  }
}
if { [llength $members] == 0 } {
  utl::error FLW 950 "no instance matches CLOCK_ROOT_CELLS"
}

set half [expr {round($::env(CLOCK_ROOT_SIZE) * $dbu / 2)}]
set x1 [expr {[$core xMin] + ($root_x - $half - [$core xMin]) / $site_width * $site_width}]
set x2 [expr {[$core xMin] + ($root_x + $half - [$core xMin]) / $site_width * $site_width}]
set y1 [expr {$row_y + ($root_y - $half - $row_y) / $row_height * $row_height}]
set y2 [expr {$row_y + ($root_y + $half - $row_y) / $row_height * $row_height}]

set region [odb::dbRegion_create $block clock_root]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set root_group [odb::dbGroup_create $region clock_root]
foreach inst $members {
  $root_group addInst $inst
}
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
utl::report [format "clock root: %d cells of %.0f um2 in %.1f %.1f %.1f %.1f, %.0f%% full" [llength $members] \
  $area [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] \
  [expr {100 * $area * $dbu * $dbu / ($x2 - $x1) / ($y2 - $y1)}]]
