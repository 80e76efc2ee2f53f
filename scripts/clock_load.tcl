# nets of every clock network, with the source path of each generated clock
proc clock_nets { } {
  set nets [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set pins [get_fanout -from $source]
      if { [get_property $clock is_generated] } {
        lappend pins {*}[get_fanin -to $source]
      }
      # an unconnected pin gives an empty net
      foreach net [get_nets -quiet -of_objects $pins] {
        if { $net ne "" && $net ne "NULL" } {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# tree roots: the test muxes and the divider flops
proc is_root { name } {
  if { ![info exists ::tree_roots] } {
    set ::tree_roots {}
    foreach entry $::env(SCAN_DOMAINS) {
      lappend ::tree_roots [lindex [split $entry =] 1]
    }
    lappend ::tree_roots {*}$::env(CLOCK_ROOT_LOADS)
  }
  foreach pattern $::tree_roots {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# A cell is a clock gate when its Liberty says so, or by the kit's name for
# cells that the Liberty of the corner leaves out.
set gate_masters [dict create]
proc is_clock_gate { master } {
  if { ![dict exists $::gate_masters $master] } {
    set gate [regexp {dlclkp} $master]
    foreach cell [get_lib_cells -quiet */$master] {
      if { [get_property $cell is_clock_gate] } {
        set gate 1
      }
    }
    dict set ::gate_masters $master $gate
  }
  return [dict get $::gate_masters $master]
}

# The walk goes back from a clock pin through buffers, inverters, delay
# cells and clock gates. It gives the gates passed, nearest first, the root
# it ends at, and why it stopped when it meets no root.
proc trace_clock { iterm } {
  set gates {}
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return [list $gates "" "[$iterm getName] unconnected"]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      if { [llength [$net getBTerms]] > 0 } {
        return [list $gates "" "net [$net getName] is driven by a port"]
      }
      return [list $gates "" "net [$net getName] has no driver"]
    }
    set name [get_full_name [sta::db_to_sta_inst $driver]]
    if { [is_root [$driver getName]] } {
      return [list $gates $name ""]
    }
    set master [[$driver getMaster] getName]
    if { [is_clock_gate $master] } {
      lappend gates $name
      set iterm [$driver findITerm CLK]
      if { $iterm eq "NULL" } {
        return [list $gates "" "$name ($master) has no pin CLK"]
      }
    } elseif { [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] } {
      set iterm [$driver findITerm A]
    } else {
      return [list $gates "" "$name ($master) is no tree cell"]
    }
  }
  return [list $gates "" "no root within 64 stages"]
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne "" } {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
} else {
  read_db $::env(CLOCK_ODB)
}

# The tree builder marks the nets it makes as clock nets. Without one, the
# clocks stay ideal and every figure of the tree fails.
set tree_nets 0
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    incr tree_nets
  }
  if { [llength [$net getGuides]] > 0 } {
    incr routed_nets
  }
}
set ::clock_tree_built [expr {$tree_nets > 0}]

set sdc ""
foreach entry $::env(MODE_SDCS) {
  lassign [split $entry =] name file
  if { $name eq $mode } {
    set sdc $file
  }
}
if { $sdc eq "" } {
  error "no SDC for mode $mode"
}
read_sdc $sdc
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# parasitics
# Estimates are made after the SDC, because clock nets are priced on the
# layers of the clock routes.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(CLOCK_SPEF)
if { $spef ne "" } {
  if { ![file exists $spef] } {
    error "SPEF $spef does not exist"
  }
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"

  # a SPEF that leaves out clock nets would time them without wires
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated [dict create]
  foreach line [split $text \n] {
    if { [regexp {^\s+(\S+)$} $line -> name] } {
      dict set unannotated $name 1
    }
  }
  foreach net [clock_nets] {
    foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if { [dict exists $unannotated [get_full_name $object]] } {
        puts "unannotated\t[get_full_name $object]"
      }
    }
  }
} elseif { $routed_nets > 0 } {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
