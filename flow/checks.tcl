set failures {}

proc fail {item detail} {
  lappend ::failures $item
  puts "check $item: FAIL $detail"
}

proc pass {item detail} {
  puts "check $item: PASS $detail"
}

proc check_constraints {report} {
  if {[llength $::unmatched_queries] > 0} {
    fail constraints "[llength $::unmatched_queries] queries match nothing: [lrange $::unmatched_queries 0 4]"
  } else {
    pass constraints "every query of the constraints matches"
  }
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    set pins [llength [lsearch -all -regexp [split $text \n] {^\s}]]
    fail endpoints "$pins pins unconstrained, unclocked or in loops (see $report)"
  } else {
    pass endpoints "no unconstrained endpoint or unclocked register"
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "  [$inst getName] is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      puts "  [$inst getName] lies outside the die"
      incr faults
    }
    foreach other $macros {
      lassign [box_of $other] u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        puts "  [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
    lappend macros $inst
  }
  if {$faults > 0} {
    fail macros "$faults faults among [llength $macros] macros"
  } else {
    pass macros "[llength $macros] macros fixed, inside the die, without overlap"
  }
}

proc check_supplies {report_prefix} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 5} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail supply_pins "$open supply pins unconnected"
  } else {
    pass supply_pins "every supply pin is connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_prefix.$net.rpt} message]} {
      fail grid_$net "[string range $message 0 200]"
    } else {
      pass grid_$net "every shape and instance is joined"
    }
  }
}

proc check_legal {report} {
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    fail placement "[string range $message 0 200]"
  } else {
    pass placement "legal"
  }
}

proc finish_checks {} {
  if {[llength $::failures] > 0} {
    puts "checks failed: $::failures"
    exit 1
  }
  puts "checks passed"
}
