set platform $::env(FLOW_PLATFORM)
set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
file mkdir $out
set_thread_count $::env(PNR_THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_32x46.lef
foreach extra [split [string trim $::env(FLOW_EXTRA_LEF)]] {
  read_lef $extra
}

proc read_libraries {corner} {
  set lib $::platform/lib/NLDM
  foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      read_liberty [lindex [lsort [glob $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib/fakeram_256x128.lib
  read_liberty $lib/fakeregfile_32x46.lib
  foreach extra [split [string trim $::env(FLOW_EXTRA_LIB)]] {
    read_liberty [string map [list @CORNER@ $corner] $extra]
  }
}

# Every object query of the constraints is watched, so that a name that
# matches nothing fails the stage instead of leaving a warning.
set unmatched_queries {}
proc note_empty_query {command code result op} {
  if {$code == 0 && $result eq "" && [lsearch -exact $command -quiet] < 0} {
    lappend ::unmatched_queries $command
  }
}

proc read_constraints {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    trace add execution ::sta::$query leave note_empty_query
  }
  read_sdc $::env(FLOW_SDC)
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    trace remove execution ::sta::$query leave note_empty_query
  }
}

proc load_design {} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::level
  read_constraints
}

proc load_stage {name} {
  read_db $::out/$name.odb
  read_constraints
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  # the clock tree will run on M5, whose resistance is far below the platform's clock estimate
  set_wire_rc -clock -layer M5
}

# the release's hook of each stage, once the design is loaded
proc source_stage_hook {} {
  if {[info exists ::env(FLOW_STAGE_HOOK)] && $::env(FLOW_STAGE_HOOK) ne ""} {
    uplevel #0 source $::env(FLOW_STAGE_HOOK)
  }
}
