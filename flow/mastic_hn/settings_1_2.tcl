# placement
# Timing-driven placement kept 826 um2 of buffers (+19% of the top's cells);
# placement now leaves the netlist alone and the repairs after it buffer what
# still fails.
set place_options {-keep_resize_below_overflow 0}

# repair after the tree
# hold is repaired once placement is improved
set hold_after_legalizing 1

# repair on global routes
# The top kept over 150 ps of setup slack in 1.1, so the slack above 40 ps on
# global routes goes to area and power, and with it most SLVT cells, whose
# share of the top's own cells must stay under 3%.
set route_recover_margin 40

# repair on routes
# hold on extracted wires after routing, to 3 ps
set routed_hold_margin 3
