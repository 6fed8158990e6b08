source $::env(FLOW_DIR)/load.tcl
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
read_libraries $corner
read_db $out/2_place.odb
read_sdc $::env(FLOW_SDC)
set_wire_values
estimate_parasitics -placement

# one corner a session, so the view holds that corner's delays alone
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
