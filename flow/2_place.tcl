source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
read_libraries SS
load_stage 1_floorplan
source_stage_hook
set_wire_values
set_routing_layers -signal M2-$max_signal_layer
if {$placement_register_latency ne ""} {
  set register_clocks {}
  foreach pin [all_registers -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {![$master isBlock]} {
      lappend register_clocks $pin
    }
  }
  set_clock_latency $placement_register_latency $register_clocks
}
set_dont_use $dont_use_cells
set reports $out/reports
file mkdir $reports

# level's own keep-outs
if {[file exists $::env(FLOW_DIR)/$level/blockages.tcl]} {
  source $::env(FLOW_DIR)/$level/blockages.tcl
}

global_placement -timing_driven -density $place_density {*}$place_options

# inverters on the only output of the registers named, beside their register
foreach register [get_cells -quiet $inverters_beside_registers] {
  set flop [[ord::get_db_block] findInst [get_full_name $register]]
  lassign [$flop getLocation] x y
  foreach output [$flop getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && [string match INV* [[$gate getMaster] getName]]} {
        $gate setLocation $x $y
        puts "placed [$gate getName] beside [$flop getName]"
      }
    }
  }
}

# scan chains by location after the first placement
source $::env(FLOW_DIR)/$level/chains.tcl

estimate_parasitics -placement
repair_design -case_ports
# setup repair only sizes cells and swaps pins and thresholds, because its
# buffering can put inverter pairs on scan links, which the floorplan check does not follow
repair_timing -setup -setup_margin [sta::time_sta_ui [expr {$setup_margin_ns * 1e-9}]] -sequence size,swap,vt_swap
detailed_placement
improve_placement
global_connect
check_legal $reports/2_place_legal.rpt

# timing with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/2_place_hold.rpt
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$wns < $setup_floor_ns} {
  fail setup "worst slack [format %.3f $wns] ns below [format %.3f $setup_floor_ns] ns"
} else {
  pass setup "worst slack [format %.3f $wns] ns"
}

set enable_loads [llength [[port_net scan_en] getITerms]]
if {$enable_loads > 64} {
  fail scan_enable "scan_en drives $enable_loads pins without a buffer tree"
} else {
  pass scan_enable "scan_en drives $enable_loads pins at the port"
}
check_constraints $reports/2_place_setup_check.rpt
check_macros
check_supplies $reports/2_place_grid

# figures for the run table
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set figures [open $out/2_place.figures w]
puts $figures "wns_ns [format %.3f $wns]"
puts $figures "tns_ns [format %.3f $tns]"
puts $figures "hold_ns [format %.3f $hold]"
puts $figures "area_um2 [format %.0f $area]"
puts $figures "cells $cells"
puts $figures "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $figures "checks [expr {[llength $failures] ? "fail" : "pass"}]"
close $figures

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog -remove_cells {TAPCELL*} $out/2_place.v
finish_checks
