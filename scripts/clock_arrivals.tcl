# Clock arrivals (early and late, ps) at the registers and at the clock pins of
# the memories or slices of a routed level, at both corners. CAUSES_LAYOUT and
# CAUSES_SPEF as for buffer_causes.tcl.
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

proc arrival {scene pin} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 2 $pin
  }
  if {![regexp -line "^\\($::clock_port \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# clock pins by group: registers on the core clock, and each block
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict lappend groups [$inst getName]/[[$iterm getMTerm] getName] [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict lappend groups registers [sta::find_pin [$inst getName]/CLK]
    }
  }
}

puts [format "%-42s %-5s %6s %8s %8s %8s %8s %8s %8s" group corner pins early_min early_mean early_max late_min late_mean late_max]
dict for {group pins} $groups {
  foreach scene {fast slow} {
    set early {}
    set late {}
    foreach pin $pins {
      set times [arrival $scene $pin]
      if {[llength $times]} {
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
      }
    }
    if {![llength $early]} {
      continue
    }
    set stats {}
    foreach values [list $early $late] {
      lappend stats [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
    }
    puts [format "%-42s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $group $scene [llength $early] {*}$stats]
  }
}
