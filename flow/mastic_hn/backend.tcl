# Latest rising clock arrival at each slice clock pin and the mean over the
# top's own core registers, in ps. The slices' views add their own insertion
# delay.
proc clock_balance {} {
  set figures {}
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set arrival [get_property [get_pins [$inst getName]/$::clock_port] arrival_max_rise]
      dict set figures [$inst getName]_ps [format %.1f $arrival]
    } elseif {[$master isSequential] && ![matches_any [$inst getName] $::register_clock_sinks]} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
      }
    }
  }
  dict set figures registers_ps [format %.1f [expr {$total / max($count, 1)}]]
  return $figures
}

# Every reg_clk sink must lie in the register bridge or its own domain's
# reset synchronizers.
proc check_register_clock {} {
  set sinks 0
  set strays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[lsearch [lmap clock $clocks {get_name $clock}] $::register_clock_port] < 0} {
      continue
    }
    incr sinks
    if {![matches_any [$inst getName] $::register_clock_sinks]} {
      lappend strays [$inst getName]
    }
  }
  if {$sinks == 0 || [llength $strays] > 0} {
    fail register_clock "$sinks sinks, [llength $strays] outside the bridge: [lrange $strays 0 4]"
  } else {
    pass register_clock "$sinks sinks, all in the bridge and its reset synchronizers"
  }
}

# Global route with its output kept, returning the total overflow of its
# final congestion table. A run without that table fails.
proc route_globally {args} {
  with_output_to_variable text {
    global_route {*}$args
  }
  puts $text
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    error "global route printed no congestion table"
  }
  return $total
}

# Every switching input port must meet buffers and nothing else. Repair
# leaves a port that drives a few registers with enough hold slack bare, so
# such a port gets a buffer of its own after the last repair.
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set clocks [list $::clock_port $::register_clock_port]
  set buffered {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $net eq "NULL" || [$port getName] in $clocks} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] && ![string match {HB*} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer -net_name [$port getName]_buffered
      lappend buffered [$port getName]
    }
  }
  puts "ports: [llength $buffered] inputs buffered: $buffered"
}

# every output port driven by a buffer of its own
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set buffered {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell -buffer_name port_buffer -net_name [$port getName]_buffered
    lappend buffered [$port getName]
  }
  puts "ports: [llength $buffered] outputs buffered: $buffered"
}

# Port hold against the port reference with margins of their own, for repair
# only. The constraints leave their port lists and reference in these globals.
proc hold_ports_with_margin {} {
  set inputs [concat $::mesh_inputs $::west_inputs]
  set outputs [concat $::mesh_outputs $::west_outputs]
  set_input_delay {*}$::outside -min [expr {-$::input_hold_margin}] $inputs
  set_output_delay {*}$::outside -min [expr {-$::output_hold_margin}] $outputs
  puts "port hold margins: $::input_hold_margin ps on [llength $inputs] inputs, $::output_hold_margin ps on [llength $outputs] outputs, against $::outside"
}
