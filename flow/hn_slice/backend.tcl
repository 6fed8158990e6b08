# The memories leave the tree builder's sinks, because it would put them on a
# macro tree of their own, early against the registers. They join the register
# tree once it is built.
proc hold_out_macro_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq $::clock_port} {
        lappend pins $iterm
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $pins] macro clock pins held out of the tree"
  return $pins
}

# leaf nets of registers whose path from the port holds no clock gate
proc ungated {net} {
  while {[$net getName] ne $::clock_port} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $leaves [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
        lassign [[$driver getInst] getLocation] x y
        dict set leaves [$net getName] [list $net $x $y]
      }
    }
  }
  puts "clock: [dict size $leaves] ungated leaf nets"
  return $leaves
}

# Each memory gets a buffer of its own beside its clock pin, driven from above
# the nearest leaf, so that it adds no load to a leaf and comes a little early
# against the 50 ps hold time of its inputs.
proc buffer_macro_clocks {pins} {
  set block [ord::get_db_block]
  set leaves [ungated_leaves]
  set count 0
  set master [[ord::get_db] findMaster $::clock_macro_buffer]
  set pins_by_inst {}
  foreach iterm $pins {
    dict lappend pins_by_inst [[$iterm getInst] getName] $iterm
  }
  dict for {name iterms} $pins_by_inst {
    lassign [[lindex $iterms 0] getAvgXY] - px py
    set best ""
    set best_distance 1e18
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    for {set lift 1} {$lift < $::clock_macro_lift} {incr lift} {
      set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_[incr count]]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    puts "clock: $name on [$buffer getName] from [$parent getName], beside [$leaf_driver getName]"
  }
}
