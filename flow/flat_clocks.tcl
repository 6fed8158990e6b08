# Sourced by flat_timing.tcl once the flat design is timed. Latencies are the
# late rising arrivals at the session's corner, derate included, as the path
# reports give them.

# latency of every register clock pin
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set sinks {}
set clocked {}
set clock_pin_of {}
set bad_arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set instance [$pin instance]
    set part [part_of $pin_name]
    set kind [expr {[get_property $instance ref_name] in $macro_masters ? "macro" : "flop"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      lappend bad_arrivals $pin_name
      continue
    }
    dict set sinks $clock_name $pin_name [list $part $kind $late $early]
    dict set clocked $pin_name 1
    dict set clock_pin_of [get_full_name $instance] $pin_name
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
dict set figures unclocked_pins [llength $unclocked]
if {[llength $bad_arrivals] > 0} {
  fail clocks "[llength $bad_arrivals] clock pins without a clock arrival: [lrange $bad_arrivals 0 4]"
} elseif {[llength $unclocked] > 0} {
  fail clocks "[llength $unclocked] register clock pins reached by no clock: [lrange $unclocked 0 4]"
} else {
  pass clocks "[dict size $clocked] register clock pins, each reached by a clock"
}

proc stats {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set channel [open $out/clocks.rpt w]
puts $channel "Clock latency of $level with [llength $copies] copies of $block, mode $mode, corner $corner"
puts $channel "late rising arrival at the register clock pins, derate included (ps)"
dict for {clock_name pins} $sinks {
  set flops {}
  set macros {}
  set late_all {}
  set early_all {}
  dict for {pin_name entry} $pins {
    lassign $entry part kind late early
    dict lappend ${kind}s $part $late
    dict lappend ${kind}s all $late
    lappend late_all $late
    lappend early_all $early
  }
  puts $channel "\nclock $clock_name\n"
  puts $channel [format "%-10s %6s %8s %8s %8s %6s %8s %8s" part flops min mean max macros min max]
  foreach part [concat top $copies all] {
    if {![dict exists $flops $part] && ![dict exists $macros $part]} {
      continue
    }
    set line [format "%-10s" $part]
    if {[dict exists $flops $part]} {
      lassign [stats [dict get $flops $part]] low mean high
      append line [format " %6d %8.1f %8.1f %8.1f" [llength [dict get $flops $part]] $low $mean $high]
    } else {
      append line [format " %6d %8s %8s %8s" 0 - - -]
    }
    if {[dict exists $macros $part]} {
      lassign [stats [dict get $macros $part]] low mean high
      append line [format " %6d %8.1f %8.1f" [llength [dict get $macros $part]] $low $high]
    } else {
      append line [format " %6d %8s %8s" 0 - -]
    }
    puts $channel $line
  }

  lassign [stats $late_all] low mean high
  dict set figures ${clock_name}_sinks [llength $late_all]
  dict set figures ${clock_name}_latency_min_ps [format %.1f $low]
  dict set figures ${clock_name}_latency_max_ps [format %.1f $high]
  set skew [format %.1f [expr {$high - $low}]]
  if {[dict exists $flops all]} {
    lassign [stats [dict get $flops all]] low mean high
    set skew [format %.1f [expr {$high - $low}]]
    dict set figures ${clock_name}_flop_mean_ps [format %.1f $mean]
  }
  dict set figures ${clock_name}_skew_ps $skew
  dict set figures ${clock_name}_spread_ps [format %.1f [expr {[dict get $figures ${clock_name}_latency_max_ps] - [dict get $figures ${clock_name}_latency_min_ps]}]]
  puts $channel ""
  puts $channel "global skew over the flops: $skew ps"
  puts $channel "spread with the macro clock pins: [dict get $figures ${clock_name}_spread_ps] ps"
  puts $channel "earliest early arrival: [format %.1f [tcl::mathfunc::min {*}$early_all]] ps"
}

# Stand-alone constraints name the reference registers of the port budgets.
# Source constraints have at_mean_arrival pick one, here among the flops of
# the top and of every copy.
puts $channel ""
set sdc_channel [open $::env(FLOW_SDC)]
set named [lsort -unique [lmap {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc_channel]] {set name}]]
close $sdc_channel
set references {}
foreach clock_name [dict keys $sinks] {
  foreach name $named {
    if {[dict exists $sinks $clock_name $name]} {
      lappend references $clock_name $name
    }
  }
  if {[llength $named] == 0 && [info commands at_mean_arrival] ne ""} {
    set reference [lindex [at_mean_arrival $clock_name] end]
    if {![catch {get_full_name $reference} reference_name]} {
      lappend references $clock_name $reference_name
    }
  }
}
if {[llength $references] == 0} {
  puts $channel "port budgets count from the ideal edge"
}
foreach {clock_name reference_name} $references {
  set late [lindex [dict get $sinks $clock_name $reference_name] 2]
  puts $channel "port budgets of $clock_name count from $reference_name, latency [format %.1f $late] ps"
}

# Launch and capture latency of the worst boundary paths. A port has no
# register, so its side stays empty.
proc latency_of {pin_name} {
  dict for {clock_name pins} $::sinks {
    if {[dict exists $pins $pin_name]} {
      return [lindex [dict get $pins $pin_name] 2]
    }
  }
  return ""
}
puts $channel "\nLaunch and capture latency of the worst paths across the boundary of a copy (ps)\n"
puts $channel [format "%-6s %-7s %8s %8s %8s %8s  %s" check through slack launch capture skew "startpoint -> endpoint"]
foreach check {setup hold} {
  set shown 0
  foreach entry $boundary_ends {
    lassign $entry kind direction slack start_name end_name start_instance capture_pin
    if {$kind ne $check || $shown == 8} {
      continue
    }
    set launch ""
    if {[dict exists $clock_pin_of $start_instance]} {
      set launch [latency_of [dict get $clock_pin_of $start_instance]]
    }
    set capture ""
    if {$capture_pin ne ""} {
      set capture [latency_of $capture_pin]
    }
    set skew -
    if {$launch ne "" && $capture ne ""} {
      set skew [format %.1f [expr {$capture - $launch}]]
    }
    set launch [expr {$launch eq "" ? "port" : [format %.1f $launch]}]
    set capture [expr {$capture eq "" ? "port" : [format %.1f $capture]}]
    puts $channel [format "%-6s %-7s %8.1f %8s %8s %8s  %s -> %s" $check $direction $slack $launch $capture $skew \
      $start_name $end_name]
    incr shown
  }
}

with_output_to_variable text {
  report_clock_latency -digits 1
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
puts $channel "\n[string trim $text]"
close $channel
