# supply pins at the strap ends only
# The grid step also makes each whole met5 strap a pin shape, which would
# feed the rails all along their length in a drop analysis. Only the ends at
# the west and east edges, where the chip's rings join, stay pins.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] == [$die xMin] && [$box xMax] < [$die xMax]
           || [$box xMax] == [$die xMax] && [$box xMin] > [$die xMin] } {
        lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach end $ends {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$end
    $bpin setPlacementStatus FIRM
  }
  utl::report "supply pins: $name at [llength $ends] strap ends"
}
