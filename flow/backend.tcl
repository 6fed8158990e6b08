# slow and fast corners in one session, for repair once the clock tree stands
proc read_corner_libraries {} {
  define_corners slow fast
  set lib $::platform/lib/NLDM
  foreach {corner tag} {slow SS fast FF} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner [lindex [lsort [glob $lib/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
      }
    }
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the memories have a typical view only, which both corners take
    read_liberty -corner $corner $lib/fakeram_256x128.lib
    read_liberty -corner $corner $lib/fakeregfile_32x46.lib
  }

  # timing views of the level's hardened blocks
  foreach {corner tag} {slow SS fast FF} {
    foreach view [split [string trim $::env(FLOW_EXTRA_LIB)]] {
      read_liberty -corner $corner [string map [list @CORNER@ $tag] $view]
    }
  }
}

# worst setup slack, setup TNS and worst hold slack of each corner, in ns
proc corner_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures ${corner}_wns_ns [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    dict set figures ${corner}_tns_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
    dict set figures ${corner}_hold_ns [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  return $figures
}

proc write_figures {path figures} {
  set channel [open $path w]
  dict for {name value} $figures {
    puts $channel "$name $value"
  }
  close $channel
}

# The constraints pick their reference register from the propagated tree, so
# they are read again once the tree is built and wire estimates are in place.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# markers in a report of the router's checker; a missing report fails
proc count_markers {report} {
  if {![file exists $report]} {
    error "no checker report at $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# SLVT cells off the clock network go back to their LVT twin, one at a time,
# wherever the paths through the cell keep the slack that cell_margin_ps asks
# and the worst setup slack of the block stays at margin_ps. The twins share
# the footprint and pins, so the wiring stands.
proc swap_thresholds_back {margin_ps cell_margin_ps} {
  set margin [expr {$margin_ps * 1e-12}]
  set tried 0
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set on_clock 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    set twin [get_lib_cells -quiet */[string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
    if {$on_clock || $twin eq ""} {
      continue
    }
    incr tried
    set cell [sta::find_instance [$inst getName]]
    replace_cell $cell [lindex $twin 0]
    set keep [expr {[sta::worst_slack_cmd max] >= $margin}]
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      # pin slack is in the constraints' unit, ps
      if {[string is double -strict $slack] && $slack < $cell_margin_ps} {
        set keep 0
      }
    }
    if {$keep} {
      incr swapped
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  puts "swap_thresholds_back: $swapped of $tried SLVT cells to LVT"
}

# a tighter slew limit for the layout stage than the constraints give, where
# the level's settings ask for one
proc tighten_slew_limit {} {
  if {[info exists ::route_max_transition] && $::route_max_transition ne ""} {
    set_max_transition $::route_max_transition [current_design]
  }
}
