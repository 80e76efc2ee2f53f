source [file join [file dirname [info script]] modes.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
load_modes
report_modes "after the tree"

# SRAM branches no later than the flops
# The builder balances an SRAM gate's branch in whole buffers ahead of the
# gate, which left macro pins up to 0.09 ns after the mean of the flops. A
# macro pin that arrives after that mean has its gate moved up past one
# buffer, for as long as that holds and a buffer is there.
proc macro_pin_below { iterm } {
  set pending [list [$iterm getNet]]
  while { $pending ne {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      if { [[[$load getInst] getMaster] isBlock] } {
        return [sta::db_to_sta_pin $load]
      }
      foreach output [[$load getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return ""
}

# latest over the scenes of every mode, which test_clk sets for flops and
# macro pins alike
proc late_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

estimate_parasitics -placement
set sram_gates {}
foreach pattern $::env(SRAM_GATE_CELLS) {
  lappend sram_gates {*}[get_cells $pattern]
}
set clock [get_property [get_pins [get_full_name [lindex $sram_gates 0]]/CLK] clocks]
set flop_total 0.0
set flop_count 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set root 0
  foreach pattern $::env(CLOCK_ROOT_LOADS) {
    if { [string match $pattern [$inst getName]] } {
      set root 1
    }
  }
  set arrival [late_arrival $pin]
  if { !$root && ![[$inst getMaster] isBlock] && [string is double -strict $arrival] } {
    set flop_total [expr {$flop_total + $arrival}]
    incr flop_count
  }
}
set flop_mean [expr {$flop_total / $flop_count}]
set moves 0
foreach gate $sram_gates {
  set gate_inst [sta::sta_to_db_inst $gate]
  set macro_pin [macro_pin_below [$gate_inst findITerm GCLK]]
  set clock_pin [$gate_inst findITerm CLK]
  while { $macro_pin ne "" && [late_arrival $macro_pin] > $flop_mean } {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || [$driver isDoNotTouch] \
      || ![regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]] } {
      break
    }
    set output [[$driver findITerm X] getNet]
    unset_dont_touch $gate
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    set_dont_touch $gate
    if { [llength [$output getITerms]] == 1 } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
    incr moves
  }
}
utl::report [format "SRAM branches: %d gates moved up past a buffer, flop mean %.3f ns" $moves $flop_mean]

# test controls first, then setup at ss and hold at ss and ff in every mode
repair_test_nets
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_modes "after repair"
