# Metal-only stage: the edited layout with the changed nets' routing from the
# scratch session, as a database without fill
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ROUTES_DEF)
set block [ord::get_db_block]

set handle [open $::env(METAL_CHANGED)]
set changed [split [string trim [read $handle]] \n]
close $handle
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    lappend unrouted $name
  }
}
if { $unrouted ne {} } {
  utl::error FLW 1 "metal: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 4]"
}

# antennas of the whole layout, since no cell may cure them
set broken [check_antennas -verbose]
if { $broken } {
  utl::error FLW 2 "metal: $broken nets break the antenna rules"
}

# design rules around the changed nets
# The stubs that were put back after the route were never seen by the router,
# so the area is checked again. Spacing within the cells on li1 is counted
# apart, since release 1.4 has it too.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set area {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $area eq {} } {
      set area $corners
    } else {
      set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
        [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
  }
}
lassign $area x0 y0 x1 y1
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
drt::check_drc -box $area -output_file $::env(METAL_AREA_DRC)
set handle [open $::env(METAL_AREA_DRC)]
set report [read $handle]
close $handle
set cells 0
set faults {}
foreach {- kind layer} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n[^\n]* on Layer (\S+)} $report] {
  if { $layer eq "li1" } {
    incr cells
  } else {
    lappend faults "$kind on $layer"
  }
}
if { [regexp -all {violation type:} $report] != $cells + [llength $faults] } {
  utl::error FLW 4 "metal: $::env(METAL_AREA_DRC) has violations that were not read"
}
utl::report "metal: design rules from ([expr {[lindex $area 0] / double($dbu)}], [expr {[lindex $area 1] / double($dbu)}])\
  to ([expr {[lindex $area 2] / double($dbu)}], [expr {[lindex $area 3] / double($dbu)}]):\
  [llength $faults] violations above li1, $cells on li1"
if { $faults ne {} } {
  utl::error FLW 3 "metal: [llength $faults] violations above li1 around the changed nets: [lrange $faults 0 4]"
}

# A database read from DEF has no supply rules: those of the floorplan
# (flow/pdn.tcl) go in again, for the fill session's global_connect.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}

write_db $::env(METAL_ROUTED_ODB)
write_def $::env(METAL_ROUTED_DEF)
