# memory_slacks FILE LEVEL MODE CORNER ?MACROS?: in a loaded and timed design,
# the worst setup and hold slack of the paths that end at a memory's non-clock
# input pin (data, address, enables) and of those that start at a memory
# (its clock to an output), written to FILE as a table:
#
#   level mode corner direction check slack_ps memory_pin other_end
#
# one row each of to/from and setup/hold. memory_pin is the path's endpoint at
# the memory (to) or its startpoint, the memory's output (from); other_end is
# the path's other end. Each session of the timing scripts loads one corner,
# so CORNER names the loaded one (SS, TT or FF as read_libraries reads it) and
# must match the standard cell libraries. The memories have a typical view
# only, read at every corner, so every figure here is an estimate.
#
# Nothing is written, and the check fails (fail of flow/checks.tcl), where the
# design holds no memory, no pin of the kind, more than one corner, or no timed
# path of one of the four kinds; a figure is never left at zero.

set memory_macros {fakeram_256x128 fakeregfile_32x46}

proc memory_slacks {file level mode corner {macros ""}} {
  if {$macros eq ""} {
    set macros $::memory_macros
  }
  file delete $file $file.part
  set faults {}

  # one corner, the one named
  set scenes [sta::scenes]
  if {[llength $scenes] != 1} {
    lappend faults "[llength $scenes] corners are defined, one is expected"
  }
  set corner_libraries 0
  foreach library [get_libs *] {
    if {[string match "*_${corner}_*" [get_name $library]]} {
      incr corner_libraries
    }
  }
  if {$corner_libraries == 0} {
    lappend faults "no library of corner $corner is loaded"
  }

  # the memories and their pins, clock pins as the Liberty view marks them
  set memories {}
  foreach macro $macros {
    set found [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
    if {[llength $found] == 0} {
      lappend faults "no instance of $macro"
    }
    lappend memories {*}$found
  }
  set inputs {}
  set clocks {}
  set outputs 0
  foreach memory $memories {
    foreach pin [get_pins -of_objects $memory] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        incr outputs
      } elseif {$direction ne "input"} {
        continue
      } elseif {[get_property $pin is_clock]} {
        lappend clocks $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  if {[llength $memories] > 0 && ([llength $inputs] == 0 || [llength $clocks] == 0 || $outputs == 0)} {
    lappend faults "[llength $memories] memories with [llength $inputs] data inputs, [llength $clocks] clock pins\
      and $outputs outputs"
  }
  if {[llength $faults] > 0} {
    fail memory_paths [join $faults "; "]
    return
  }

  # worst path of each path group, then the worst of them. Slacks are read in
  # seconds, whatever the constraints' time unit.
  set rows {}
  foreach {direction option pins} [list to -to $inputs from -from $clocks] {
    foreach {side check} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths $option $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [$end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e-6} {
          continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set start [get_full_name [get_property $end startpoint]]
          set stop [get_full_name [get_property $end endpoint]]
          set worst [list $slack {*}[expr {$direction eq "to" ? [list $stop $start] : [list $start $stop]}]]
        }
      }
      if {$worst eq ""} {
        lappend faults "no timed $check path $direction a memory"
        continue
      }
      lassign $worst slack memory_pin other_end
      lappend rows [join [list $level $mode $corner $direction $check [format %.3f [expr {$slack * 1e12}]] \
        $memory_pin $other_end] \t]
    }
  }
  if {[llength $faults] > 0} {
    fail memory_paths "[join $faults "; "] ([llength $memories] memories, [llength $inputs] data inputs)"
    return
  }

  set channel [open $file.part w]
  puts $channel [join {level mode corner direction check slack_ps memory_pin other_end} \t]
  puts $channel [join $rows \n]
  close $channel
  file rename -force $file.part $file
  set figures {}
  foreach row $rows {
    lassign [split $row \t] - - - direction check slack
    lappend figures "$direction $check [format %+.1f $slack]"
  }
  pass memory_paths "[llength $memories] memories, [llength $inputs] data inputs, [llength $clocks] clock pins;\
    worst slack in ps at $corner, estimates on the typical memory view: [join $figures {, }]"
}
