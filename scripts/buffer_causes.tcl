# Cells that the layout flow added to a routed level, each with the class of
# endpoint that it serves, written to CAUSES_CSV as level,instance,master,kind,class.
# CAUSES_LAYOUT is the level's final DEF or database and CAUSES_SPEF its
# parasitics. CAUSES_DETAIL, when set, also gets the path and slacks of each cell.
source [file join [file dirname [info script]] buffer_classes.tcl]
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
read_corner_libraries
set layout $::env(CAUSES_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set_wire_values
read_constraints_after_tree
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CAUSES_SPEF)
}
# the flow repairs with the scan links timed, as sign-off's shift mode does
unset_case_analysis [get_ports scan_en]

# kinds by instance name, as the flow names its cells
set name_kinds {
  hold     {hold*}
  repair   {rebuffer* split*}
  repeater {load_slew* max_length* max_cap* wire* fanout*}
  port     {input* output* port*}
  clock    {clkbuf* clkload*}
  eco      {eco_*}
}

proc kind_of {name master} {
  # a delay cell pads hold whatever its name
  if {[string match HB* $master]} {
    return hold
  }
  foreach {kind patterns} $::name_kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# port at the head of a chain of buffers and inverters, empty when logic or a register drives it
proc root_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [input_iterm $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {[BIH][UNB]*} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

set csv [open $::env(CAUSES_CSV) w]
puts $csv "level,instance,master,kind,class"
set detail ""
if {[info exists ::env(CAUSES_DETAIL)] && $::env(CAUSES_DETAIL) ne ""} {
  set detail [open $::env(CAUSES_DETAIL) w]
  puts $detail "instance,master,kind,class,startpoint,endpoint,hold_slack,setup_slack"
}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [kind_of $name $master]
  if {$kind eq ""} {
    continue
  }
  if {$kind eq "clock"} {
    puts $csv [join [list $level $name $master $kind clock_tree] ,]
    dict incr counts [list $kind clock_tree]
    continue
  }

  # Hold cells are classed by the worst hold path through them at either
  # corner, the others by the worst setup path.
  set iterm [input_iterm $inst]
  set hold {}
  set setup {}
  if {$iterm ne ""} {
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    foreach scene {fast slow} {
      set path [worst_path min $scene -through $pin]
      if {[llength $path] && (![llength $hold] || [lindex $path 2] < [lindex $hold 2])} {
        set hold $path
      }
    }
    set setup [worst_path max slow -through $pin]
  }
  set path [expr {$kind eq "hold" ? $hold : $setup}]
  if {![llength $path]} {
    set path [expr {[llength $hold] ? $hold : $setup}]
  }
  if {[llength $path]} {
    lassign $path start_pin end_pin
    set class [path_class $start_pin $end_pin]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
  } else {
    # untimed cells are classed by the port whose tree they belong to
    set start [root_port $inst]
    set end ""
    if {$start eq ""} {
      set class untimed
    } elseif {[is_test_port $start]} {
      set class scan
    } else {
      set class port_input
    }
  }
  puts $csv [join [list $level $name $master $kind $class] ,]
  dict incr counts [list $kind $class]
  if {$detail ne ""} {
    set hold_slack [expr {[llength $hold] ? [format %.1f [lindex $hold 2]] : ""}]
    set setup_slack [expr {[llength $setup] ? [format %.1f [lindex $setup 2]] : ""}]
    puts $detail [join [list $name $master $kind $class $start $end $hold_slack $setup_slack] ,]
  }
}
close $csv
if {$detail ne ""} {
  close $detail
}

# kind by class
set classes [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
puts [format "%-10s %s" kind [join [lmap class $classes {format %18s $class}] ""]]
foreach kind {hold repair repeater port clock eco} {
  set row [format %-10s $kind]
  foreach class $classes {
    append row [format %18d [expr {[dict exists $counts [list $kind $class]] ? [dict get $counts [list $kind $class]] : 0}]]
  }
  puts $row
}
