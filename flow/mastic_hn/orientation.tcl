# every slice stands upright, with its pins facing north
set faults 0
set count 0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $slice_master} {
    incr count
    if {[$macro getOrient] ne "R0"} {
      puts "  [$macro getName] is [$macro getOrient], not R0"
      incr faults
    }
  }
}
report macro_orientation [expr {$faults == 0 && $count == 8}] "$count slices, $faults not upright"
