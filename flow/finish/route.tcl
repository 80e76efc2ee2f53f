# Finishing stage, scratch session: the changed nets alone are routed.
# The scratch DEF holds every other net as special wiring of the same shapes
# (flow/finish/hold_nets.py), which the router takes as fixed metal of other
# nets, so that no other net's wires move. The leaf nets keep their wires and
# gain the branch to their spare flop.
foreach lef $::env(FINISH_LEFS) {
  read_lef $lef
}
read_def $::env(FINISH_SCRATCH_DEF)

foreach entry $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $entry =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routed [llength [lsearch -all -inline -not [lmap net [[ord::get_db_block] getNets] {$net isSpecial}] 1]]
utl::report "finish: $routed nets to route, every other held"
global_route -verbose
# The router cures antenna violations of the routed nets with jumpers and
# diodes; a diode is taken into the stage's layout with the routing
# (flow/finish/hold_nets.py take). A net still broken stops the stage.
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(FINISH_DRC_REPORT)
set broken [check_antennas -verbose]
if { $broken } {
  utl::error FLW 1 "finish: $broken routed nets break the antenna rules"
}
write_def $::env(FINISH_ROUTED_DEF)
