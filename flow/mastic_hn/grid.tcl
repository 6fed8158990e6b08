add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails in the spine and channels, M7 to M9 over the whole L. M8 and M9
# carry no signal, so their straps stand at a fifth of the bump pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$power_strap_pitch / 2 - 1.6}] -pitch $power_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$power_strap_pitch / 2 - 1.6}] -pitch $power_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays stand 34 nm apart, below the deck's spacing,
# so these connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each slice is fed where the M7 straps cross its M6 supply pins
define_pdn_grid -name slices -macro -cells [list $slice_master] -voltage_domains CORE -halo 0
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# bumps
# A staggered array at the bump pitch, VDD where column and row numbers add to
# an even count and VSS elsewhere. Each pad is modelled as pins on the M9
# straps of its net that lie under it, and a pad that would reach past the
# die or into the notch is left out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {round($bump_pad_um * $units / 2)}]
set pitch [expr {round($bump_pitch * $units)}]
lassign $bump_origin origin_x origin_y
set origin_x [expr {round($origin_x * $units)}]
set origin_y [expr {round($origin_y * $units)}]
set die [$block getDieArea]
set notch_right [expr {round($notch_x * $units)}]
set notch_top [expr {round($notch_y * $units)}]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
        lappend straps($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set port [odb::dbBTerm_create $net $name]
  $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $port setIoType INOUT
  $net setSpecial
  set pads($name) 0
}

set bare {}
for {set column 0} {$origin_x + $column * $pitch + $half <= [$die xMax]} {incr column} {
  set x [expr {$origin_x + $column * $pitch}]
  for {set row 0} {$origin_y + $row * $pitch + $half <= [$die yMax]} {incr row} {
    set y [expr {$origin_y + $row * $pitch}]
    if {$x - $half < [$die xMin] || $y - $half < [$die yMin]} {
      continue
    }
    if {$x + $half > $notch_right && $y - $half < $notch_top} {
      continue
    }
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set pins 0
    foreach strap $straps($name) {
      lassign $strap x0 y0 x1 y1
      set left [expr {max($x0, $x - $half)}]
      set right [expr {min($x1, $x + $half)}]
      set bottom [expr {max($y0, $y - $half)}]
      set top [expr {min($y1, $y + $half)}]
      if {$right - $left < ($x1 - $x0) || $top <= $bottom} {
        continue
      }
      set pin [odb::dbBPin_create [$block findBTerm $name]]
      odb::dbBox_create $pin $m9 $left $bottom $right $top
      $pin setPlacementStatus FIRM
      incr pins
    }
    if {$pins == 0} {
      lappend bare "$name ([expr {double($x) / $units}], [expr {double($y) / $units}])"
    }
    incr pads($name)
  }
}
if {[llength $bare]} {
  error "grid: bump pads with no M9 strap of their net beneath: $bare"
}
puts "grid: $pads(VDD) VDD and $pads(VSS) VSS bump pads"
