# placement
# Timing-driven placement kept 826 um2 of buffers (+19% of the top's cells);
# placement now leaves the netlist alone and the repairs after it buffer what
# still fails.
set place_options {-keep_resize_below_overflow 0}

# repair after the tree
# hold is repaired once placement is improved
set hold_after_legalizing 1

# repair on global routes
# Sign-off read slews up to 8% above the flow's on the long nets into the
# slices (0.343 ns at a slice's test_mode pin against 0.319), so repair keeps
# 10% of each limit in hand.
set repair_design_options {-slew_margin 10}
# The top kept over 150 ps of setup slack in 1.1, so the slack above 40 ps on
# global routes goes to area and power, and with it most SLVT cells, whose
# share of the top's own cells must stay under 3%.
set route_recover_margin 40

# repair on routes
# Sign-off takes each port's reference register one corner at a time, and
# read a scan input's hold 5 ps under the flow's on extracted wires, so hold
# is mended to 8 ps.
set routed_hold_margin 8
