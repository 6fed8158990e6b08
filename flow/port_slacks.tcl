# worst slack of each port into ports.tsv; a port without a constrained path gets no row
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open $out/ports.tsv.part w]
set ports 0
foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail ports "slack of port $port unreadable: $setup $hold"
    continue
  }
  if {abs($setup) > 1e6 && abs($hold) > 1e6} {
    continue
  }
  puts $channel [format "%s\t%.3f\t%.3f" $port $setup $hold]
  incr ports
}
close $channel
file rename -force $out/ports.tsv.part $out/ports.tsv

