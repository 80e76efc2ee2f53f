source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] modes.tcl]

# The tree is built with both modes loaded, so that it is balanced for shift,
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
  if { [string match $::env(CLOCK_ROOT_LOADS) [$inst getName]] } {
    incr kept
    continue
  }
  lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
set dbu [$block getDbUnitsPerMicron]
lassign [$mux getLocation] x y
set trunk [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads \
  -buffer_name clk_core_trunk -net_name clk_core_trunk -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
set_dont_touch $trunk
utl::report "clock root: [get_full_name $trunk] takes [llength $loads] loads, $kept divider flops stay on [$root_net getName]"

