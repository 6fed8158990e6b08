source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/signoff_liberty.tcl
set corner $::env(FLOW_CORNER)
set spef $::env(FLOW_SPEF)
file delete $out/figures $out/ports.tsv

# inputs
foreach path [list $::env(FLOW_NETLIST) $spef $::env(FLOW_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail inputs "$path is missing or empty"
  }
}
if {[llength $failures] > 0} {
  finish_checks
}

# A stand-alone file must time without the sign-off installation's sdc.tcl, so
# a source command or a call of at_mean_arrival fails the session before it is read.
set channel [open $::env(FLOW_SDC)]
set text [read $channel]
close $channel
set sourcing_lines [regexp -all -line -- {^\s*(source|at_mean_arrival|mean_clock_arrival)\M|\[\s*(at_mean_arrival|mean_clock_arrival)\M} $text]
if {$sourcing_lines > 0} {
  fail standalone "$::env(FLOW_SDC) sources a file or calls at_mean_arrival on $sourcing_lines lines"
  finish_checks
}

read_libraries $corner
pass liberty [liberty_summary]
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
read_spef $spef
if {[llength $::unmatched_queries] > 0} {
  fail constraints "[llength $::unmatched_queries] queries match nothing: [lrange $::unmatched_queries 0 4]"
}
if {[info commands ::at_mean_arrival] ne "" || [info commands ::mean_clock_arrival] ne ""} {
  fail standalone "at_mean_arrival of the sign-off installation was loaded"
} else {
  pass standalone "timed without the sign-off installation's sdc.tcl"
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
finish_checks
