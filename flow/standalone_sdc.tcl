source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/signoff_liberty.tcl
set corner $::env(FLOW_CORNER)
set spef $::env(FLOW_SPEF)
set sdc_out $::env(FLOW_STANDALONE)
file delete $sdc_out $out/figures $out/ports.tsv

# inputs
foreach path [list $::env(FLOW_NETLIST) $spef $::env(FLOW_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail inputs "$path is missing or empty"
  }
}
if {[llength $failures] > 0} {
  finish_checks
}

# The references must come from the parasitics that the sign-off run timed,
# and that run must have read this layout.
package require json
set channel [open $::env(FLOW_SIGNOFF_REPORT)]
set report [json::json2dict [read $channel]]
close $channel
set recorded ""
dict for {path hash} [dict get $report inputs] {
  if {[string match "*/$level/final/final.def" $path]} {
    set recorded $hash
  }
}
set actual [lindex [exec sha256sum $::env(FLOW_DEF)] 0]
if {$recorded ne $actual} {
  fail inputs "the sign-off run of $level read another layout than $::env(FLOW_DEF)"
  finish_checks
}
pass inputs "the sign-off run of $level read this layout"

read_libraries $corner
pass liberty [liberty_summary]
read_verilog $::env(FLOW_NETLIST)
link_design $level

# The port references are picked from the propagated tree at this corner, so
# the parasitics go in before the constraints and once more after their loads.
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef
if {[llength $::unmatched_queries] > 0} {
  fail constraints "[llength $::unmatched_queries] queries match nothing: [lrange $::unmatched_queries 0 4]"
}

source $::env(FLOW_DIR)/port_slacks.tcl

set channel [open $out/figures w]
puts $channel "level $level"
puts $channel "mode $::env(FLOW_MODE)"
puts $channel "corner $corner"
puts $channel "setup_wns_ps [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $channel "hold_wns_ps [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $channel "ports $ports"
close $channel

# Every value is written in the library units of the session (ps and fF), as
# in the source constraints. set_units makes a session in other units warn.
set body $out/write_sdc.sdc
write_sdc -no_timestamp -digits 6 $body
set channel [open $body]
set text [read $channel]
close $channel
set references [regexp -all -- {-reference_pin } $text]
set sourcing_lines [regexp -all -line -- {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $text]
if {$sourcing_lines > 0} {
  fail standalone "$sourcing_lines lines still source a file or call at_mean_arrival"
} elseif {$references == 0} {
  fail standalone "no port delay names a reference pin"
} else {
  pass standalone "$references port delays with a resolved reference pin"
}
set channel [open $sdc_out.part w]
puts $channel "# $level, mode $::env(FLOW_MODE), corner $corner, resolved from $::env(FLOW_SDC)"
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
file rename -force $sdc_out.part $sdc_out
finish_checks
