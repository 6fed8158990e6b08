source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
read_libraries SS
load_design

source $::env(FLOW_DIR)/$level/floorplan.tcl
source $::env(FLOW_DIR)/$level/grid.tcl

# scan twins, before any placement so that sizes are final
swap_scan_flops $scan_exclude
global_connect

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
