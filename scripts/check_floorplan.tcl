source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failed {}

proc report {item ok detail} {
  if {$ok} {
    puts "floorplan $item: PASS $detail"
  } else {
    puts "floorplan $item: FAIL $detail"
    lappend ::failed $item
  }
}

proc um {value} {
  return [format %.2f [expr {$value / $::units}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc inside_outline {x y} {
  set inside 0
  set points $::outline
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
    if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
      return 1
    }
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# utilization
# A hardened block counts with its own placed content where its figures are at hand.
set outline [$block getDieAreaPolygon]
set outline [$outline getPoints]
set outline_area 0.0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x0 y0
  lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
  set outline_area [expr {$outline_area + double($x0) * $y1 - double($x1) * $y0}]
}
set outline_area [expr {abs($outline_area) / 2}]
set child_area ""
if {[info exists slice_figures] && [file exists $slice_figures]} {
  set figures [open $slice_figures]
  regexp {area_um2 ([0-9.]+)} [read $figures] -> child_area
  close $figures
}
set content 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$child_area ne "" && [$master getName] eq $slice_master} {
    set content [expr {$content + $child_area * $units * $units}]
  } else {
    set content [expr {$content + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$content / $outline_area}]
lassign $utilization_band low high
report utilization [expr {$utilization >= $low && $utilization <= $high}] \
  "[format %.1f [expr {100 * $utilization}]]% of the outline (band [expr {100 * $low}]% to [expr {100 * $high}]%)"

# keep-outs
set halo [expr {round($macro_halo * $units)}]
set intruders 0
foreach macro $macros {
  lassign [box [$macro getBBox]] x0 y0 x1 y1
  set zone [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell $cells {
    if {[overlaps $zone [box [$cell getBBox]]]} {
      if {$intruders < 5} {
        puts "  [$cell getName] lies in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {![inside_outline $x0 $y0] || ![inside_outline $x1 $y0] || ![inside_outline $x0 $y1] || ![inside_outline $x1 $y1]} {
    if {$intruders < 5} {
      puts "  [$inst getName] lies outside the outline"
    }
    incr intruders
  }
}
report keep_outs [expr {$intruders == 0}] "$intruders cells in macro halos or outside the outline"

set short_rows 0
foreach row [$block getRows] {
  set width [expr {[[$row getBBox] dx] / $units}]
  if {$width < $min_row_um} {
    incr short_rows
  }
}
report row_slivers [expr {$short_rows == 0}] "$short_rows rows under $min_row_um um"

# pin sides
proc side_of {shape} {
  global die
  lassign [box $shape] x0 y0 x1 y1
  if {$y1 == [$die yMax]} {
    return north
  } elseif {$y0 == [$die yMin]} {
    return south
  } elseif {$x0 == [$die xMin]} {
    return west
  } elseif {$x1 == [$die xMax]} {
    return east
  }
  return inside
}

set misplaced 0
set checked 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set side [side_of $shape]
      incr checked
      if {$side ne $wanted} {
        if {$misplaced < 5} {
          puts "  $name is on the $side edge, not $wanted"
        }
        incr misplaced
      }
    }
  }
}
report pin_sides [expr {$misplaced == 0 && $checked > 0}] "$misplaced of $checked pins off their edge"

# macro orientation
source $::env(FLOW_DIR)/$level/orientation.tcl

# scan chains
# The next link of a chain is the one SI pin or output port reached from a
# net, through any buffers that repair put into it.
proc follow {net} {
  set front [list $net]
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          return [list port [$port getName]]
        }
      }
    }
    set front $next
  }
  return {}
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set broken 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set port [$block findBTerm $scan_in]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set step [follow $net]
    if {[lindex $step 0] eq "flop"} {
      set inst [lindex $step 1]
      set name [$inst getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] > 0} {
        puts "  $name is reached twice or is no scan flop"
        incr broken
        break
      }
      dict set scan_flops $name 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set end [lindex $step 1]
      break
    }
  }
  if {$end ne $scan_out} {
    puts "  chain from $scan_in ends at '$end' after $length flops, not at $scan_out"
    incr broken
  }
  lappend lengths $length
}
set loose 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr loose
  }
}
set spread 0
foreach group $balanced_chains {
  set group_lengths {}
  foreach index $group {
    lappend group_lengths [lindex $lengths $index]
  }
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$group_lengths] - [tcl::mathfunc::min {*}$group_lengths])}]
}
report scan_chains [expr {$broken == 0 && $loose == 0 && [llength $lengths] == [llength $scan_chains]}] \
  "[llength $lengths] chains of $lengths flops, $loose scan flops in no chain, $broken faults"
report scan_balance [expr {$spread <= 1}] "chains of one clock differ by at most $spread flops"

# routing layers
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9]+)"} $text -> top_layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
          incr high_wires
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
report routing_layers [expr {$max_signal_layer eq $top_layer && $high_wires == 0}] \
  "flow signal layers up to $max_signal_layer against the specification's $top_layer, $high_wires pins or wires above it"

if {[llength $failed] > 0} {
  puts "floorplan check FAIL: $failed"
  exit 1
}
puts "floorplan check PASS"
