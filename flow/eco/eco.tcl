source [file join [file dirname [info script]] .. modes.tcl]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the start's cells, which stay where they are
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# the router follows every net that changes from here on
foreach entry $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $entry =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# netlist edits of the plan
source $::env(ECO_EDITS)
global_connect

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend added $inst
  }
}
utl::report "eco: [llength $added] cells added, [expr {[dict size $start_cells] + [llength $added] - [llength [$block getInsts]]}] removed"

# timing in every mode, with the tree built
set ::clock_tree_built 1
load_modes
source $::env(PLATFORM_DIR)/setRC.tcl

# placement of the new cells among locked ones
# The fillers go, and come back at the end. Every start cell is locked, so
# that legalization moves only the new cells, and every start cell and
# every net that the edits left alone is untouched, so that repair sizes
# and buffers only the new cells and the nets whose pins changed.
set changed_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] 1
    }
  }
}
set nets_file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $nets_file]] \n] {
  if { [$block findNet $name] ne "NULL" } {
    dict set changed_nets $name 1
  }
}
close $nets_file
utl::report "eco: [dict size $changed_nets] nets changed by the edits"

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![dict exists $changed_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} } {
    $net setDoNotTouch 1
  }
}
detailed_placement
check_placement -verbose

# repair of the new nets, on the placement first and then on their global routes
# On the placement alone the estimate read 0.39 ns where the extraction of
# the routed nets gave 0.42 ns against the 0.40 ns limit, so design repair
# runs again on the global routes, with a margin on slew and load.
estimate_parasitics -placement
report_modes "after the edits"
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental

global_route -start_incremental
estimate_parasitics -global_routing
report_modes "on the global routes"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_modes "after repair"

# nets whose pins changed lose their wires
# Those are the nets that the edits changed and every net of a cell that
# repair added.
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::report "eco: $rerouted nets to route"

# detailed route of those nets, then antenna repair on the routed wires
# Repair on the global routes would also take the unchanged nets, whose
# global routes are drawn anew in this session and differ from their wires,
# and give them jumpers and new wires. The routed wires of the start pass.
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas $::env(ANTENNA_DIODE)
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_DRC_REPORT)
  incr antenna_rounds
}
check_antennas

# fill, and the final database with nothing left untouched
filler_placement $::env(FILL_CELLS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect
check_placement -verbose
set added_file [open $::env(ECO_ADDED) w]
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller] } {
    puts $added_file [$inst getName]
  }
}
close $added_file
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
