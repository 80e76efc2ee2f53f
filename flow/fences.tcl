set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]

# Read-data capture flops and address and mask drivers sit in fences along
# the SRAM faces, so that each lies close to its pin. Pins are taken in
# groups no wider than this, each with a fence of its own. The fences are
# filled to 30% at most, because repair later resizes their cells and adds
# buffers to them. A fence is at least four rows deep: one of three rows
# for a single address pin had no room left once repair made its flop a
# sdfxtp_4 and added an inverter.
set group_span [expr {round(30 * $dbu)}]
set group_margin [expr {round(8 * $dbu)}]
set fill 0.3

# Both ends of a fence go to the nearest grid line, so neighbours that share
# a boundary still meet and never overlap.
proc on_grid { value origin pitch } {
  return [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
}

proc is_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_flop { inst } {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# the cells that face a pin, through buffers that placement may remove
proc pin_cells { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  set cells {}
  set output [$iterm isOutputSignal]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { $inst eq [$iterm getInst] || [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    if { $output && [$other isInputSignal] } {
      if { [is_flop $inst] } {
        lappend cells $inst
      } elseif { [is_buffer $inst] } {
        foreach iterm_out [$inst getITerms] {
          if { [$iterm_out isOutputSignal] } {
            lappend cells {*}[pin_cells $iterm_out]
          }
        }
      }
    } elseif { !$output && [$other isOutputSignal] } {
      lappend cells $inst
      if { [is_buffer $inst] } {
        foreach iterm_in [$inst getITerms] {
          if { [$iterm_in isInputSignal] } {
            lappend cells {*}[pin_cells $iterm_in]
          }
        }
      }
    }
  }
  return $cells
}

set fences 0
set members 0
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set keep_x [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo xMax])}]
  set keep_y [expr {$halo eq "NULL" ? 0 : max([$halo yMin], [$halo yMax])}]

  # pins by face
  set faces [dict create]
  foreach iterm [$macro getITerms] {
    if { ![regexp {^(dout|addr|wmask)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] == [$box yMin] } {
      set face south
      set along [expr {([$pin xMin] + [$pin xMax]) / 2}]
    } elseif { [$pin yMax] == [$box yMax] } {
      set face north
      set along [expr {([$pin xMin] + [$pin xMax]) / 2}]
    } elseif { [$pin xMin] == [$box xMin] } {
      set face west
      set along [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set face east
      set along [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    dict lappend faces $face [list $along $iterm]
  }

  dict for { face pins } $faces {
    # groups of neighbouring pins
    set pins [lsort -integer -index 0 $pins]
    set groups {}
    set group {}
    foreach entry $pins {
      if { $group ne {} && [lindex $entry 0] - [lindex $group 0 0] > $group_span } {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group

    set count [llength $groups]
    for { set i 0 } { $i < $count } { incr i } {
      set group [lindex $groups $i]
      set low [expr {[lindex $group 0 0] - $group_margin}]
      set high [expr {[lindex $group end 0] + $group_margin}]
      if { $i > 0 } {
        set low [expr {max($low, ([lindex $groups [expr {$i - 1}] end 0] + [lindex $group 0 0]) / 2)}]
      }
      if { $i < $count - 1 } {
        set high [expr {min($high, ([lindex $group end 0] + [lindex $groups [expr {$i + 1}] 0 0]) / 2)}]
      }

      set cells {}
      foreach entry $group {
        foreach inst [pin_cells [lindex $entry 1]] {
          if { [lsearch -exact $cells $inst] < 0 && [$inst getGroup] eq "NULL" } {
            lappend cells $inst
          }
        }
      }
      if { $cells eq {} } {
        continue
      }
      set area 0.0
      foreach inst $cells {
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      }
      set depth [expr {$area / $fill / ($high - $low)}]

      # fence box beside the halo, on whole rows and sites
      if { $face in {north south} } {
        set depth [expr {max(4, int(ceil($depth / $row_height))) * $row_height}]
        set x1 [on_grid $low [$core xMin] $site_width]
        set x2 [on_grid $high [$core xMin] $site_width]
        if { $face eq "south" } {
          set y2 [expr {$row_y + ([$box yMin] - $keep_y - $row_y) / $row_height * $row_height}]
          set y1 [expr {$y2 - $depth}]
        } else {
          set y1 [expr {$row_y + ([$box yMax] + $keep_y - $row_y + $row_height - 1) / $row_height * $row_height}]
          set y2 [expr {$y1 + $depth}]
        }
      } else {
        set depth [expr {max(30, int(ceil($depth / $site_width))) * $site_width}]
        set y1 [on_grid $low $row_y $row_height]
        set y2 [expr {max([on_grid $high $row_y $row_height], $y1 + $row_height)}]
        if { $face eq "west" } {
          set x2 [expr {[$core xMin] + ([$box xMin] - $keep_x - [$core xMin]) / $site_width * $site_width}]
          set x1 [expr {$x2 - $depth}]
        } else {
          set x1 [expr {[$core xMin] + ([$box xMax] + $keep_x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
          set x2 [expr {$x1 + $depth}]
        }
      }

      set name "fence_[incr fences]"
      set region [odb::dbRegion_create $block $name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region $x1 $y1 $x2 $y2
      set fence_group [odb::dbGroup_create $region $name]
      foreach inst $cells {
        $fence_group addInst $inst
        incr members
      }
    }
  }
}
utl::report "fences: $fences beside the SRAM faces, holding $members cells"
