source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/$level/backend.tcl
read_corner_libraries
read_db $::env(FLOW_BASE)/final.odb
set_wire_values
read_constraints_after_tree
read_spef $::env(FLOW_BASE)/final.spef
set reports $out/reports
set final $::env(FLOW_FINAL)
file mkdir $reports $final
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# one instance by name pattern, matched without the netlist's escapes
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# The net that an input port drives inside the slice, past its hold and
# input buffers.
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst Y]
  }
}

# New cells and nets. A net given by name is created on first use.
set new_cells {}
set changed_nets {}
proc eco_net {net} {
  if {[string match "eco_*" $net]} {
    set found [[ord::get_db_block] findNet $net]
    if {$found eq "NULL"} {
      set found [odb::dbNet_create [ord::get_db_block] $net]
    }
    return $found
  }
  return $net
}

proc add_cell {name master connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    set net [eco_net $net]
    [$inst findITerm $pin] connect $net
    lappend ::changed_nets $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::changed_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# signals of the register node
foreach bit {0 1 2 3 4 5 6 7 8 9 10} {
  set address($bit) [input_net "cfg_in_addr\[$bit\]"]
}
foreach bit {0 1 2} {
  set slice($bit) [input_net "slice_id\[$bit\]"]
}
set valid [input_net cfg_in_valid]
set acknowledged [input_net cfg_in_ack]
set write [input_net cfg_in_write]
set reset [input_net rst_n]
foreach bit {0 1 2 3 4 5} {
  set count_flop($bit) [find_inst "u_pend.open_count\\\[$bit\\\]*"]
  set count_n($bit) [pin_net $count_flop($bit) QN]
  set data_flop($bit) [find_inst "u_regs.cfg_out_data\\\[[expr {16 + $bit}]\\\]*"]
  set data_in($bit) [pin_net $data_flop($bit) D]
}

# timing of the ring's data bits 21:16 before the change
set data_pins {}
foreach bit {0 1 2 3 4 5} {
  lappend data_pins [get_pins "[$data_flop($bit) getName]/D"]
}
report_checks -to $data_pins -path_delay max -scenes slow -group_path_count 6 -digits 1 > $reports/6_eco_before_setup_slow.rpt
report_checks -to $data_pins -path_delay min -scenes fast -group_path_count 6 -digits 1 > $reports/6_eco_before_hold_fast.rpt

# The 1.0 cells keep their places, so fill comes out and goes back after.
set routing_start [clock seconds]
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers
set_dont_use $dont_use_cells
remove_fillers
set base_cells [$block getInsts]
global_route -start_incremental

# an OCCUPANCY access to this slice: address 0x05 and the slice's number
add_cell eco_decode_low_zero NOR3x1_ASAP7_75t_L [list A $address(1) B $address(3) C $address(4) Y eco_low_zero]
add_cell eco_decode_high_zero NOR3x1_ASAP7_75t_L [list A $address(5) B $address(6) C $address(7) Y eco_high_zero]
foreach bit {0 1 2} {
  add_cell eco_decode_slice_$bit XNOR2x1_ASAP7_75t_L [list A $address([expr {8 + $bit}]) B $slice($bit) Y eco_slice_match_$bit]
}
add_cell eco_decode_open INVx1_ASAP7_75t_L [list A $acknowledged Y eco_not_acknowledged]
add_cell eco_decode_read INVx1_ASAP7_75t_L [list A $write Y eco_not_write]
add_cell eco_decode_register AND5x1_ASAP7_75t_L \
  [list A $address(0) B $address(2) C $valid D eco_low_zero E eco_high_zero Y eco_register_selected]
add_cell eco_decode_access AND5x1_ASAP7_75t_L [list A eco_register_selected B eco_slice_match_0 C eco_slice_match_1 \
  D eco_slice_match_2 E eco_not_acknowledged Y eco_occupancy_access]
add_cell eco_decode_read_select AND2x6_ASAP7_75t_L [list A eco_occupancy_access B eco_not_write Y eco_occupancy_read]
add_cell eco_decode_write_select AND2x6_ASAP7_75t_L [list A eco_occupancy_access B $write Y eco_occupancy_write]

# The peak flops are scan flops like every other register. Their QN output
# holds the inverted peak.
foreach bit {0 1 2 3 4 5} {
  set peak_flop($bit) [add_cell "u_regs.occupancy_peak\\\[$bit\\\]\$_SDFFE_PP0P_" SDFHx1_ASAP7_75t_L \
    [list D eco_peak_next_$bit QN eco_peak_n_$bit]]
}

# count > peak, as the carry out of count + ~peak
foreach bit {0 1 2 3 4 5} {
  add_cell eco_compare_count_$bit INVx1_ASAP7_75t_L [list A $count_n($bit) Y eco_count_$bit]
}
add_cell eco_compare_carry_1 AND2x2_ASAP7_75t_L [list A eco_count_0 B eco_peak_n_0 Y eco_carry_1]
foreach bit {1 2 3 4 5} {
  add_cell eco_compare_carry_[expr {$bit + 1}] MAJx2_ASAP7_75t_L \
    [list A eco_count_$bit B eco_peak_n_$bit C eco_carry_$bit Y eco_carry_[expr {$bit + 1}]]
}
add_cell eco_compare_not_greater INVx1_ASAP7_75t_L [list A eco_carry_6 Y eco_not_greater]

# seen = max(count, peak), inverted; the next peak is the count on a write,
# else seen, and 0 in reset
add_cell eco_restart_invert NAND2x1_ASAP7_75t_L [list A eco_occupancy_access B $write Y eco_no_restart]
add_cell eco_reset_invert INVx1_ASAP7_75t_L [list A $reset Y eco_reset_active]
foreach bit {0 1 2 3 4 5} {
  add_cell eco_peak_seen_$bit AO22x1_ASAP7_75t_L \
    [list A1 eco_carry_6 A2 $count_n($bit) B1 eco_not_greater B2 eco_peak_n_$bit Y eco_seen_n_$bit]
  add_cell eco_peak_restart_$bit AO22x1_ASAP7_75t_L \
    [list A1 eco_occupancy_write A2 $count_n($bit) B1 eco_no_restart B2 eco_seen_n_$bit Y eco_peak_keep_n_$bit]
  add_cell eco_peak_reset_$bit NOR2x1_ASAP7_75t_L [list A eco_peak_keep_n_$bit B eco_reset_active Y eco_peak_next_$bit]
}

# A read of OCCUPANCY sees 0 in bits 21:16 in 1.0, so the ring's data flops
# take the seen peak ORed into their old input.
foreach bit {0 1 2 3 4 5} {
  add_cell eco_read_seen_$bit INVx1_ASAP7_75t_L [list A eco_seen_n_$bit Y eco_seen_$bit]
  add_cell eco_read_data_$bit AO21x1_ASAP7_75t_L [list A1 eco_occupancy_read A2 eco_seen_$bit B $data_in($bit) Y eco_ring_data_$bit]
  reconnect $data_flop($bit) D [$block findNet eco_ring_data_$bit]
}

# scan: the peak flops join the shorter chain ahead of its flop nearest to them
proc chain_of {port} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    set front [list $net]
    while {$next eq "NULL" && [llength $front] > 0} {
      set further {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend further [pin_net $inst Y]
          }
        }
      }
      set front $further
    }
    if {$next eq "NULL"} {
      break
    }
    lappend flops $next
    set net [pin_net $next QN]
  }
  return $flops
}
set shortest {}
foreach chain $scan_chains {
  set flops [chain_of [lindex $chain 0]]
  puts "eco: chain [lindex $chain 0] holds [llength $flops] flops"
  if {$shortest eq "" || [llength $flops] < [llength $shortest]} {
    set shortest $flops
    set chain_port [lindex $chain 0]
  }
}
set anchor_x 0
set anchor_y 0
foreach bit {0 1 2 3 4 5} {
  foreach inst [list $count_flop($bit) $data_flop($bit)] {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + $x / 12}]
    set anchor_y [expr {$anchor_y + $y / 12}]
  }
}
set next_flop ""
foreach inst $shortest {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$next_flop eq "" || $distance < $best} {
    set next_flop $inst
    set best $distance
  }
}
# The clock comes from the register node's own leaf nearest to the new flops,
# which no clock gate drives: the chain neighbour may sit behind one.
set clock_flop ""
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$clock_flop eq "" || $distance < $clock_best} {
    set clock_flop $inst
    set clock_best $distance
  }
}
set clock_net [pin_net $clock_flop CLK]
if {![ungated $clock_net]} {
  error "eco: the clock of [$clock_flop getName] passes a clock gate"
}
puts "eco: peak flops take the clock of [$clock_flop getName] ([$clock_net getName])"
puts "eco: peak flops join chain $chain_port ahead of [$next_flop getName], [format %.1f [expr {double($best) / $units}]] um from them"
set scan_net [pin_net $next_flop SI]
foreach bit {0 1 2 3 4 5} {
  set flop $peak_flop($bit)
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect [pin_net $next_flop SE]
  [$flop findITerm CLK] connect $clock_net
  set scan_net [pin_net $flop QN]
}
# The neighbour's gated clock comes later than the register node's, so the
# hop into it gets a delay cell: without one it routed to 0.9 ps of hold at FF.
add_cell eco_scan_delay HB2xp67_ASAP7_75t_L [list A $scan_net Y eco_scan_delayed]
reconnect $next_flop SI [$block findNet eco_scan_delayed]

# Each new cell starts at the centre of the cells it connects to, the 1.0
# cells first, and is then legalized into free sites with every 1.0 cell
# locked.
set placed {}
foreach inst $base_cells {
  dict set placed $inst 1
}
set waiting $new_cells
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [llength $still] new cells have no placed neighbour"
  }
  set waiting $still
}

proc lock_base {status} {
  foreach inst $::base_cells {
    if {$status eq "LOCKED"} {
      dict set ::base_status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [dict get $::base_status $inst]
    }
  }
}
lock_base LOCKED
detailed_placement
lock_base PLACED
global_connect

# Repair touches only the new cells and nets. Every 1.0 cell and net is
# held, those that the change rewired too, so that no 1.0 path but the ones
# through the new cells changes. Scan enable is left free, as in the flow, so
# that the new shift paths get hold repair.
foreach inst $base_cells {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set changed_pins $data_pins
foreach bit {0 1 2 3 4 5} {
  lappend changed_pins [get_pins "[$peak_flop($bit) getName]/D"]
}
report_checks -to $changed_pins -path_delay max -scenes slow -group_path_count 12 -digits 1 > $reports/6_eco_placed_setup_slow.rpt
report_checks -to $changed_pins -path_delay min -scenes fast -group_path_count 12 -digits 1 > $reports/6_eco_placed_hold_fast.rpt
repair_design
repair_timing -setup -setup_margin $route_setup_margin -sequence $cts_setup_moves
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_delay_cells
lock_base LOCKED
detailed_placement
lock_base PLACED
global_connect
check_legal $reports/6_eco_legal.rpt

# reroute what changed
set rerouted 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    lappend changed_nets $net
  }
}
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco: [llength $new_cells] cells drawn, [expr {[llength [$block getInsts]] - [llength $base_cells] - [llength $new_cells]}] added by repair, $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
file delete $reports/6_eco_drc.rpt
detailed_route -output_drc $reports/6_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "eco: routed in [expr {[clock seconds] - $routing_start}] s"

# fill, checks and outputs as in the finishing stage
filler_placement $fill_cells
global_connect
check_legal $reports/6_eco_final_legal.rpt
check_supplies $reports/6_eco_grid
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
file delete $reports/6_eco_final_drc.rpt
drt::check_drc -output_file $reports/6_eco_final_drc.rpt
set violations [count_markers $reports/6_eco_final_drc.rpt]
if {$violations > 0} {
  fail routing "$violations rule violations"
} else {
  pass routing "no rule violation"
}
set antennas [check_antennas -report_file $reports/6_eco_antenna.rpt]
if {$antennas > 0} {
  fail antenna "$antennas nets over the antenna ratios"
} else {
  pass antenna "no antenna violation"
}
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [list TAPCELL* {*}$fill_cells] $final/final.v

# timing of the changed paths after the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef
set figures [corner_slacks]
puts "extracted: $figures"
report_checks -to $changed_pins -path_delay max -scenes slow -group_path_count 12 -digits 1 > $reports/6_eco_after_setup_slow.rpt
report_checks -to $changed_pins -path_delay min -scenes fast -group_path_count 12 -digits 1 > $reports/6_eco_after_hold_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/6_eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/6_eco_hold_fast.rpt

dict set figures cells_drawn [llength $new_cells]
dict set figures cells [llength [$block getInsts]]
dict set figures nets_changed $rerouted
dict set figures route_violations $violations
dict set figures wiring_faults $opens
write_figures $final/final.figures $figures
finish_checks
