# signal pins at the places of the reference outline
# The pin placer follows the placement, so a new netlist would move the pins.
# The chip keeps release 1.2's pins, so every signal pin is fixed on the layer,
# shape and place that the reference DEF gives it, and the placer keeps them.
# place_pin would round the DEF's odd pin lengths, so the shapes are drawn
# as the reference has them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(REFERENCE_PINS)]
set text [read $handle]
close $handle
if { ![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $dbu } {
  utl::error FLW 960 "the reference pins are not in $dbu units a micron"
}
if { ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section] } {
  utl::error FLW 961 "the reference DEF has no PINS section"
}

# one entry a pin: layer, rectangle and place; supply pins are left to the grid
set reference [dict create]
foreach entry [lrange [regexp -all -inline -- {- [^\n]+(?:\n[ ]+\+[^\n]+)*} $section] 0 end] {
  set name [lindex $entry 1]
  if { [regexp {USE (POWER|GROUND)} $entry] } {
    continue
  }
  if { [regexp -all {\+ LAYER} $entry] != 1
       || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
       || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> px py] } {
    utl::error FLW 962 "reference pin $name is not one shape placed north"
  }
  dict set reference $name [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $reference $name] } {
    utl::error FLW 963 "pin $name is not in the reference"
  }
  lassign [dict get $reference $name] layer x1 y1 x2 y2
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr moved
  dict unset reference $name
}
if { [dict size $reference] > 0 } {
  utl::error FLW 964 "reference pins without a port: [dict keys $reference]"
}
utl::report "pins: $moved signal pins fixed at their reference places"
