# a mode's constraints for the hand-off views, without set_driving_cell
# The timing model counts the driver of the clock ports into every arc, and
# the chip drives the pins with its own cells, so every driving cell is left
# out. Comments and the rest of the file stay as they are.
lassign $argv source target

set in [open $source]
set lines [split [read $in] \n]
close $in

set kept {}
set command ""
set dropped 0
foreach line $lines {
  append command $line \n
  if { ![info complete $command] } {
    continue
  }
  if { [regexp {^\s*set_driving_cell\s} $command] } {
    incr dropped
  } else {
    append kept $command
  }
  set command ""
}
if { $command ne "" } {
  puts stderr "$source: unfinished command at the end"
  exit 1
}

set out [open $target w]
puts -nonewline $out [string trimright $kept \n]\n
close $out
puts "$target: $dropped set_driving_cell commands left out"
