# laypnr's read_vcd -nets gives a net's value change to every pin on the net,
# so the IR check can read the simulator's dump of nets alone
proc read_activity {path} {
  read_vcd -nets -scope $path $::vcd
  report_activity_annotation
}
