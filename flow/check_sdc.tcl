source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/signoff_liberty.tcl
source $::env(FLOW_DIR)/memory_slacks.tcl
set corner $::env(FLOW_CORNER)
set spef $::env(FLOW_SPEF)
file delete $out/figures $out/ports.tsv $out/memories.tsv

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

# Worst slack of the paths to and from the memories, into memories.tsv, at the
# levels that hold them (FLOW_MEMORY_PATHS, flow/top.mk). The top's memories
# sit inside the slice's models, which carry only the slice's ports.
set memory_level [expr {[info exists ::env(FLOW_MEMORY_PATHS)] ? $::env(FLOW_MEMORY_PATHS) : ""}]
if {$memory_level eq "1"} {
  memory_slacks $out/memories.tsv $level $::env(FLOW_MODE) $corner
} elseif {$memory_level ne "0"} {
  fail memory_paths "FLOW_MEMORY_PATHS is '$memory_level', not 1 or 0 (flow/top.mk sets it)"
} else {
  set held 0
  foreach macro $memory_macros {
    incr held [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro"]]
  }
  if {$held > 0} {
    fail memory_paths "$level holds $held memories, but FLOW_MEMORY_PATHS is 0"
  } else {
    pass memory_paths "$level holds no memory of its own"
  }
}

set channel [open $out/figures w]
puts $channel "level $level"
puts $channel "mode $::env(FLOW_MODE)"
puts $channel "corner $corner"
puts $channel "setup_wns_ps [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $channel "hold_wns_ps [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $channel "ports $ports"
close $channel
finish_checks
