# Replays a layout stage (REPLAY_STAGE, 3_cts or 4_route) up to its hold
# repair and writes every endpoint under REPLAY_SLACK_MAX ps of hold slack at
# either corner (the stage's hold margin when unset), with its slacks and
# clock arrivals at both corners, to REPLAY_CSV. FLOW_OUT must be a scratch
# folder that holds the stage's input database.
source [file join [file dirname [info script]] buffer_classes.tcl]
set replay_csv $::env(REPLAY_CSV)

set channel [open $::env(FLOW_DIR)/$::env(REPLAY_STAGE).tcl]
set text [read $channel]
close $channel
set cut [string first "repair_timing -hold" $text]
if {$cut < 0} {
  error "no hold repair in $::env(REPLAY_STAGE).tcl"
}
set cut [string last "\n" $text $cut]
uplevel #0 [string range $text 0 $cut]
puts "replay: stopped ahead of the hold repair of $::env(REPLAY_STAGE), hold margin $hold_margin ps"
puts "replay: [llength [[ord::get_db_block] getInsts]] instances"

# endpoints under the limit at either corner
set slack_max $hold_margin
if {[info exists ::env(REPLAY_SLACK_MAX)] && $::env(REPLAY_SLACK_MAX) ne ""} {
  set slack_max $::env(REPLAY_SLACK_MAX)
}
set endpoints {}
foreach scene {fast slow} {
  set under 0
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
    if {[get_property $end slack] < $hold_margin} {
      incr under
    }
  }
  puts "replay: $scene corner, $under endpoints under the hold margin"
}
puts "replay: [dict size $endpoints] endpoints under $slack_max ps at either corner"

set output [open $replay_csv w]
puts $output "endpoint,class,startpoint,fast_slack,slow_slack,fast_launch,fast_capture,slow_launch,slow_capture"
foreach endpoint [lsort [dict keys $endpoints]] {
  set pin [sta::find_pin $endpoint]
  set row {}
  set class ""
  set start ""
  foreach scene {fast slow} {
    set path [worst_path min $scene -to $pin]
    if {![llength $path]} {
      lappend row "" "" ""
      continue
    }
    lassign $path start_pin - slack
    set start [get_full_name $start_pin]
    set class [path_class $start_pin $pin]
    lappend row [format %.1f $slack] {*}[clock_arrivals min $scene $pin]
  }
  lassign $row fast_slack fast_launch fast_capture slow_slack slow_launch slow_capture
  puts $output [join [list $endpoint $class $start $fast_slack $slow_slack $fast_launch $fast_capture $slow_launch $slow_capture] ,]
}
close $output
puts "replay: wrote $replay_csv"
