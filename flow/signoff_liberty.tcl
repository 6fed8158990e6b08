# The sign-off run times with its own copies of some of the kit's libraries,
# kept in its liberty folder under their full path. In scan shift they move
# the slice's slacks and its port reference register by up to 6 ps, so these
# sessions read the copies wherever the run left one.
set liberty_copies {}
rename read_liberty read_kit_liberty
proc read_liberty {path} {
  set copy $::env(FLOW_LIBERTY_COPIES)[file normalize $path]
  if {[file isfile $copy]} {
    lappend ::liberty_copies $copy
    set path $copy
  }
  read_kit_liberty $path
}
