# one mode and one corner a session, as in clock_tree.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] clock_load.tcl]
puts "session\t$mode\t$corner\t$parasitics"

proc worst_slack { delay args } {
  set slack -
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if { $slack eq "-" || $value < $slack } {
      set slack $value
    }
  }
  if { $slack ne "-" } {
    set slack [format %.3f $slack]
  }
  return $slack
}

# each SRAM port: arrival at its clock pin, the read paths from it, and the
# paths into its other inputs
foreach inst [get_cells -hierarchical *] {
  if { ![[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    continue
  }
  set name [get_full_name $inst]
  foreach port { 0 1 } {
    set clock [get_pins -quiet $name/clk$port]
    if { $clock eq "" } {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $clock]
    set arrival -
    if { [regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late] } {
      set arrival [format %.3f [expr {($early + $late) / 2}]]
    }
    set inputs {}
    foreach pin [get_pins -quiet $name/*] {
      set pin_name [get_property $pin lib_pin_name]
      if { [get_property $pin direction] eq "input" && [regexp "^(csb|web|wmask|addr|din)$port" $pin_name] } {
        lappend inputs $pin
      }
    }
    puts [join [list port $name clk$port $arrival \
      [worst_slack max -from $clock] [worst_slack max -to $inputs] [worst_slack min -to $inputs]] \t]
  }
}
puts "end"
