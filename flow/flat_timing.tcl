source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/memory_slacks.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set block $::env(FLOW_BLOCK)
set top_spef $::env(FLOW_SPEF)
set block_netlist $::env(FLOW_BLOCK_NETLIST)
set block_spef $::env(FLOW_BLOCK_SPEF)
set figures_file $out/figures
set timing_report $out/timing.rpt
file delete $figures_file $timing_report $out/clocks.rpt $out/unannotated.rpt $out/boundary.tsv $out/ports.tsv $out/memories.tsv

# inputs
foreach path [list $::env(FLOW_NETLIST) $top_spef $block_netlist $block_spef $::env(FLOW_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail inputs "$path is missing or empty"
  }
}
if {[llength $failures] > 0} {
  finish_checks
}

# Both netlists, with the slice copies kept as hierarchy so that each takes
# the slice's parasitics. Linking names the module of every copy after the
# first apart, as hn_slice_u_slice1 for u_slice1.
read_libraries $corner
read_verilog $block_netlist
read_verilog $::env(FLOW_NETLIST)
link_design -hier $level
set copies {}
foreach cell [get_cells -filter "is_hierarchical == true"] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] in [list $block ${block}_$name]} {
    lappend copies $name
  }
}
set copies [lsort -dictionary $copies]
if {[llength $copies] == 0} {
  fail inputs "$level holds no instance of $block"
  finish_checks
}

proc part_of {name} {
  if {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $::copies} {
    return $prefix
  }
  return top
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach copy $::copies {
    read_spef -path $copy $::block_spef
  }
}

# The constraints pick the reference register of the port budgets from the
# propagated tree, so the parasitics are read before them. A load that the
# constraints set after that is timed only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_parasitics

# 5% on-chip variation. The slice's memories keep the 10% of the slice's own
# constraints because they have a typical view only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# constraints and annotation
if {[llength $::unmatched_queries] > 0} {
  fail constraints "[llength $::unmatched_queries] queries match nothing: [lrange $::unmatched_queries 0 4]"
} else {
  pass constraints "every query of the constraints matches"
}

# A driver without parasitics passes only where its net reaches no other pin,
# as on the unused carry outputs of the adders.
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
set channel [open $out/unannotated.rpt]
set listed 0
set announced 0
set loaded {}
set unparsed {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr announced $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] != 1} {
      lappend loaded $name
    }
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
close $channel
if {[llength $unparsed] > 0 || $listed != $announced} {
  fail annotation "unreadable annotation report: $listed drivers listed of $announced, lines [lrange $unparsed 0 2]"
} elseif {[llength $loaded] > 0} {
  fail annotation "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]"
} else {
  pass annotation "[llength $copies] copies of $block annotated, $listed unannotated drivers, none with a load"
}

# slacks
set scene [lindex [sta::scenes] 0]
proc slack_ps {side} {
  format %.1f [expr {[sta::worst_slack_scene $::scene $side] * 1e12}]
}
proc total_ps {side} {
  format %.1f [expr {[sta::total_negative_slack_scene_cmd $::scene $side] * 1e12}]
}
set figures [dict create mode $mode corner $corner copies [llength $copies] \
  instances [llength [get_cells -hierarchical -filter "is_hierarchical == false"]] \
  setup_wns_ps [slack_ps max] setup_tns_ps [total_ps max] hold_wns_ps [slack_ps min] hold_tns_ps [total_ps min] \
  unannotated_loaded [llength $loaded]]

# worst slack at the endpoints of each level, wherever their paths start
set endpoint_slacks {}
set unreadable {}
set top_endpoints {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
  set part [part_of [get_full_name $pin]]
  if {$part eq "top"} {
    lappend top_endpoints $pin
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      lappend unreadable "[get_full_name $pin] $slack"
      continue
    }
    if {$slack < 1e6 && (![dict exists $endpoint_slacks $part $side] || $slack < [dict get $endpoint_slacks $part $side])} {
      dict set endpoint_slacks $part $side $slack
    }
  }
}
if {[llength $unreadable] > 0} {
  fail endpoints "[llength $unreadable] endpoint slacks unreadable: [lrange $unreadable 0 2]"
}
foreach side {max min} check {setup hold} {
  set top_worst ""
  set copy_worst ""
  dict for {part slacks} $endpoint_slacks {
    if {![dict exists $slacks $side]} {
      continue
    }
    set slack [dict get $slacks $side]
    if {$part eq "top"} {
      set top_worst $slack
    } elseif {$copy_worst eq "" || $slack < $copy_worst} {
      set copy_worst $slack
    }
  }
  if {$top_worst eq "" || $copy_worst eq ""} {
    fail endpoints "no timed $check endpoint in the top or in the copies"
  }
  dict set figures top_${check}_wns_ps [format %.1f [expr {$top_worst eq "" ? 0 : $top_worst}]]
  dict set figures copies_${check}_wns_ps [format %.1f [expr {$copy_worst eq "" ? 0 : $copy_worst}]]
}

# Paths across the slice boundary pass a port of a copy. Each direction is
# searched apart so that the paths inside the copies do not hide them.
set block_inputs {}
set block_outputs {}
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    if {[get_property $pin direction] eq "input"} {
      lappend block_inputs $pin
    } else {
      lappend block_outputs $pin
    }
  }
}
# A path from one copy to another is found both ways and kept once. The path
# objects last only until the next search, so their names are kept instead.
set found {}
foreach {side check} {max setup min hold} {
  set worst ""
  foreach {direction pins} [list into $block_inputs out $block_outputs] {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_property $end startpoint]
      set slack [get_property $end slack]
      set key [list $check [get_full_name $start] [get_full_name [get_property $end endpoint]]]
      set capture_pin [get_property $end endpoint_clock_pin]
      if {$capture_pin ni {"" NULL}} {
        set capture_pin [get_full_name $capture_pin]
      } else {
        set capture_pin ""
      }
      if {[dict exists $found $key]} {
        dict set found $key [lreplace [dict get $found $key] 1 1 between]
      } else {
        dict set found $key [list $check $direction $slack {*}[lrange $key 1 2] [get_full_name [$start instance]] $capture_pin]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    fail boundary "no $check path crosses the boundary of a copy"
    set worst 0
  }
  dict set figures boundary_${check}_wns_ps [format %.1f $worst]
}
set boundary_ends [lsort -real -index 2 [dict values $found]]

# Worst slack through each data pin of a copy. Every path through a leaf load
# beyond the pin passes the pin, so their worst slack is the pin's.
set channel [open $out/boundary.tsv.part w]
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    set name [get_full_name $pin]
    set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out"}]
    set loads {}
    set clocked 0
    foreach leaf [get_fanout -from $pin -levels 1 -pin_levels 1 -flat] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
        lappend loads $leaf
        incr clocked [llength [get_property $leaf clocks]]
      }
    }
    if {$clocked > 0} {
      continue
    }
    set setup 1e30
    set hold 1e30
    foreach leaf $loads {
      set setup [expr {min($setup, [get_property $leaf slack_max])}]
      set hold [expr {min($hold, [get_property $leaf slack_min])}]
    }
    if {abs($setup) > 1e6 && abs($hold) > 1e6} {
      continue
    }
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $copy [string range $name [string length $copy/] end] $direction $setup $hold]
  }
}
close $channel
file rename -force $out/boundary.tsv.part $out/boundary.tsv
source $::env(FLOW_DIR)/port_slacks.tcl

# worst slack of the paths to and from the memories of every copy, into memories.tsv
memory_slacks $out/memories.tsv flat $mode $corner

# report
set channel [open $timing_report w]
puts $channel "Flat timing of $level with [llength $copies] copies of $block, mode $mode, corner $corner"
puts $channel "constraints $::env(FLOW_SDC)"
puts $channel ""
puts $channel [format "%-12s %12s %12s" check "WNS (ps)" "TNS (ps)"]
puts $channel [format "%-12s %12s %12s" setup [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps]]
puts $channel [format "%-12s %12s %12s" hold [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps]]
puts $channel [format "%-12s %12s" "boundary setup" [dict get $figures boundary_setup_wns_ps]]
puts $channel [format "%-12s %12s" "boundary hold" [dict get $figures boundary_hold_wns_ps]]
puts $channel ""
puts $channel "Worst slack at the endpoints of each level (ps)"
puts $channel ""
puts $channel [format "%-10s %10s %10s" level setup hold]
foreach part [concat top $copies] {
  set row [format "%-10s" $part]
  foreach side {max min} {
    append row [format " %10s" [expr {[dict exists $endpoint_slacks $part $side] ? [format %.1f [dict get $endpoint_slacks $part $side]] : "-"}]]
  }
  puts $channel $row
}
puts $channel ""
puts $channel "Worst paths across the boundary of a copy"
puts $channel ""
puts $channel [format "%-6s %-7s %9s  %s" check through "slack" "startpoint -> endpoint"]
foreach check {setup hold} {
  set shown 0
  foreach entry $boundary_ends {
    lassign $entry kind direction slack start_name end_name
    if {$kind ne $check || $shown == 8} {
      continue
    }
    puts $channel [format "%-6s %-7s %9.1f  %s -> %s" $check $direction $slack $start_name $end_name]
    incr shown
  }
}
close $channel

proc add_section {title command} {
  with_output_to_variable text $command
  set channel [open $::timing_report a]
  puts $channel "\n$title\n"
  puts $channel [string trim $text]
  close $channel
}

foreach {side check} {max setup min hold} {
  foreach {direction pins} [list into $block_inputs "out of" $block_outputs] {
    add_section "Worst $check path $direction a copy, each path group" \
      [list report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew capacitance} -digits 1]
  }
  add_section "Worst $check path to an endpoint of the top, each path group" \
    [list report_checks -path_delay $side -to $top_endpoints -group_path_count 1 -digits 1]
  add_section "Worst $check paths anywhere, three of each path group" \
    [list report_checks -path_delay $side -group_path_count 3 -digits 1]
}

source $::env(FLOW_DIR)/flat_clocks.tcl

# verdict
foreach {check key} {setup setup_wns_ps hold hold_wns_ps} {
  if {[dict get $figures $key] < 0} {
    fail $check "worst slack [dict get $figures $key] ps, TNS [dict get $figures ${check}_tns_ps] ps"
  } else {
    pass $check "worst slack [dict get $figures $key] ps"
  }
}
set channel [open $figures_file w]
dict for {name value} $figures {
  puts $channel "$name $value"
}
close $channel
finish_checks
