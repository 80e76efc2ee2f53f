# one corner a session, as at sign-off
set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
# The SDC that the flow writes names the slow library in set_driving_cell,
# so the fast session reads the source constraints.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
  if { [$master getType] eq "BLOCK" } {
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
puts [format "placed_cells %d" $cells]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "taps %d" $taps]
puts [format "tap_area_um2 %.1f" $tap_area]
puts [format "macros %d" $macros]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# timing, ideal clocks
puts [format "setup_wns_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts [format "setup_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts [format "hold_worst_ns %.3f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts [format "hold_tns_ns %.3f" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
