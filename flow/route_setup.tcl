source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] modes.tcl]

# repair after global routing sees every mode, with the tree's port budgets
set ::clock_tree_built 1
load_modes

# test controls ahead of the stage's timing repair
estimate_parasitics -placement
repair_test_nets
detailed_placement

# layer capacity
# Set here and not at the floorplan, because the placer reads them too and
# would inflate the cells of the flat block.
foreach entry $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $entry =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

# slew margin of the design repair after global routing, in percent
# The sign-off extraction read 0.4055 ns on a test_mode branch that the
# estimates before routing held under 0.4 ns. Set here, the margin acts on
# the global routes alone and moves nothing that was placed.
set ::env(SLEW_MARGIN) 10
