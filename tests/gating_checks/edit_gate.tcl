read_db $::env(IN_ODB)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if { [string map {\\ {}} [$inst getName]] eq $::env(EDIT_GATE) } {
    set gate $inst
  }
}
if { $gate eq "" } {
  error "no instance $::env(EDIT_GATE)"
}
set name [$gate getName]

switch $::env(EDIT) {
  delay {
    # a chain of delay cells between the enable net and GATE, placed on the gate
    set master [[ord::get_db] findMaster $::env(EDIT_DELAY_CELL)]
    if { $master eq "NULL" } {
      error "no master $::env(EDIT_DELAY_CELL)"
    }
    lassign [$gate getLocation] x y
    set enable [$gate findITerm GATE]
    set net [$enable getNet]
    $enable disconnect
    for { set stage 0 } { $stage < $::env(EDIT_DELAY_COUNT) } { incr stage } {
      set cell [odb::dbInst_create $block $master gating_test_delay_$stage]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block gating_test_delay_net_$stage]
      [$cell findITerm X] connect $net
    }
    $enable connect $net
    puts "$::env(EDIT_DELAY_COUNT) cells $::env(EDIT_DELAY_CELL) before $name/GATE"
  }
  rename {
    $gate rename $::env(EDIT_NAME)
    puts "renamed $name to [$gate getName]"
  }
  remove {
    odb::dbInst_destroy $gate
    puts "removed $name"
  }
  test_enable {
    # SCE moved onto the net of the port test_mode
    set port [$block findBTerm test_mode]
    set pin [$gate findITerm SCE]
    $pin disconnect
    $pin connect [$port getNet]
    puts "$name/SCE moved onto [[$port getNet] getName]"
  }
}
write_db $::env(OUT_ODB)
