# the router's own wiring check: opens, dead ends and rings of routed nets
proc count_wiring_faults {} {
  return [check_wiring]
}
