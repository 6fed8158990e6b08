set pieces [order_by_location [scan_flops] [llength $scan_chains] $scan_band_um]
foreach piece $pieces ports $scan_chains {
  stitch_chain $piece {*}$ports $sync_first_stages
}
