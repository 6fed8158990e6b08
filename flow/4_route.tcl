source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
read_corner_libraries
read_db $out/3_cts.odb
source_stage_hook
set_wire_values
estimate_parasitics -placement
read_constraints_after_tree
tighten_slew_limit
if {$top_level} {
  hold_ports_with_margin
}
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use_cells
set reports $out/reports
set block [ord::get_db_block]

# global route
set_global_routing_layer_adjustment M2-$max_signal_layer $route_adjustment
# the top routes on through congestion and fails only above its overflow limit
if {$top_level} {
  set overflow [route_globally -congestion_report_file $reports/4_route_congestion.rpt -allow_congestion -verbose]
  if {$overflow > $route_overflow_limit} {
    fail global_route "overflow of $overflow tracks, over $route_overflow_limit"
    finish_checks
  }
} else {
  global_route -congestion_report_file $reports/4_route_congestion.rpt -verbose
}
estimate_parasitics -global_routing
set global [corner_slacks]
puts "global route: $global"

# repair on global routes, then route the changed nets again
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $route_setup_margin -sequence $cts_setup_moves {*}$route_setup_options
if {$route_recover_margin ne ""} {
  repair_timing -recover_power 100 -setup_margin $route_recover_margin
  # the recovery takes buffers out, port buffers among them, and slows edges
  repair_design {*}$repair_design_options
}
# delay cells pad the longer hold misses in fewer cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}$hold_options
set_dont_use $hold_delay_cells
if {$top_level} {
  buffer_bare_inputs $port_buffer
  if {$route_recover_margin ne ""} {
    buffer_bare_outputs $port_buffer
  }
}
detailed_placement
global_connect
check_legal $reports/4_route_legal.rpt
if {$top_level} {
  set overflow_after [route_globally -congestion_report_file $reports/4_route_congestion_2.rpt -allow_congestion -verbose]
} else {
  global_route -congestion_report_file $reports/4_route_congestion_2.rpt
}
estimate_parasitics -global_routing
set repaired [corner_slacks]
if {$top_level} {
  puts "after repair on global routes: $repaired, overflow $overflow_after"
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/4_route_global_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/4_route_global_hold_fast.rpt
} else {
  puts "after repair on global routes: $repaired"
}

# detailed route
file delete $reports/4_route_drc.rpt
detailed_route -output_drc $reports/4_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
if {$routed_hold_margin ne ""} {
  # port budgets follow the clock arrivals of the routed tree
  if {$constraints_on_routes} {
    read_constraints_after_tree
    tighten_slew_limit
    unset_case_analysis [get_ports scan_en]
  }
  if {![info exists routed_setup_margin]} {
    set routed_setup_margin $route_setup_margin
  }
  repair_on_routes $routed_hold_margin $routed_setup_margin $repair_design_options
  if {[info exists routed_swap_back] && $routed_swap_back} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    swap_thresholds_back $routed_setup_margin $routed_swap_slack
  }
}
if {[llength [info procs mend_routing]]} {
  file delete $reports/4_route_drc.rpt
  mend_routing
  drt::check_drc -output_file $reports/4_route_drc.rpt
}
set violations [count_markers $reports/4_route_drc.rpt]
set antennas [check_antennas -report_file $reports/4_route_antenna.rpt]
set figures {}
dict for {name value} $global {
  dict set figures global_$name $value
}
dict for {name value} $repaired {
  dict set figures repaired_$name $value
}
if {$top_level} {
  dict set figures global_overflow $overflow
  dict set figures repaired_overflow $overflow_after
}
dict set figures route_violations $violations
dict set figures antenna_violations $antennas
write_figures $out/4_route.figures $figures

if {$violations > 0} {
  fail routing "$violations violations after detailed routing"
} else {
  pass routing "no violation after detailed routing"
}
write_db $out/4_route.odb
write_def $out/4_route.def
finish_checks
