# Trial of scan order behind the clock tree: each chain keeps its flops and its
# ends, and its flops are regrouped so that those of one clock leaf follow each
# other. Leaves come in the order in which the chain first reaches them, and
# flops keep their order within a leaf. Sourced in the clock-tree stage once
# the tree is built.

# Flops of a chain in shift order. Buffers and inverters that repair put on
# the links are passed through and their output nets kept in ::link_nets.
proc chain_flops {scan_in} {
  set flops {}
  set net [port_net $scan_in]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
        break
      }
    }
    if {$next eq ""} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {[follows_to_si $output 8]} {
            set next buffer
            set net $output
            lappend ::link_nets $net
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    if {$next ne "buffer"} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
  }
}

# whether a net reaches an SI pin through at most depth buffers or inverters
proc follows_to_si {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[follows_to_si [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set link_nets {}
foreach chain $scan_chains {
  lassign $chain scan_in scan_out
  set flops [chain_flops $scan_in]
  set head [[[lindex $flops 0] findITerm SI] getNet]

  # group by leaf, in the order of first arrival
  set rank {}
  set keyed {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
    lappend keyed [list [dict get $rank $leaf] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  set previous $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [[ord::get_db_block] findBTerm $scan_out]
  $port disconnect
  $port connect $previous
  puts "scan: chain $scan_in restitched over [dict size $rank] leaves, [llength $ordered] flops"
}

# the links' old buffers now drive nothing
set removed [llength [[ord::get_db_block] getInsts]]
foreach net $link_nets {
  remove_unloaded $net
}
puts "scan: [expr {$removed - [llength [[ord::get_db_block] getInsts]]}] link buffers removed"
