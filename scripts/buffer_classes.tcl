# Endpoint classes of timing paths, shared by buffer_causes.tcl and
# hold_before_repair.tcl. A path is put in the first class that fits, in the
# order below.

proc pin_master {pin} {
  return [[[$pin instance] cell] name]
}

proc block_kind {master} {
  if {[string match fake* $master]} {
    return memory
  }
  set found [[ord::get_db] findMaster $master]
  if {$found ne "NULL" && [$found isBlock]} {
    return slice
  }
  return ""
}

proc is_test_port {name} {
  return [expr {[string match {scan_*} $name] || $name eq "test_mode"}]
}

proc path_class {start end} {
  # endpoint side
  if {[$end is_top_level_port]} {
    if {[is_test_port [$end port_name]]} {
      return scan
    }
    return port_output
  }
  set end_master [pin_master $end]
  set end_block [block_kind $end_master]
  if {$end_block ne ""} {
    return ${end_block}_input
  }
  if {[$end port_name] in {SI SE}} {
    return scan
  }
  if {[string match ICG* $end_master]} {
    return clock_gate_enable
  }

  # startpoint side
  if {[$start is_top_level_port]} {
    if {[is_test_port [$start port_name]]} {
      return scan
    }
    return port_input
  }
  set start_block [block_kind [pin_master $start]]
  if {$start_block ne ""} {
    return ${start_block}_output
  }
  return register
}

# worst path of one corner through or to a pin: {start end slack} with pin objects, empty when untimed
proc worst_path {delay scene option pin} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene $option $pin]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end startpoint] [get_property $end endpoint] [get_property $end slack]]
}

# clock network delay at launch and at capture in the full report of one path
proc clock_arrivals {delay scene endpoint} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -to $endpoint -format full -digits 1
  }
  set arrivals [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
  set launch ""
  set capture ""
  if {[llength $arrivals] >= 4} {
    set launch [lindex $arrivals 1]
    set capture [lindex $arrivals 3]
  } elseif {[llength $arrivals] == 2} {
    set capture [lindex $arrivals 1]
  }
  if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+input external delay} $text -> external]} {
    set launch "ext $external"
  }
  return [list $launch $capture]
}
