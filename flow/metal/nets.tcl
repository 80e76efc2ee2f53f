# the changed nets at one corner and mode, on the database's own extraction
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] .. well_pins.tcl]
foreach entry $::env(MODE_SDCS) {
  lassign [split $entry =] name sdc
  if { $name eq $mode } {
    read_sdc $sdc
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit $::env(NETS_SLEW_LIMIT)
set to_ff [expr {[sta::unit_scale capacitance] / 1e-15}]
set to_ns [expr {[sta::unit_scale time] / 1e-9}]
set handle [open $::env(NETS_CHANGED)]
set names [split [string trim [read $handle]] \n]
close $handle
set out [open $::env(NETS_REPORT) w]
puts $out "# changed nets in $mode at $corner: slew limit $limit ns"
set over 0
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 1 "nets: no net $name"
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 2 "nets: $name has no wire"
  }
  set length [expr {[$wire getLength] / $dbu}]
  sta::with_output_to_variable text { report_net -digits 6 $name }
  if { ![regexp -line {^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high] } {
    utl::error FLW 3 "nets: no total capacitance of $name in the report:\n$text"
  }
  set capacitance [expr {$to_ff * ($high eq "" ? $low : max($low, $high))}]
  set driver ""
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set cell [[[$iterm getInst] getMaster] getName]
    set slew [expr {$to_ns * [get_property [get_pins $pin] slew_max]}]
    if { [$iterm isOutputSignal] } {
      set driver [list $pin $cell $slew]
    } else {
      lappend pins [list $pin $cell $slew]
    }
  }
  foreach bterm [$net getBTerms] {
    set slew [expr {$to_ns * [get_property [get_ports [$bterm getName]] slew_max]}]
    if { [$bterm getIoType] eq "INPUT" } {
      set driver [list [$bterm getName] port $slew]
    } else {
      lappend pins [list [$bterm getName] port $slew]
    }
  }
  if { $driver eq "" } {
    utl::error FLW 4 "nets: $name has no driver"
  }
  set worst [tcl::mathfunc::max [lindex $driver 2] {*}[lmap pin $pins {lindex $pin 2}]]
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  if { $worst > $limit } {
    incr over
  }
  puts $out [format "net %s driver %s (%s) length_um %.1f capacitance_ff %.2f slew_ns %.3f worst_slew_ns %.3f %s" \
    $name [lindex $driver 0] [lindex $driver 1] $length $capacitance [lindex $driver 2] $worst $verdict]
  foreach pin $pins {
    puts $out [format "  load %s (%s) slew_ns %.3f" {*}$pin]
  }
}
puts $out "changed nets over the slew limit: $over of [llength $names]"
close $out
if { $over } {
  utl::error FLW 5 "nets: $over changed nets over the slew limit of $limit ns"
}
