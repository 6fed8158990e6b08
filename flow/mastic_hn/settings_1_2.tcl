# placement
# Timing-driven placement kept 826 um2 of buffers (+19% of the top's cells);
# placement now leaves the netlist alone and the repairs after it buffer what
# still fails.
set place_options {-keep_resize_below_overflow 0}

# repair on global routes
# The top kept over 150 ps of setup slack in 1.1, so the slack above 40 ps on
# global routes goes to area and power, and with it most SLVT cells, whose
# share of the top's own cells must stay under 3%.
set route_recover_margin 40

# repair after the tree
# With only the ends under the margin padded, legalizing the new hold cells
# left other ends of the mesh adapter up to 9.5 ps under 0, so the top aims
# for 10 ps.
set hold_margin 10
