# gatesyn tools/synth.tcl top T files LIST sdc FILE out DIR [blackbox M] [parameters {NAME=VALUE ..}]
array set run {blackbox {} parameters {}}
array set run $argv
file mkdir $run(out)
set_thread_count 4

# slow corner cells in LVT and SLVT, LVT first because the first library gives the units
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*]
    }
}

# the clock gate wrapper instantiates the RVT gate, which is its only RVT cell
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# memories last, their views are in ns
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeregfile_32x46.lib

# the flow swaps every DFFHQN for its scan twin SDFH after the floorplan,
# so plain flops are held to the cells that have one
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

set sources {}
foreach line [split [string trim [read [set list [open $run(files)]]]] \n] {
    if {$line ne ""} { lappend sources $line }
}
close $list
set options {}
foreach parameter $run(parameters) { lappend options -parameter $parameter }
foreach module $run(blackbox) { lappend options -blackbox $module }
read_rtl -top $run(top) {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $run(sdc)

synthesize -stages $run(out)/stages -removed $run(out)/removed.txt

# reports
report_results > $run(out)/results.rpt
report_cell_usage > $run(out)/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $run(out)/timing.rpt
report_checks -path_delay min -group_path_count 5 >> $run(out)/timing.rpt
report_wns -digits 1 > $run(out)/wns.rpt
report_tns -digits 1 >> $run(out)/wns.rpt
report_worst_slack -min -digits 1 >> $run(out)/wns.rpt
report_check_types -violators > $run(out)/electrical.rpt
write_netlist $run(out)/synth.v.part
