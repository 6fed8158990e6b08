set register_domain {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_domain [get_full_name $cell] 1
}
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
