# fences hold only cells that touch an SRAM pin
# Repair puts each new buffer in the fence of its driver, so buffers on the
# far side of a capture flop would be dragged back to the SRAM face.
set released 0
set crowded 0
set fence_fill 0.35
foreach region [[ord::get_db_block] getRegions] {
  if { ![string match fence_* [$region getName]] } {
    continue
  }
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

    # Repair can grow a driver until a small fence has no row piece left
    # for it, and legalization then fails. Above the fill limit the largest
    # drivers leave the fence; they stay beside it.
    set box [lindex [$region getBoundaries] 0]
    set room [expr {$fence_fill * [$box getDX] * [$box getDY]}]
    set drivers {}
    set area 0.0
    foreach inst [$fence_group getInsts] {
      set master [$inst getMaster]
      set inst_area [expr {double([$master getWidth]) * [$master getHeight]}]
      set area [expr {$area + $inst_area}]
      if { ![regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]] } {
        lappend drivers [list $inst_area [$inst getName] $inst]
      }
    }
    foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $drivers]] {
      if { $area <= $room } {
        break
      }
      lassign $entry inst_area -> inst
      $fence_group removeInst $inst
      set area [expr {$area - $inst_area}]
      incr crowded
    }
  }
}
utl::report "fences: $released cells released, $crowded more from full fences"
