source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] modes.tcl]

# The tree is built with every mode loaded, so that it is balanced for shift,
# where test_clk reaches every register, as well as for the functional clocks.
load_modes

# dividers on the root net
# A trunk buffer after the core mux takes every other load, so that the
# divider flops stay on the mux output and the divided trees start as early
# as they can. The tree builder keeps the trunk and balances what hangs on it.
set block [ord::get_db_block]
set mux [$block findInst $::env(CLOCK_ROOT_DRIVER)]
set root_net [[$mux findITerm X] getNet]
set loads {}
set kept 0
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set stays 0
  foreach pattern [concat $::env(CLOCK_ROOT_LOADS) $::env(CLOCK_GATE_CELLS)] {
    if { [string match $pattern [$inst getName]] } {
      set stays 1
    }
  }
  if { $stays } {
    incr kept
    continue
  }
  lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
set dbu [$block getDbUnitsPerMicron]
lassign [$mux getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set trunk [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads \
  -buffer_name clk_core_trunk -net_name clk_core_trunk -location $location]
set_dont_touch $trunk
utl::report "clock root: [get_full_name $trunk] takes [llength $loads] loads,\
  $kept divider flops and clock gates stay on [$root_net getName]"

# clock branches of the SRAM gates
# Each SRAM gate drives one macro pin up to 1,900 um away. Left to the
# builder, such a branch had two or three cells up to 800 um apart, and a
# macro pin had the worst clock-pin slew (0.26 ns at ss). Each branch is
# built here and kept instead: inverter pairs from the gate, evenly spaced
# along a path that leaves the band through the nearest free column, and a
# buffer just outside the macro's face. The builder balances the branches
# ahead of the gates. The gates are kept as well, since the builder sized
# the two farthest down.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set keep [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend macro_boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  }
}

# x nearest to the given one from which a wire runs between y1 and y2 past
# every macro, 10 um clear of the halos
proc free_column { x y1 y2 macro_boxes } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  set blocked {}
  foreach box $macro_boxes {
    lassign $box box_x1 box_y1 box_x2 box_y2
    if { $box_y2 > $low && $box_y1 < $high } {
      lappend blocked [list $box_x1 $box_x2]
    }
  }
  set spans {}
  set start [$core xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if { $from > $start } {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if { $start < [$core xMax] } {
    lappend spans [list $start [$core xMax]]
  }
  set best ""
  foreach span $spans {
    lassign $span from to
    set clear [expr {min(($to - $from) / 2, $margin)}]
    set column [expr {min(max($x, $from + $clear), $to - $clear)}]
    if { $best eq "" || abs($column - $x) < abs($best - $x) } {
      set best $column
    }
  }
  return $best
}

# point at a given length along a path of corner points
proc path_point { points length } {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if { $length <= $step && $step > 0 } {
      set share [expr {double($length) / $step}]
      return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
    }
    set length [expr {$length - $step}]
  }
  return [lindex $points end]
}

# a new cell in front of a load pin, which takes over the load's net
# The net must not share the cell's name: a netlist written with both names
# alike cannot be read back.
proc add_clock_cell { master name load x y } {
  set block [ord::get_db_block]
  set net [$load getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $load disconnect
  $load connect $output
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set spacing [expr {double($::env(SRAM_CLOCK_SPACING)) * $dbu}]
set offset [expr {round($::env(SRAM_CLOCK_BUFFER_OFFSET) * $dbu)}]
set branches 0
set stages 0
foreach pattern $::env(SRAM_GATE_CELLS) {
  foreach gate [get_cells $pattern] {
    set gate_inst [sta::sta_to_db_inst $gate]
    foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
      if { ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock] } {
        continue
      }

      # buffer just outside the face that holds the pin
      set box [[$iterm getInst] getBBox]
      lassign [$iterm getAvgXY] -> x y
      set faces [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch $faces [tcl::mathfunc::min {*}$faces]] {
        0 { set x [expr {[$box xMin] - $offset}] }
        1 { set x [expr {[$box xMax] + $offset}] }
        2 { set y [expr {[$box yMin] - $offset}] }
        3 { set y [expr {[$box yMax] + $offset}] }
      }
      set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
      set load [add_clock_cell $::env(SRAM_CLOCK_BUFFER) $name $iterm $x $y]
      set kept [list $load]

      # inverter pairs back to the gate, the first one beside it
      lassign [$gate_inst getLocation] gate_x gate_y
      set column [free_column $x $gate_y $y $macro_boxes]
      set path [list [list $x $y] [list $column $y] [list $column $gate_y] [list $gate_x $gate_y]]
      set length [expr {abs($x - $column) + abs($y - $gate_y) + abs($column - $gate_x)}]
      set count [expr {2 * int(ceil($length / (2 * $spacing)))}]
      for { set stage $count } { $stage > 0 } { incr stage -1 } {
        lassign [path_point $path [expr {$length * ($count - $stage + 1) / $count}]] x y
        set load [add_clock_cell $::env(SRAM_CLOCK_INVERTER) ${name}_stage$stage [$load findITerm A] $x $y]
        lappend kept $load
      }
      foreach inst $kept {
        set_dont_touch [sta::db_to_sta_inst $inst]
      }
      incr branches
      incr stages $count
    }
    set_dont_touch $gate
  }
}
utl::report "clock root: $branches SRAM clock branches built with $stages inverters"

# buffers on clock port nets
# With inverters in the tree the builder can leave a port net unbuffered. hclk
# then ran 850 um from its pin to its mux, at 0.40 ns of slew in sign-off's
# extraction. The buffer goes midway, at the mouth of the clock gap. At the pin
# it left one gcell edge at the AHB gap a track over in global routing.
foreach port $::env(CLOCK_PORT_BUFFERS) {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set load [lindex [[$bterm getNet] getITerms] 0]
  lassign [$load getAvgXY] -> x y
  set location [list [expr {([$box xMin] + [$box xMax] + 2 * $x) / 4.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax] + 2 * $y) / 4.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [get_nets $port] \
    -buffer_name ${port}_pin -net_name ${port}_pin -location $location]
  set_dont_touch $buffer
  utl::report "clock root: [get_full_name $buffer] on the net of $port"
}
