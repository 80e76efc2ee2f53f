# fences hold only cells that touch an SRAM pin
# Repair puts each new buffer in the fence of its driver, so buffers on the
# far side of a capture flop would be dragged back to the SRAM face.
set released 0
foreach region [[ord::get_db_block] getRegions] {
  foreach fence_group [$region getGroups] {
    foreach inst [$fence_group getInsts] {
      if { [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]] } {
        continue
      }
      set touches 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          if { [[[$other getInst] getMaster] getType] eq "BLOCK" } {
            set touches 1
          }
        }
      }
      if { !$touches } {
        $fence_group removeInst $inst
        incr released
      }
    }
  }
}
utl::report "fences: $released cells released"
