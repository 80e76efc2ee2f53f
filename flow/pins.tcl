set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set middle_y [expr {($die_ly + $die_uy) / 2.0}]

# macro rows and their widest gaps
set north {}
set south {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set entry [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  if { [lindex $entry 1] > $middle_y } {
    lappend north $entry
  } else {
    lappend south $entry
  }
}

proc widest_gap { row } {
  set row [lsort -real -index 0 $row]
  set best {}
  set best_width -1
  for { set i 0 } { $i < [llength $row] - 1 } { incr i } {
    set from [lindex $row $i 2]
    set to [lindex $row [expr {$i + 1}] 0]
    if { $to - $from > $best_width } {
      set best_width [expr {$to - $from}]
      set best [list $from $to]
    }
  }
  return $best
}

set band_ly [tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]]
set band_uy [tcl::mathfunc::min {*}[lmap box $north { lindex $box 1 }]]
lassign [widest_gap $north] clock_lx clock_ux
lassign [widest_gap $south] bus_lx bus_ux

# ports by edge
# Upstream west, map east, AHB and frame_sync south through the wide gap,
# clocks, resets and test north through the clock gap.
set edges [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [string match us_* $name] } {
    dict lappend edges west $name
  } elseif { [string match map_* $name] } {
    dict lappend edges east $name
  } elseif { $name eq "frame_sync" || ([string match h* $name] && $name ne "hclk") } {
    dict lappend edges south $name
  } elseif { [regexp {^(clk_core|hclk|test_clk|rst_\w+|test_mode|scan_\w+)(\[\d+\])?$} $name] } {
    dict lappend edges north $name
  } else {
    utl::error FLW 930 "port $name has no edge"
  }
}

# Pins keep 20 um off the macro rows, so that their wires enter the band
# or the gap without running along a macro.
set keep 20
set_io_pin_constraint -pin_names [dict get $edges west] \
  -region left:[expr {$band_ly + $keep}]-[expr {$band_uy - $keep}]
set_io_pin_constraint -pin_names [dict get $edges east] \
  -region right:[expr {$band_ly + $keep}]-[expr {$band_uy - $keep}]
set_io_pin_constraint -pin_names [dict get $edges south] \
  -region bottom:[expr {$bus_lx - 100}]-[expr {$bus_ux + 100}]
set_io_pin_constraint -pin_names [dict get $edges north] \
  -region top:[expr {$clock_lx - 50}]-[expr {$clock_ux + 50}]
utl::report [format "pins: band %.1f to %.1f, bus gap %.1f to %.1f, clock gap %.1f to %.1f" \
  $band_ly $band_uy $bus_lx $bus_ux $clock_lx $clock_ux]

# release 1.2's pins, which the chip keeps
source [file join [file dirname [info script]] reference_pins.tcl]
