# Metal-only stage, scratch session: the changed nets alone are routed, every
# other net held as special wiring (flow/finish/hold_nets.py), and the changed
# nets keep the wiring that trimming left them.
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SCRATCH_DEF)

foreach entry $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $entry =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router routes anew every net with wire above the top layer, so the top
# layer stays at met4. The scratch DEF's blockages (flow/metal/scratch.py)
# keep new wire off met4 and via3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set routed [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]
utl::report "metal: [llength $routed] nets to route, every other held"

# the changed nets' own layer range, a script of the make include
if { [info exists ::env(METAL_ROUTE_NETS_TCL)] && $::env(METAL_ROUTE_NETS_TCL) ne "" } {
  source $::env(METAL_ROUTE_NETS_TCL)
}

global_route -verbose
set route_args [expr {[info exists ::env(METAL_ROUTE_ARGS)] ? $::env(METAL_ROUTE_ARGS) : {}}]
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(METAL_DRC_REPORT) {*}$route_args
set broken [check_antennas -verbose]
if { $broken } {
  utl::error FLW 1 "metal: $broken routed nets break the antenna rules"
}
write_def $::env(METAL_SCRATCH_ROUTED_DEF)
