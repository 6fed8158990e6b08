# repair on routes
# The first 1.4 layout met setup by 16.4 ps at sign-off against the goal of
# 25, on paths of the RSP-out arbiter that the flow's extraction timed 10 ps
# better, while the repair on extracted wires aimed at 20 ps. That repair now
# aims at the goal plus that gap.
set routed_setup_margin 35

# The same layout left four pins of one RSP-out net at 0.34 to 0.36 ns of
# slew at sign-off against 0.32. A slew margin of 20% did not cure a later
# layout, whose worst pin read 0.330 ns, because the repair on extracted
# wires mends slew only where the flow's own reading breaks the limit. The
# layout stage holds slews to 0.28 ns.
set route_max_transition 280
