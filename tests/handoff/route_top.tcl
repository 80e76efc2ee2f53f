# the abstract in a small top, every block pin routed to a top port
set platform $::env(PLATFORM_DIR)
foreach lef $::env(TRIAL_LEFS) {
  read_lef $lef
}
read_lef $::env(TRIAL_ABSTRACT)
read_verilog $::env(TRIAL_VERILOG)
link_design $::env(TRIAL_TOP)

set block [ord::get_db_block]
set inst [$block findInst $::env(TRIAL_INSTANCE)]
set master [$inst getMaster]
set dbu [$block getDbUnitsPerMicron]
set margin 100
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 20 20 [expr {$width - 20}] [expr {$height - 20}]] \
  -site unithd
source $platform/make_tracks.tcl

# origin on a multiple of 0.92 um in x and 2.72 um in y
$inst setOrient $::env(TRIAL_ORIENT)
$inst setLocation [expr {110 * 920}] [expr {37 * 2720}]
$inst setPlacementStatus FIRM
cut_rows -halo_width_x $::env(TRIAL_HALO) -halo_width_y $::env(TRIAL_HALO)

set_routing_layers -signal met1-met4
place_pins -hor_layers met3 -ver_layers met2
global_route
detailed_route -output_drc $::env(TRIAL_DRC)
drt::check_drc -output_file $::env(TRIAL_CELL_DRC)

set routed 0
set nets 0
foreach net [$block getNets] {
  incr nets
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
puts "trial: $routed of $nets nets routed"
