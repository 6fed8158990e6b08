# The placer filled the pin channels between facing memories with logic, and
# global routing then overflowed there. A soft blockage keeps each channel for
# wires and for the hold buffers that repair later puts at the memory pins.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [list [[$inst getBBox] xMin] $inst]
  }
}
set rams [lsort -integer -index 0 $rams]
for {set index 0} {$index + 1 < [llength $rams]} {incr index 2} {
  set left [[lindex $rams $index 1] getBBox]
  set right [[lindex $rams [expr {$index + 1}] 1] getBBox]
  set region [list [expr {[$left xMax] / $units}] [expr {[$left yMin] / $units}] [expr {[$right xMin] / $units}] [expr {[$left yMax] / $units}]]
  create_blockage -soft -region $region
  puts "placement: soft blockage over the pin channel $region"
}
