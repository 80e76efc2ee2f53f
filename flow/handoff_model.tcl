# timing model of one mode at one corner, one corner a session
# With several corners loaded, every view would get the slow corner's clock
# to output, which hides hold at the chip.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The stock abstract step sets a source latency of 0 on every clock. That is
# left out, because on the generated clocks it drops the divider path from
# their latency, and this session's timing then reads hold misses at the
# crossings that the layout does not have.

# insertion from the clock pin, mid arrivals at the registers
# The divider flops and the SRAMs are left out, as in the stage reports.
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $inst is_macro] || [string match $::env(CLOCK_ROOT_LOADS) [get_full_name $inst]] } {
      continue
    }
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if { [llength $arrivals] == 0 } {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "insertion_%s_ns %.3f %.3f %.3f" [get_name $clock] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
puts [format "setup_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts [format "hold_worst_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
