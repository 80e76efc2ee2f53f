read_db $::env(IN_ODB)
set block [ord::get_db_block]
set iterm [[$block findInst $::env(EDIT_MACRO)] findITerm $::env(EDIT_PIN)]
set net [$iterm getNet]

set shapes {}
foreach geometry [$iterm getGeometries] {
  lassign $geometry layer rect
  lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# every via of the net that lands on a shape of the pin
set removed 0
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] } {
      continue
    }
    set via [$sbox getBlockVia]
    if { $via eq "NULL" } {
      set via [$sbox getTechVia]
    }
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if { $layer in $layers && [$sbox xMin] < $x2 && $x1 < [$sbox xMax] && [$sbox yMin] < $y2 && $y1 < [$sbox yMax] } {
        odb::dbSBox_destroy $sbox
        incr removed
        break
      }
    }
  }
}
puts "edit: $removed vias of [$net getName] removed from $::env(EDIT_MACRO)/$::env(EDIT_PIN)"
write_db $::env(OUT_ODB)
