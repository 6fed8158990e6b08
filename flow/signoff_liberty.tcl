# The sign-off run times with its own copies of some of the kit's libraries,
# kept in its liberty folder under their full path. In scan shift they move
# the slice's slacks and its port reference register by up to 6 ps, so these
# sessions read the copies wherever the run left one.
set liberty_copies {}
set liberty_read {}
rename read_liberty read_kit_liberty
proc read_liberty {path} {
  set copy $::env(FLOW_LIBERTY_COPIES)[file normalize $path]
  if {[file isfile $copy]} {
    lappend ::liberty_copies $copy
    set path $copy
  }
  lappend ::liberty_read $path
  read_kit_liberty $path
}

# what the session read, for its liberty line
proc liberty_summary {} {
  set read [llength $::liberty_read]
  set copies [llength $::liberty_copies]
  if {$copies > 0} {
    return "$read libraries read, $copies of them the sign-off run's copies"
  }
  if {[file isdirectory $::env(FLOW_LIBERTY_COPIES)]} {
    return "$read libraries read from the kit and the views, none of which the sign-off run copied"
  }
  return "$read libraries read from the kit and the views; the sign-off run kept no copies for this level"
}
