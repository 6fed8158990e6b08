source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
read_corner_libraries
load_stage 2_place
set_wire_values
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use_cells
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# every input that switches meets a buffer of its own
buffer_ports -inputs
detailed_placement

# The memories leave the tree builder's sinks, because it would put them on a
# macro tree of their own, early against the registers. They join the register
# tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $clock_port} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins held out of the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew

# leaf nets of registers whose path from the port holds no clock gate
proc ungated {net} {
  while {[$net getName] ne $::clock_port} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
      lassign [[$driver getInst] getLocation] x y
      dict set leaves [$net getName] [list $net $x $y]
    }
  }
}
puts "clock: [dict size $leaves] ungated leaf nets"

# Each memory gets a buffer of its own beside its clock pin, driven from above
# the nearest leaf, so that it adds no load to a leaf and comes a little early
# against the 50 ps hold time of its inputs.
set macro_clock_count 0
set clock_master [[ord::get_db] findMaster $clock_macro_buffer]
set macro_pins_by_inst {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $macro_pins_by_inst {
  lassign [[lindex $iterms 0] getAvgXY] - px py
  set best ""
  set best_distance 1e18
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  for {set level 1} {$level < $clock_macro_lift} {incr level} {
    set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $clock_master clkbuf_macro_[incr macro_clock_count]]
  set net [odb::dbNet_create $block clknet_macro_$macro_clock_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  puts "clock: $name on [$buffer getName] from [$parent getName], beside [$leaf_driver getName]"
}
detailed_placement

# constraints again, with port budgets against the built tree
estimate_parasitics -placement
read_constraints_after_tree
report_clock_skew -digits 1 > $reports/3_cts_skew_before_repair.rpt
set before [corner_slacks]
puts "clock tree: $before"

# Hold repair must see the scan links, which the functional constraints switch off.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -sequence $cts_setup_moves
# delay cells pad the longer hold misses in fewer cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_delay_cells
detailed_placement
improve_placement
global_connect
check_legal $reports/3_cts_legal.rpt

estimate_parasitics -placement
set after [corner_slacks]
puts "after repair: $after"
report_clock_skew -digits 1 > $reports/3_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/3_cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/3_cts_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $reports/3_cts_hold_slow.rpt

set figures $after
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
