# setup repair after the design repair, at both corners
# Hold waits for the clock tree; under ideal clocks it would pad paths that
# the tree evens out.
repair_timing_helper -setup
source $::env(POST_GLOBAL_PLACE_TCL)
