# the test controls return to their functional level before timing repair
set_case_analysis 0 [get_ports $::env(TEST_PORTS)]

# setup repair after the design repair, at both corners
# Hold waits for the clock tree; under ideal clocks it would pad paths that
# the tree evens out.
repair_timing_helper -setup
source $::env(POST_GLOBAL_PLACE_TCL)
