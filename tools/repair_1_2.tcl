# router options of release 1.2 that OpenROAD's commands lack, sourced by each
# stage once the design is loaded

# hold repair pads only the ends that miss the margin
set hold_options {-hold_missed_only}

# The top's nets into and over the slices get no repeaters against switching
# neighbours, which no limit of the sign-off asks for. The setting is kept in
# the database.
if {$top_level} {
  set_signoff_parts -noise_cures 0
}

# rings of wire that detailed routing leaves on clock leaves are opened
proc mend_routing {} {
  puts "mend_routing: [finish_route] markers left"
}

# Hold, setup and limits mended on extracted wires once the design is
# routed, with the changed nets routed again after each round.
proc repair_on_routes {hold_margin setup_margin design_options} {
  set options {}
  if {[llength $design_options]} {
    lappend options -design_args $design_options
  }
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin {*}$options \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] -hold_args {-hold_missed_only}
}
