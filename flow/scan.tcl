set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if { $scan_en eq "NULL" } {
  utl::error FLW 910 "port scan_en has no net"
}

# swap each flop for its scan twin
# The twin is a new instance under the old name, so that register names
# stay those of synthesis. SCE goes to scan_en now; SCD holds the flop's
# own output until the chains are stitched by placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> kind] } {
    continue
  }
  set name [$inst getName]
  if { [string match $::env(SCAN_KEEP_PLAIN) $name] } {
    incr kept
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if { $twin eq "NULL" } {
    utl::error FLW 911 "no scan twin for [$master getName] ($name)"
  }

  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      set pin [[$iterm getMTerm] getName]
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set q [$scan_inst findITerm Q]
  if { [$q getNet] eq "NULL" } {
    set q_net [odb::dbNet_create $block "${name}__q"]
    $q connect $q_net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  [$scan_inst findITerm SCD] connect [$q getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::report "scan: $swapped flops replaced by scan twins, $kept left plain"
