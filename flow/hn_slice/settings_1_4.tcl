# repair on routes
# The first 1.4 layout met setup by 24.7 ps at sign-off against the goal of
# 25, on an input path that the flow's extraction timed 5.3 ps better, while
# the repair on extracted wires aimed at 20 ps. That repair now aims at the
# goal plus that gap.
set routed_setup_margin 32

# repair on global routes
# With the repair on extracted wires aiming past the goal, the recovery on
# global routes gives the slack above 20 ps to area, where 1.3 kept 25 ps.
# The layouts before it were 1.0 and 1.5 um² over the goal of 5,070.
set route_recover_margin 20

# threshold swaps on routes
# That layout met the area goal but drew 39.572 mW against 39.57, with
# 0.062 mW of leakage against 0.058 before, and 51.7 ps of setup slack at
# sign-off. SLVT cells off the clock go back to LVT where the paths through
# them keep 50 ps. Swapped while the block's worst slack stayed at the
# repair's margin alone, they left 20.3 ps at sign-off, where the flow read 32.
set routed_swap_back 1
set routed_swap_slack 50
