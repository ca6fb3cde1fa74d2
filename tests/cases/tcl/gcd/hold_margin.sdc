source [file join $::env(FLOW_HOME) designs asap7 gcd constraint.sdc]

# A hold uncertainty of 20 ps makes the 19 endpoints with less than 10 ps
# of slow-corner hold slack fail by 10 ps or more, and leaves at least 5 ps
# on every other hold check, so the counts do not move with reroute noise.
set_clock_uncertainty -hold 20 [get_clocks core_clock]
