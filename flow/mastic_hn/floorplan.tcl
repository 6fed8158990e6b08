set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# outline from the slice abstract
set slice_lef [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice_lef getWidth]) / $units}]
set slice_height [expr {double([$slice_lef getHeight]) / $units}]
set spine_height [expr {$spine_rows * $row_height}]
set row_pitch [expr {$slice_height + $channel_um}]
set column_pitch [expr {$slice_width + $channel_um}]
set core_width [expr {ceil((4 * $slice_width + 3 * $channel_um) / $site_width) * $site_width}]
set row1_y [expr {$core_margin_y + 2 * $row_pitch}]
set spine_y [expr {$row1_y + $slice_height}]
set core_top [expr {ceil(($spine_y + $spine_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_top + $pin_band_um}]

# The notch is left out of the die itself, so the memory controller's area
# belongs to no part of this block, in its abstract or its GDS.
set notch_x [expr {ceil(($core_margin_x + 2 * $column_pitch) / $site_width) * $site_width}]
set notch_y [expr {floor(($row1_y - $channel_um) / $row_height) * $row_height}]
set core_right [expr {$die_width - $core_margin_x}]
initialize_floorplan \
  -die_area [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$notch_x - $core_margin_x}] $core_margin_y \
    [expr {$notch_x - $core_margin_x}] [expr {$notch_y + $core_margin_y}] $core_right [expr {$notch_y + $core_margin_y}] \
    $core_right $core_top $core_margin_x $core_top] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts "floorplan: box [format %.1f $die_width] x [format %.1f $die_height] um, notch from x [format %.1f $notch_x] up to y [format %.1f $notch_y] um"

# slices
# Row 1 abuts the spine, and the west leg hangs below its first two slices.
# Each column starts on a multiple of the pin layer's pitch, so that the
# slice's pins stay on the top's tracks, and the channels come out a few
# tens of nanometres under their nominal width.
set pin_pitch [expr {round($slice_pin_pitch * $units)}]
set x [expr {int(ceil($core_margin_x * $units / $pin_pitch)) * $pin_pitch}]
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [expr {double($x) / $units}]
  set x [expr {(($x + round($column_pitch * $units)) / $pin_pitch) * $pin_pitch}]
}
set row_y [list $row1_y [expr {$row1_y - $row_pitch}] [expr {$row1_y - 2 * $row_pitch}]]
foreach names $slice_rows y $row_y {
  foreach name $names x $column_x {
    if {$name ne ""} {
      place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    }
  }
}

# pins
# Mesh pins centre near 0.45 of the width under the adapter, and the register
# port and test pins stand on the west edge beside the spine.
proc pin_regions {groups edge first last} {
  set total 0
  set members {}
  foreach {group patterns} $groups {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        lappend ports [get_full_name $port]
      }
    }
    lappend members $ports
    incr total [llength $ports]
  }
  set start $first
  foreach ports $members {
    set span [expr {($last - $first) * [llength $ports] / $total}]
    set_io_pin_constraint -pin_names $ports -region $edge:[format %.3f $start]-[format %.3f [expr {$start + $span}]]
    set start [expr {$start + $span}]
  }
  return $total
}
set mesh_count 0
foreach {group patterns} $mesh_groups {
  incr mesh_count [llength [get_ports -quiet $patterns]]
}
set mesh_span [expr {$mesh_count * $mesh_pin_pitch}]
set mesh_start [expr {$mesh_centre * $die_width - $mesh_span / 2}]
pin_regions $mesh_groups top $mesh_start [expr {$mesh_start + $mesh_span}]
pin_regions $west_groups left $spine_y [expr {$die_height - 1.0}]
place_pins -ver_layers M5 -hor_layers M4 -min_distance 2 -min_distance_in_tracks

# keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -row_min_width $min_row_um \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
