# hand-made clock cells
# Timing repair would take out the delay lines as buffers and resize the
# muxes and divider buffers, whose delays the test clock paths are matched
# to. Flops stay free, because the tree builder stops on a fixed one.
foreach pattern $::env(KEEP_CELLS) {
  foreach inst [get_cells $pattern] {
    set_dont_touch $inst
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set site [$tap_master getSite]
set site_width [expr {[$site getWidth] / $dbu}]
set row_height [expr {[$site getHeight] / $dbu}]

# area of the netlist
# Flops count at the size of their scan twin, which replaces them right after
# this step, so the outline holds the scan netlist at the target utilization.
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set north_width 0.0
set south_width 0.0
set north_count 0
set south_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $dbu}]
  set area [expr {$width * [$master getHeight] / $dbu}]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
    if { [regexp {_(bank1|odd)\.u_ram$} [$inst getName]] } {
      set north_width [expr {$north_width + $width}]
      incr north_count
    } elseif { [regexp {_(bank0|even)\.u_ram$} [$inst getName]] } {
      set south_width [expr {$south_width + $width}]
      incr south_count
    } else {
      utl::error FLW 901 "macro [$inst getName] belongs to neither macro row"
    }
    continue
  }
  if { [regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> kind]
       && ![string match $::env(SCAN_KEEP_PLAIN) [$inst getName]] } {
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if { $twin ne "NULL" } {
      set twin_area [expr {[$twin getWidth] * [$twin getHeight] / $dbu / $dbu}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
      set area $twin_area
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
if { $north_count != 4 || $south_count != 4 } {
  utl::error FLW 902 "expected four macros in each row, found $north_count north and $south_count south"
}

# taps
# The tap step puts one tap every 28 um of row (distance 14, alternate rows
# offset), in the rows left beside the macros.
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / $dbu / $dbu}]
set tap_density [expr {$tap_area / ($row_height * 28.0)}]

# core area at the target utilization
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_density)) / ($utilization - $tap_density)}]
set tap_estimate [expr {($core_area - $macro_area) * $tap_density}]

# width from the macro rows, height from the area
set channel $::env(MACRO_EDGE_CHANNEL)
set row_width [expr {max($north_width, $south_width)}]
set span [expr {2 * $channel + $row_width + 2 * $::env(MACRO_SPACING) + $::env(MACRO_WIDE_GAP)}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {ceil(($span - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set aspect [expr {$die_width / $die_height}]
lassign $::env(FLOORPLAN_ASPECT_RANGE) aspect_min aspect_max
utl::report [format "outline: cells %.0f um2 (scan %.0f), taps about %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $tap_estimate $macro_area]
utl::report [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $aspect \
  [expr {100.0 * ($cell_area + $tap_estimate + $macro_area) / ($core_width * $core_height)}]]
if { $aspect < $aspect_min || $aspect > $aspect_max } {
  utl::error FLW 903 [format "aspect %.3f lies outside %s to %s" $aspect $aspect_min $aspect_max]
}

# The stock floorplan step reads the outline from these two variables.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
