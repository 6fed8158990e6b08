add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails in the spine and channels, M7 to M9 over the whole L
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $bump_pitch -offset 10.0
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
# A staggered array at the bump pitch lands on M9, VDD where column and row
# numbers add to an even count and VSS elsewhere. Each pad is modelled as a
# pin on the M9 strap beneath it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pad [expr {round($bump_pad_um * $units)}]
set pitch [expr {round($bump_pitch * $units)}]
set m9 [[ord::get_db_tech] findLayer M9]
set columns {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
        lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2}] $name [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set bumps 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [odb::dbBTerm_create $net $name]
  $port setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $port setIoType INOUT
  $net setSpecial
}
set column_index -1
set last_x ""
foreach column [lsort -integer -index 0 $columns] {
  lassign $column centre name x0 y0 x1 y1
  if {$last_x eq "" || $centre - $last_x > $pitch / 2} {
    incr column_index
    set last_x $centre
  }
  set parity [expr {$name eq "VDD" ? 0 : 1}]
  for {set y [expr {($y0 / $pitch + 1) * $pitch}]} {$y + $pad / 2 <= $y1} {incr y $pitch} {
    if {(($y / $pitch) + $column_index) % 2 != $parity || $y - $pad / 2 < $y0} {
      continue
    }
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $m9 $x0 [expr {$y - $pad / 2}] $x1 [expr {$y + $pad / 2}]
    $pin setPlacementStatus FIRM
    incr bumps
  }
}
puts "grid: $bumps bump pads on [expr {$column_index + 1}] columns"
