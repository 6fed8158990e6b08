source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
read_corner_libraries
read_db $out/4_route.odb
set_wire_values
read_constraints_after_tree
set reports $out/reports
set final $::env(FLOW_FINAL)
file mkdir $final
set block [ord::get_db_block]

# fill and supplies
filler_placement $fill_cells
global_connect
check_legal $reports/5_finish_legal.rpt
check_supplies $reports/5_finish_grid
if {$top_level} {
  check_macros
}

# wiring and rules
if {!$top_level} {
  if {![info exists ::env(FLOW_WIRING_HOOK)] || $::env(FLOW_WIRING_HOOK) eq ""} {
    fail wiring "no wiring check was given"
    finish_checks
  }
  source $::env(FLOW_WIRING_HOOK)
  set opens [count_wiring_faults]
  if {$opens > 0} {
    fail wiring "$opens faults in the wiring"
  } else {
    pass wiring "no open, dead end or ring"
  }
}
file delete $reports/5_finish_drc.rpt
drt::check_drc -output_file $reports/5_finish_drc.rpt
set violations [count_markers $reports/5_finish_drc.rpt]
if {$violations > 0} {
  fail routing "$violations rule violations"
} else {
  pass routing "no rule violation"
}
set antennas [check_antennas -report_file $reports/5_finish_antenna.rpt]
if {$antennas > 0} {
  fail antenna "$antennas nets over the antenna ratios"
} else {
  pass antenna "no antenna violation"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [list TAPCELL* {*}$fill_cells] $final/final.v

# one rule set serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
if {$top_level} {
  foreach corner {slow fast} {
    read_spef -corner $corner $final/final.spef
  }
} else {
  read_spef $final/final.spef
}
set slacks [corner_slacks]
set figures $slacks
puts "extracted: $slacks"
if {$top_level} {
  set balance [clock_balance]
  puts "clock balance: $balance"
  set figures [dict merge $slacks $balance]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/5_finish_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/5_finish_hold_fast.rpt
if {$top_level} {
  report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $reports/5_finish_hold_slow.rpt
  report_clock_latency -include_internal_latency -digits 1 > $reports/5_finish_latency.rpt
}
report_clock_skew {*}$clock_report_options -digits 1 > $reports/5_finish_skew.rpt

# figures for the run table
set units [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
}
dict set figures area_um2 [format %.0f $area]
dict set figures cells $cells
dict set figures route_violations $violations
if {$top_level} {
  dict set figures antenna_violations $antennas
} else {
  dict set figures wiring_faults $opens
}
write_figures $final/final.figures $figures
finish_checks
