set block [ord::get_db_block]

proc is_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$inst getMaster] getName]]
}

proc port_buffer { port cell args } {
  set name [regsub -all {\W} $port _]
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${name}_port -net_name ${name}_buffered {*}$args]
  set_dont_touch $buffer
  return $buffer
}

# port buffers
# Sign-off wants a buffer at every port, and repair takes out or inverts
# those of port buffering, so each input and output gets one here and every
# port buffer is kept from then on. The clock ports get theirs from the tree.
set kept 0
set added {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || $port in $::env(PORT_BUFFER_SKIP) \
       || $port in $::env(TEST_PORTS) } {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    } elseif { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { [$bterm getIoType] eq "INPUT" } {
    if { [llength $loads] == 1 && [is_buffer [lindex $loads 0]] } {
      set_dont_touch [get_cells [[lindex $loads 0] getName]]
      incr kept
    } elseif { $loads ne {} } {
      lappend added [get_full_name [port_buffer $port $::env(PORT_BUFFER)]]
    }
  } elseif { $driver ne "" && [is_buffer $driver] && [llength $loads] == 0 } {
    set_dont_touch [get_cells [$driver getName]]
    incr kept
  } elseif { $driver ne "" } {
    # An output left to repair lost its buffer where repair found none needed
    # (scan_out 3 behind its test_mode gate). The new one sits at the pin, so
    # that the long wire is before it, where repair can still buffer it.
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend added [get_full_name [port_buffer $port $::env(PORT_BUFFER) -location $location]]
  }
}
utl::report "port buffers: $kept kept, [llength $added] added [join $added { }]"

# The test controls are held by case analysis in every mode, so repair
# would leave their fanout unbuffered. They are free for this stage.
foreach port $::env(TEST_PORTS) {
  port_buffer $port $::env(TEST_PORT_BUFFER)
}
unset_case_analysis [get_ports $::env(TEST_PORTS)]
