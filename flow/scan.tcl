proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The twin is created under the same name, so that the equivalence check
# pairs registers by name.
proc swap_scan_flops {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan twins, [llength $kept] kept: [lrange $kept 0 9]"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are ordered along a serpentine over horizontal bands and the order is
# cut into equal pieces, so each chain covers one compact area.
proc order_by_location {flops count band_um} {
  set band [expr {round($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sorted $item
  }
  # lsort is a merge sort, so the order along each band survives
  set sorted [lsort -integer -index 0 $sorted]
  set pieces {}
  set total [llength $sorted]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set piece {}
    foreach item [lrange $sorted $start [expr {$end - 1}]] {
      lappend piece [lindex $item 2]
    }
    lappend pieces $piece
    set start $end
  }
  return $pieces
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Removes a net that drives nothing, with the ties and buffers behind it.
proc remove_unloaded {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  if {$driver ne "" && [regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    remove_unloaded $input
  }
}

# A synchronizer's first stage may go metastable in capture, so it never
# ends a chain. The nearest earlier flop of another kind moves to the end.
proc stitch_chain {flops scan_in scan_out first_stages {feed ""}} {
  set block [ord::get_db_block]
  set entry [port_centre $scan_in]
  if {[distance $entry [inst_centre [lindex $flops end]]] < [distance $entry [inst_centre [lindex $flops 0]]]} {
    set flops [lreverse $flops]
  }
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![matches_any [[lindex $flops $i] getName] $first_stages]} {
      break
    }
  }
  if {$i < $last && $i >= 0} {
    set held [lindex $flops $i]
    set flops [lreplace $flops $i $i]
    lappend flops $held
  }

  set previous $feed
  if {$feed eq ""} {
    set previous [port_net $scan_in]
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # the netlist ties the scan output low until stitching
  set port [$block findBTerm $scan_out]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL"} {
    remove_unloaded $tie
  }
  puts "scan: chain $scan_in -> $scan_out holds [llength $flops] flops"
  return $flops
}

# The net that feeds a chain's first flop: the scan input's own net, or the
# output of the buffer that the port got.
proc chain_entry {scan_in} {
  set net [port_net $scan_in]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Chains are stitched again once the clock tree stands. The flops of one leaf
# follow each other, and the leaves follow a serpentine over bands, so only
# the hops between leaves see clock skew.
proc restitch_by_leaf {chains leaf_band_um flop_band_um first_stages} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set leaf_band [expr {round($leaf_band_um * $units)}]
  set entries {}
  foreach ports $chains {
    lappend entries [chain_entry [lindex $ports 0]]
  }

  # old links out, with the buffers that only they needed
  set flops [scan_flops]
  foreach inst $flops {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      $si disconnect
      if {[lsearch -exact $entries $net] < 0} {
        remove_unloaded $net
      }
    }
  }
  foreach ports $chains {
    set port [$block findBTerm [lindex $ports 1]]
    set net [$port getNet]
    $port disconnect
    if {$net ne "NULL"} {
      remove_unloaded $net
    }
  }

  # flops by leaf, leaves by the place of their driver
  set leaves {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] $inst
  }
  set keyed {}
  dict for {name members} $leaves {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [inst_centre [lindex $members 0]] x y
    } else {
      lassign [inst_centre [$driver getInst]] x y
    }
    set row [expr {$y / $leaf_band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set members [lindex $item 2]
    lappend order {*}[lindex [order_by_location $members 1 $flop_band_um] 0]
  }

  # equal pieces, one a chain
  set total [llength $order]
  set start 0
  set index 0
  set count [llength $chains]
  foreach ports $chains entry $entries {
    incr index
    set end [expr {$index * $total / $count}]
    stitch_chain [lrange $order $start [expr {$end - 1}]] {*}$ports $first_stages $entry
    set start $end
  }
  puts "scan: [llength $flops] flops on [dict size $leaves] clock leaves stitched again"
}
