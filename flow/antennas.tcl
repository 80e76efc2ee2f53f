# antenna repair on the global routes
# The margin keeps the ratios clear of the limit, so that the detailed
# route, whose wires differ from the guides, seldom breaks them again.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas
estimate_parasitics -global_routing
report_modes "after global route"
