# router options of release 1.3: those of release 1.2, and in the slice a
# setup repair on global routes that changes only the cells of the failing
# paths. At the top that mode padded 715 hold ends inside the setup repair,
# against about 100 with the default.
source [file join [file dirname [info script]] repair_1_2.tcl]
if {!$top_level} {
  set route_setup_options {-few_cells}
}
