source $::env(FLOW_DIR)/load.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
read_libraries $corner
read_db $::env(FLOW_VIEW_DB)

# A routed block is timed on its extracted wires and its built tree, a placed
# one on estimates with ideal clocks.
if {[info exists ::env(FLOW_VIEW_SPEF)] && $::env(FLOW_VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLOW_VIEW_SPEF)
} else {
  read_sdc $::env(FLOW_SDC)
  set_wire_values
  estimate_parasitics -placement
}

# one corner a session, so the view holds that corner's delays alone
write_timing_model -library_name ${level}_$corner $views/${level}_${corner}_arcs.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
