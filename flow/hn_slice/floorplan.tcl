set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# die from the macro row
set rams [insts_of $ram_master]
set ram_master_db [[lindex $rams 0] getMaster]
set ram_width [expr {double([$ram_master_db getWidth]) / $units}]
set ram_height [expr {double([$ram_master_db getHeight]) / $units}]
set pair_count [expr {[llength $rams] / 2}]
set channel [expr {$channel_row_um + 2 * $macro_halo}]
set pair_pitch [expr {2 * $ram_width + $channel}]

# The core stays a few sites inside the die on three sides, so that no rail
# or strap touches the edge and becomes a pin there.
set core_width [expr {ceil($pair_count * $pair_pitch / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_margin_y + $core_height + $pin_band_um}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$core_margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, pin channel [format %.2f $channel] um"

# directory macros, four facing pairs along the south edge
# In each pair the MY macro has its pins on its east side and the R0 macro on
# its west side, so they face one channel. Backs abut between pairs.
set ram_y [expr {ceil($core_margin_y / $pin_track_pitch) * $pin_track_pitch}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [expr {$core_margin_x + $pair * $pair_pitch}]
  set west [lindex $rams [expr {2 * $pair}]]
  set east [lindex $rams [expr {2 * $pair + 1}]]
  place_macro -macro_name [$west getName] -location [list $x $ram_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $ram_width + $channel}] $ram_y] -orientation R0 -exact
}

# pins, grouped by interface along the north edge
set groups {}
set total 0
foreach {group patterns} $pin_groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  dict set groups $group $ports
  incr total [llength $ports]
}
set edge_start 1.0
set edge_span [expr {$die_width - 2 * $edge_start}]
set start $edge_start
dict for {group ports} $groups {
  set span [expr {$edge_span * [llength $ports] / $total}]
  set_io_pin_constraint -pin_names $ports -region top:[format %.3f $start]-[format %.3f [expr {$start + $span}]]
  set start [expr {$start + $span}]
}
place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 2 -min_distance_in_tracks

# payload macros
# A trial placement finds where the pending table settles, and the two payload
# macros stand back to back over its centre with their pins facing outwards.
set payloads [insts_of $payload_master]
set payload_width [expr {double([[[lindex $payloads 0] getMaster] getWidth]) / $units}]
set payload_height [expr {double([[[lindex $payloads 0] getMaster] getHeight]) / $units}]
set band_bottom [expr {$ram_y + $ram_height + $macro_halo + 2 * $row_height}]
set band_top [expr {$core_margin_y + $core_height - $macro_halo}]
global_placement -skip_nesterov_place
set sum_x 0.0
set sum_y 0.0
set members 0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $pending_pattern]} {
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr members
  }
}
if {$members > 0} {
  set centre_x [expr {$sum_x / $members / $units}]
  set centre_y [expr {$sum_y / $members / $units}]
  puts "floorplan: pending table centre at [format %.1f $centre_x] [format %.1f $centre_y] um from $members cells"
} else {
  set centre_x [expr {$die_width / 2}]
  set centre_y [expr {($band_bottom + $band_top) / 2}]
  puts "floorplan: no pending-table cells by name, payload macros centred in the logic band"
}
set x [expr {round(($centre_x - $payload_width) / $site_width) * $site_width}]
set x [expr {max($core_margin_x + $macro_halo, min($x, $die_width - $core_margin_x - 2 * $payload_width - $macro_halo))}]
set y [expr {max($band_bottom, min($centre_y - $payload_height / 2, $band_top - $payload_height))}]
set y [expr {round($y / $pin_track_pitch) * $pin_track_pitch}]
place_macro -macro_name [[lindex $payloads 0] getName] -location [list $x $y] -orientation R0 -exact
place_macro -macro_name [[lindex $payloads 1] getName] -location [list [expr {$x + $payload_width}] $y] -orientation MY -exact
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -row_min_width $min_row_um \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
