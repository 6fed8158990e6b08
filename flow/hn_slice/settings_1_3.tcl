# repair on routes
# The port budgets follow the clock arrivals at the reference registers, which
# the routed and extracted tree moves. The constraints are read again before
# the repair on extracted wires, so that hold at the input ports is judged on
# those arrivals, and hold is mended to 8 ps as at the top.
set constraints_on_routes 1
set routed_hold_margin 8

# repair on global routes
# The repair pass of the directory took the slice to 5,072.8 um² and
# 39.703 mW against its goals of 5,070 and 39.57, with 47 ps of setup slack
# at sign-off against the goal of 25. The slack above 25 ps on global routes,
# where the worst stood at 35.6 ps, goes to area and power, as at the top.
set route_recover_margin 25
