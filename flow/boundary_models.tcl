source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set block $::env(FLOW_BLOCK)
file delete $out/boundary.tsv $out/figures $out/ports.tsv

# inputs
foreach path [list $::env(FLOW_NETLIST) $::env(FLOW_SPEF) $::env(FLOW_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail inputs "$path is missing or empty"
  }
}
if {[llength $failures] > 0} {
  finish_checks
}

# the top with every slice copy by its timing view at this corner
read_libraries $corner
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
read_spef $::env(FLOW_SPEF)
if {[llength $::unmatched_queries] > 0} {
  fail constraints "[llength $::unmatched_queries] queries match nothing: [lrange $::unmatched_queries 0 4]"
}
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block"] {get_full_name $cell}]]
if {[llength $copies] == 0} {
  fail inputs "$level holds no instance of $block"
  finish_checks
}

# The slack at a pin of a view is that of every path into or out of the copy
# through that pin. Clock pins and pins without a constrained path get no row.
set channel [open $out/boundary.tsv.part w]
set rows 0
set worst [dict create into_max "" into_min "" out_max "" out_min ""]
foreach copy $copies {
  foreach pin [get_pins -of_objects [get_cells $copy]] {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out"}]
    set slacks {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack]} {
        fail boundary "slack of [get_full_name $pin] unreadable: $slack"
        set slack 1e30
      }
      lappend slacks $slack
    }
    lassign $slacks setup hold
    if {abs($setup) > 1e6 && abs($hold) > 1e6} {
      continue
    }
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $copy [get_property $pin lib_pin_name] $direction $setup $hold]
    incr rows
    foreach side {max min} slack $slacks {
      set key ${direction}_$side
      if {abs($slack) < 1e6 && ([dict get $worst $key] eq "" || $slack < [dict get $worst $key])} {
        dict set worst $key $slack
      }
    }
  }
}
close $channel
file rename -force $out/boundary.tsv.part $out/boundary.tsv

set channel [open $out/figures w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "copies [llength $copies]"
puts $channel "pins $rows"
foreach {key name} {into_max into_setup into_min into_hold out_max out_setup out_min out_hold} {
  set slack [dict get $worst $key]
  if {$slack eq ""} {
    fail boundary "no constrained path $name"
    continue
  }
  puts $channel "boundary_${name}_ps [format %.3f $slack]"
}
close $channel
pass boundary "$rows pins of [llength $copies] copies of $block"
source $::env(FLOW_DIR)/port_slacks.tcl
finish_checks
