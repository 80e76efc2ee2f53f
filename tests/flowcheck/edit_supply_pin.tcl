read_db $::env(IN_ODB)
set block [ord::get_db_block]

# first placed standard cell with the pin
foreach inst [$block getInsts] {
  set iterm [$inst findITerm $::env(EDIT_PIN)]
  if { [[$inst getMaster] getType] eq "CORE" && $iterm ne "NULL" } {
    break
  }
}
if { $::env(EDIT_NET) eq "" } {
  $iterm disconnect
  puts "edit: [$inst getName]/$::env(EDIT_PIN) disconnected"
} else {
  $iterm connect [$block findNet $::env(EDIT_NET)]
  puts "edit: [$inst getName]/$::env(EDIT_PIN) moved to $::env(EDIT_NET)"
}
write_db $::env(OUT_ODB)
