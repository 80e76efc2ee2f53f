proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set top [need DESIGN_NAME]
set netlist [need SYNTH_NETLIST]
set reports [need SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports

set_thread_count [need NUM_CORES]

# libraries: slow corner first, it sets the units
read_liberty -dont_use [need DONT_USE_CELLS] {*}[need SYNTH_LIB_FILES]
read_lef -tech [need TECH_LEF]
read_lef [need SC_LEF] {*}[need ADDITIONAL_LEFS]

set_tie_cells -per_port -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# registers as written
# Keep every register of the RTL, also constant and equal ones, so that the
# sign-off register match and the scan count see the source's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top -ignore_assertions {*}[need VERILOG_FILES]
link_design $top
# the SDC sources the sign-off procedures from their own folder
set sdc_args {}
foreach dir [split [string trim [expr {[info exists ::env(SDC_READ_DIRS)] ? $::env(SDC_READ_DIRS) : ""}]]] {
  lappend sdc_args -read_dir $dir
}
read_sdc {*}$sdc_args [need SDC_FILE]

synthesize -effort [need SYNTH_EFFORT]

report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist -flat $netlist
