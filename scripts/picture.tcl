set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_32x46.lef
foreach extra [split [string trim $::env(FLOW_EXTRA_LEF)]] {
  read_lef $extra
}
read_def $::env(FLOW_DEF)

# cells, macros and pins only, to keep the picture small; a routed picture
# keeps the metal layers and leaves out the cuts
set routed [expr {[info exists ::env(FLOW_PICTURE_ROUTED)] && $::env(FLOW_PICTURE_ROUTED)}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT} || ($routed && $type eq "ROUTING")} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
# cells of a change, highlighted, with the picture cut to the area around
# them; highlighting needs the viewer's window, which runs offscreen
set area {}
if {[info exists ::env(FLOW_PICTURE_MARK)] && $::env(FLOW_PICTURE_MARK) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(FLOW_PICTURE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        set bound [$inst getBBox]
        lappend box [list [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]]
      }
    }
  }
  if {[llength $box] == 0} {
    error "picture: no cell matches $::env(FLOW_PICTURE_MARK)"
  }
  set margin [expr {20 * $units}]
  set die [$block getDieArea]
  set area [list \
    [expr {double(max([$die xMin], [tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]] - $margin)) / $units}] \
    [expr {double(max([$die yMin], [tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]] - $margin)) / $units}] \
    [expr {double(min([$die xMax], [tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]] + $margin)) / $units}] \
    [expr {double(min([$die yMax], [tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]] + $margin)) / $units}]]
  puts "picture: [llength $box] cells marked"
}
if {$area ne ""} {
  save_image -width 800 -area $area {*}$options $::env(FLOW_IMAGE)
} else {
  save_image -width 800 {*}$options $::env(FLOW_IMAGE)
}
