# The clock domain of a flop is found by tracing its clock pin back through
# buffers, inverters and clock gates to a port, since the timer's register
# query missed most of the reg_clk flops at this stage.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set register_domain {}
foreach inst [scan_flops] {
  if {[clock_source $inst] eq "reg_clk"} {
    dict set register_domain [$inst getName] 1
  }
}
puts "scan: [dict size $register_domain] flops clocked from reg_clk"
set core_flops {}
set register_flops {}
foreach inst [scan_flops] {
  if {[dict exists $register_domain [$inst getName]]} {
    lappend register_flops $inst
  } else {
    lappend core_flops $inst
  }
}
foreach piece [order_by_location $core_flops [llength $clock_chains] $scan_band_um] ports $clock_chains {
  stitch_chain $piece {*}$ports $sync_first_stages
}
foreach piece [order_by_location $register_flops [llength $register_chains] $scan_band_um] ports $register_chains {
  stitch_chain $piece {*}$ports $sync_first_stages
}
