read_db $::env(FINISH_PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# metal fill as the plan draws it
set layers {}
set count 0
set shapes [open $::env(FINISH_FILL)]
while { [gets $shapes line] >= 0 } {
  if { [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name x0 y0 x1 y1
  if { ![dict exists $layers $name] } {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" } {
      utl::error FLW 1 "fill on unknown layer $name"
    }
    dict set layers $name $layer
  }
  odb::dbFill_create $block 0 0 [dict get $layers $name] $x0 $y0 $x1 $y1
  incr count
}
close $shapes
utl::report "finish: $count fill shapes on [dict keys $layers]"

# supply connection of every cell, the spares and decaps among them
global_connect
check_placement -verbose

write_db $::env(FINISH_ODB)
write_def $::env(FINISH_DEF)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
         || [string match sky130_ef_sc_hd__* [$master getName]] || [string match *__decap_* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FINISH_NETLIST)

# The ef decap has no Liberty view, so the netlist writer keeps it despite the
# list above. Its instances are taken out of the netlist here.
set handle [open $::env(FINISH_NETLIST)]
set text [read $handle]
close $handle
set count [regsub -all -lineanchor {^\s*sky130_ef_sc_hd__\S+\s+\S+\s*\([^;]*\);\n} $text {} text]
set handle [open $::env(FINISH_NETLIST) w]
puts -nonewline $handle $text
close $handle
utl::report "finish: $count ef decaps taken out of the netlist"
