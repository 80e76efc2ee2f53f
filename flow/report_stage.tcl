# one mode and one corner a session, as at sign-off
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] well_pins.tcl]
set ::clock_tree_built $::env(REPORT_TREE)
foreach entry $::env(MODE_SDCS) {
  lassign [split $entry =] name sdc
  if { $name eq $mode } {
    read_sdc $sdc
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
  spef { read_spef $::env(REPORT_SPEF) }
}

# cell counts
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if { [$master getType] eq "BLOCK" && ![string match sky130_ef_sc_hd__* [$master getName]] } {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif { ![$master isFiller] && ![string match *decap* [$master getName]] } {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

puts [format "corner %s" $corner]
puts [format "mode %s" $mode]
puts [format "placed_cells %d" $cells]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "taps %d" $taps]
puts [format "tap_area_um2 %.1f" $tap_area]
puts [format "macros %d" $macros]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# timing
puts [format "setup_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts [format "setup_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts [format "hold_worst_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts [format "hold_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
puts [format "slew_violations %d" [sta::max_slew_violation_count]]
puts [format "cap_violations %d" [sta::max_capacitance_violation_count]]

# clock arrival at the registers, midway between early and late
# The divider flops and the SRAMs are left out, as sign-off leaves them out
# of the tree's sinks; the SRAMs get a line of their own.
if { $::clock_tree_built } {
  set spans [dict create]
  set worst_slew 0.0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if { [string match $::env(CLOCK_ROOT_LOADS) [get_full_name $inst]] } {
        continue
      }
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      set group [expr {[get_property $inst is_macro] ? "${name}_macros" : $name}]
      dict lappend spans $group $arrival
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
  }
  dict for { group arrivals } $spans {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "latency_%s_ns %.3f %.3f" $group $low $high]
    puts [format "skew_%s_ns %.3f" $group [expr {$high - $low}]]
  }
  set all {}
  dict for { group arrivals } $spans {
    if { ![string match *_macros $group] } {
      lappend all {*}$arrivals
    }
  }
  puts [format "skew_all_registers_ns %.3f" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  foreach { from to } $::env(CROSSING_CLOCKS) {
    if { [dict exists $spans $from] && [dict exists $spans $to] } {
      set a [dict get $spans $from]
      set b [dict get $spans $to]
      set late [expr {[tcl::mathfunc::max {*}$b] - [tcl::mathfunc::min {*}$a]}]
      set early [expr {[tcl::mathfunc::max {*}$a] - [tcl::mathfunc::min {*}$b]}]
      set spread [expr {max($late, $early)}]
      puts [format "skew_%s_%s_ns %.3f" $from $to $spread]
    }
  }
  puts [format "clock_pin_slew_ps %.1f" [expr {1e3 * $worst_slew}]]
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators

# the test controls, free of case analysis
# test_mode is held in every mode and scan_en in all but capture, so the
# timer may not judge their nets where they are held.
unset_case_analysis [get_ports $::env(TEST_PORTS)]
puts [format "slew_violations_test_free %d" [sta::max_slew_violation_count]]
puts [format "cap_violations_test_free %d" [sta::max_capacitance_violation_count]]
