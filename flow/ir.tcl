source $::env(FLOW_DIR)/load.tcl
set supply $::env(FLOW_IR_SUPPLY)
set scale $::env(FLOW_IR_SCALE)
set macro_mw $::env(FLOW_IR_MACRO_MW)
set vcd $::env(FLOW_IR_VCD)
set scope $::env(FLOW_IR_SCOPE)

read_libraries $::env(FLOW_IR_CORNER)
read_db $::env(FLOW_IR_DB)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_IR_SPEF)

# wire values
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, and the solver refuses a layer
# without one. These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Every instance gets its power set, scaled to the load of the check. Cells
# take the power of the activity, and macros the figure given for them, which
# replaces what their Liberty claims. Other blocks are returned by name.
proc set_powers {} {
  set scene [sta::cmd_scene]
  set cells 0.0
  set macros 0.0
  set missing {}
  set blocks {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::macro_mw $master]} {
      set power [expr {[dict get $::macro_mw $master] * 1e-3 * $::scale}]
      set macros [expr {$macros + $power}]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getName]
      continue
    } else {
      set cell [get_cells -quiet [$inst getName]]
      if {$cell eq ""} {
        if {[get_lib_cells -quiet */$master] ne ""} {
          lappend missing [$inst getName]
        }
        continue
      }
      set power [expr {[lindex [sta::instance_power $cell $scene] 3] * $::scale}]
      set cells [expr {$cells + $power}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] instances not found for power, first [lindex $missing 0]"
  }
  return [list $cells $macros $blocks]
}

proc solve {copy net sources} {
  set prefix $::env(FLOW_OUT)/${copy}_$net
  puts "ir: run copy=$copy net=$net voltage_file=$prefix.voltage.csv"
  analyze_power_grid -net $net -vsrc $sources -voltage_file $prefix.voltage.csv \
    -enable_em -em_outfile $prefix.em.csv
}

# The dump holds nets, not pins. A hook of the tools may give each net's
# activity to its pins; without one only ports match, and the count of pins
# left without activity stops the check.
proc read_activity {path} {
  read_vcd -scope $path $::vcd
  report_activity_annotation
}
if {$::env(FLOW_IR_HOOK) ne ""} {
  source $::env(FLOW_IR_HOOK)
}

# slice: one solution for each copy's activity, fed at the top's crossings
if {$level eq "hn_slice"} {
  foreach copy $::env(FLOW_IR_COPIES) {
    read_activity $scope/$copy
    lassign [set_powers] cells macros blocks
    if {[llength $blocks] > 0} {
      error "no power given for the blocks [lrange $blocks 0 4]"
    }
    puts [format "ir: power copy=%s cells_mw=%.4f macros_mw=%.4f scale=%s" $copy [expr {$cells * 1e3}] \
      [expr {$macros * 1e3}] $scale]
    foreach net {VDD VSS} {
      solve $copy $net $::env(FLOW_IR_SOURCES)/$net.vsrc
    }
  }
  exit
}

# top: the activity of its own cells
read_activity $scope
lassign [set_powers] cells macros blocks
puts [format "ir: power copy=top cells_mw=%.4f macros_mw=%.4f scale=%s" [expr {$cells * 1e3}] \
  [expr {$macros * 1e3}] $scale]

# Each slice draws its current where the top's M7 straps reach its M6 pins,
# as its own solution divides it among them. The slices' supply pins are
# taken off the nets, and a small load stands over each crossing instead, so
# that the slice's own M6 straps, which are its share of the drop, carry no
# current here.
set feed_size $::env(FLOW_IR_FEED_SIZE)
set lef_path $::env(FLOW_OUT)/feed_loads.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO ir_feed_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $feed_size BY $feed_size ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $lef "        RECT 0 0 $feed_size $feed_size ;\n    END\n  END $net\nEND ir_feed_$net"
}
puts $lef "END LIBRARY"
close $lef
read_lef $lef_path

set half [expr {round($feed_size * $units / 2.0)}]
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} {
    continue
  }
  set name [$slice getName]
  if {[$slice getOrient] ne "R0"} {
    error "$name is [$slice getOrient]; feed points are placed for R0 only"
  }
  foreach iterm [$slice getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
  set x0 [[$slice getBBox] xMin]
  set y0 [[$slice getBBox] yMin]
  foreach net {VDD VSS} {
    set master [[ord::get_db] findMaster ir_feed_$net]
    set channel [open $::env(FLOW_IR_FEEDS)/${name}_$net.feeds.csv]
    gets $channel
    set count 0
    set total 0.0
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] x y current
      set load [odb::dbInst_create $block $master ir_feed_${name}_${net}_$count]
      $load setLocation [expr {$x0 + round($x * $units) - $half}] [expr {$y0 + round($y * $units) - $half}]
      $load setPlacementStatus FIRM
      [$load findITerm $net] connect [$block findNet $net]
      set power [expr {$current * $supply}]
      set_pdnsim_inst_power -inst [$load getName] -power $power
      set total [expr {$total + $power}]
      incr count
    }
    close $channel
    puts [format "ir: loads copy=%s net=%s count=%d total_mw=%.4f" $name $net $count [expr {$total * 1e3}]]
  }
}

# Bumps are M9 pins on the straps beneath them. Sources stand at points spread
# along each pad, each as wide as the strap, so that the current enters over
# the whole pad and not at one node.
set points $::env(FLOW_IR_BUMP_POINTS)
foreach {net volts} [list VDD $supply VSS 0.0] {
  set path $::env(FLOW_OUT)/$net.vsrc
  set channel [open $path w]
  set pads 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set width [expr {min([$box getDX], [$box getDY]) / double($units)}]
      for {set index 0} {$index < $points} {incr index} {
        set share [expr {($index + 0.5) / $points}]
        if {[$box getDY] >= [$box getDX]} {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
          set y [expr {([$box yMin] + $share * [$box getDY]) / $units}]
        } else {
          set x [expr {([$box xMin] + $share * [$box getDX]) / $units}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        }
        puts $channel [format "%.4f,%.4f,%.4f,%s" $x $y $width $volts]
      }
      incr pads
    }
  }
  close $channel
  puts "ir: sources net=$net pads=$pads points=[expr {$pads * $points}]"
  solve top $net $path
}
