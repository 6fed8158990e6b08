# router options of release 1.3: those of release 1.2, and a setup repair on
# global routes that changes only the cells of the failing paths
source [file join [file dirname [info script]] repair_1_2.tcl]
set route_setup_options {-few_cells}
