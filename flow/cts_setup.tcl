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
