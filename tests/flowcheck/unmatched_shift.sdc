# the shift clock under a name it does not have
set_clock_uncertainty -setup 1.5 [get_clocks test_clock]
