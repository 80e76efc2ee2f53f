read_db $::env(IN_ODB)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if { [string match $::env(EDIT_PATTERN) [$inst getName]] } {
    set moved $inst
    break
  }
}
if { $moved eq "" } {
  error "no instance matches $::env(EDIT_PATTERN)"
}

# to the south-west corner of the die, far from the tree
set die [$block getDieArea]
$moved setLocation [$die xMin] [$die yMin]
puts "moved [$moved getName] to [$die xMin] [$die yMin]"
write_db $::env(OUT_ODB)
