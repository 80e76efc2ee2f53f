# well pins of the kit's ef decaps left unconnected
# Their abstract gives VPB and VNB no use, so the extraction takes them for
# signal pins on the supply nets and keeps no parasitics. The wells under
# them are tied by the rows' taps, as under every other cell.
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
