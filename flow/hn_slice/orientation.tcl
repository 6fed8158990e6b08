# Directory macros in x order must read MY, R0, MY, R0 and so on. Each pair
# faces one pin channel, and each R0 backs onto the next pair's MY.
set rams {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $ram_master} {
    lappend rams [list [[$macro getBBox] xMin] $macro]
  }
}
set faults 0
set previous ""
set index 0
foreach item [lsort -integer -index 0 $rams] {
  set macro [lindex $item 1]
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {[$macro getOrient] ne $wanted} {
    puts "  [$macro getName] is [$macro getOrient], not $wanted"
    incr faults
  }
  if {$previous ne ""} {
    set gap [expr {([[$macro getBBox] xMin] - [[$previous getBBox] xMax]) / $units}]
    if {$index % 2 && $gap < $min_channel_um} {
      puts "  pin channel before [$macro getName] is $gap um"
      incr faults
    }
    if {!($index % 2) && $gap != 0} {
      puts "  [$macro getName] does not back onto [$previous getName]"
      incr faults
    }
  }
  set previous $macro
  incr index
}
report macro_orientation [expr {$faults == 0 && [llength $rams] == 8}] "[llength $rams] directory macros in facing pairs, $faults faults"
