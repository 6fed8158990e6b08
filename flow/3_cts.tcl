source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
read_corner_libraries
load_stage 2_place
source_stage_hook
set_wire_values
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use_cells
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# slice inputs and memories
if {!$top_level} {
  # every input that switches meets a buffer of its own
  buffer_ports -inputs
  detailed_placement
  set macro_clock_pins [hold_out_macro_clocks]
}

# clock trees
# At the top the slices stay sinks of the core tree, which balances their clock
# pins against the top's registers by the insertion delay in their views.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew
if {!$top_level} {
  buffer_macro_clocks $macro_clock_pins
}
if {$scan_after_tree} {
  restitch_by_leaf $scan_chains $scan_leaf_band_um $scan_band_um $sync_first_stages
}
detailed_placement

# constraints again, with port budgets against the built tree
estimate_parasitics -placement
read_constraints_after_tree
if {$top_level} {
  check_register_clock
  hold_ports_with_margin
}
report_clock_skew {*}$clock_report_options -digits 1 > $reports/3_cts_skew_before_repair.rpt
set before [corner_slacks]
puts "clock tree: $before"
if {$top_level} {
  puts "clock balance: [clock_balance]"
}

# Hold repair must see the scan links, which the functional constraints switch off.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -sequence $cts_setup_moves
# delay cells pad the longer hold misses in fewer cells
if {!$hold_after_legalizing} {
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}$hold_options
  set_dont_use $hold_delay_cells
}
detailed_placement
improve_placement
# Improving the placement moves the neighbours of hold cells, which left ends
# of the mesh adapter up to 9.5 ps under 0, so hold may be repaired after it.
if {$hold_after_legalizing} {
  estimate_parasitics -placement
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}$hold_options
  set_dont_use $hold_delay_cells
  detailed_placement
}
global_connect
check_legal $reports/3_cts_legal.rpt

estimate_parasitics -placement
set after [corner_slacks]
puts "after repair: $after"
set figures $after
if {$top_level} {
  set balance [clock_balance]
  puts "clock balance: $balance"
  set figures [dict merge $after $balance]
  report_clock_latency -include_internal_latency -digits 1 > $reports/3_cts_latency.rpt
}
report_clock_skew {*}$clock_report_options -digits 1 > $reports/3_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/3_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/3_cts_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $reports/3_cts_hold_slow.rpt

dict set figures cells [llength [$block getInsts]]
if {[dict get $after slow_wns_ns] < $cts_setup_floor_ns} {
  fail setup "slow corner worst slack [dict get $after slow_wns_ns] ns below $cts_setup_floor_ns ns"
} else {
  pass setup "slow corner worst slack [dict get $after slow_wns_ns] ns"
}
if {[dict get $after fast_hold_ns] < 0 || [dict get $after slow_hold_ns] < 0} {
  fail hold "worst hold slack [dict get $after fast_hold_ns] ns fast, [dict get $after slow_hold_ns] ns slow"
} else {
  pass hold "worst hold slack [dict get $after fast_hold_ns] ns fast, [dict get $after slow_hold_ns] ns slow"
}
write_figures $out/3_cts.figures $figures

write_db $out/3_cts.odb
write_def $out/3_cts.def
finish_checks
