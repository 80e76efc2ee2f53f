# well pins of the kit's ef decaps, taken off the supplies for an extraction
# Their abstract gives VPB and VNB no use, so OpenRCX takes them for signal
# pins on the supply nets and keeps no parasitics (RCX-0577). The database
# keeps them on the supplies, as sign-off's supply check wants, and only the
# extracting session drops them. Layouts without ef decaps are left as they are.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sky130_ef_sc_hd__* [[$inst getMaster] getName]] } {
    foreach pin {VPB VNB} {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
    }
  }
}
