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
save_image -width 800 {*}$options $::env(FLOW_IMAGE)
