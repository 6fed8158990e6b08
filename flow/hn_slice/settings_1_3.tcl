# repair on routes
# The port budgets follow the clock arrivals at the reference registers, which
# the routed and extracted tree moves. The constraints are read again before
# the repair on extracted wires, so that hold at the input ports is judged on
# those arrivals, and hold is mended to 8 ps as at the top.
set constraints_on_routes 1
set routed_hold_margin 8
