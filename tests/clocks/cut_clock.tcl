read_db $::env(IN_ODB)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if { [string match $::env(EDIT_GATE) [$inst getName]] } {
    set gate $inst
    break
  }
}
if { $gate eq "" } {
  error "no instance matches $::env(EDIT_GATE)"
}
set output [$gate findITerm GCLK]
set subtree [$output getNet]
if { $subtree eq "NULL" } {
  error "[$gate getName] drives no net"
}

switch $::env(EDIT_CUT) {
  sink {
    # the first register down the gate's subtree, moved onto a new net without a driver
    set net $subtree
    set sink ""
    while { $sink eq "" } {
      set next ""
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if { [regexp {__(clk)?(buf|inv)} $master] } {
          set next [[[$iterm getInst] findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]
        } else {
          set sink $iterm
          break
        }
      }
      if { $sink eq "" && $next eq "" } {
        error "no register below [$gate getName]"
      }
      set net $next
    }
    set cut [odb::dbNet_create $block cut_clock]
    $sink disconnect
    $sink connect $cut
    puts "moved [[$sink getInst] getName]/[[$sink getMTerm] getName] onto cut_clock"
  }
  gate {
    # the gate onto a new clock net without loads, leaving its subtree undriven
    set cut [odb::dbNet_create $block cut_clock]
    $cut setSigType CLOCK
    $output disconnect
    $output connect $cut
    puts "moved [$gate getName]/GCLK onto cut_clock, [$subtree getName] undriven"
  }
  signal {
    $subtree setSigType SIGNAL
    puts "marked [$subtree getName] as a signal net"
  }
}
write_db $::env(OUT_ODB)
